// ============================================================================
// gelada_rru_reset_tb.sv  Control outputs known after reset
// ============================================================================
module gelada_rru_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_HALF    = 0.37;
  localparam real PCLK_HALF   = 5.0;
  localparam int  RESET_PCLKS = 6;
  localparam int  SETTLE      = 4;
  localparam int  RUN_PCLKS   = 60;

  // ---------------------------------------------------------------- ports
  logic         clk;
  logic         rst_n;
  logic         s_req_tvalid;
  logic         s_req_tready;
  logic [191:0] s_req_tdata;
  logic         m_res_tvalid;
  logic         m_res_tready;
  logic [255:0] m_res_tdata;
  logic         m_exc_tvalid;
  logic         m_exc_tready;
  logic [63:0]  m_exc_tdata;
  logic         pclk;
  logic         presetn;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [15:0]  paddr;
  logic [31:0]  pwdata;
  logic [3:0]   pstrb;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  gelada_rru dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_req_tvalid (s_req_tvalid),
    .s_req_tready (s_req_tready),
    .s_req_tdata  (s_req_tdata),
    .m_res_tvalid (m_res_tvalid),
    .m_res_tready (m_res_tready),
    .m_res_tdata  (m_res_tdata),
    .m_exc_tvalid (m_exc_tvalid),
    .m_exc_tready (m_exc_tready),
    .m_exc_tdata  (m_exc_tdata),
    .pclk         (pclk),
    .presetn      (presetn),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .pstrb        (pstrb),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ----------------------------------------------------------------- name
  // The verdict line carries the run's name, +name=NAME.
  string name = "reset";

  initial
    void'($value$plusargs("name=%s", name));

  // --------------------------------------------------------------- clocks
  // pclk is offset by an odd number of picoseconds so that its edges never
  // meet a clk edge.
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(0.137);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // ----------------------------------------------------------- idle inputs
  initial begin
    rst_n        = 1'b0;
    presetn      = 1'b0;
    s_req_tvalid = 1'b0;
    s_req_tdata  = '0;
    m_res_tready = 1'b1;
    m_exc_tready = 1'b1;
    psel         = 1'b0;
    penable      = 1'b0;
    pwrite       = 1'b0;
    paddr        = '0;
    pwdata       = '0;
    pstrb        = '0;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
  end

  // ---------------------------------------------------------------- release
  // Each reset pin is released on a falling edge of its own clock.
  int core_cycles = -1;
  int apb_cycles  = -1;

  initial begin
    repeat (RESET_PCLKS) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    core_cycles = 0;
  end

  initial begin
    repeat (RESET_PCLKS) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    apb_cycles = 0;
  end

  // ---------------------------------------------------------------- checks
  // Outputs are sampled on falling edges, away from the registers' edges.
  int    core_samples = 0;
  int    apb_samples  = 0;
  string unknown_outputs[$];
  string first_unknown = "";

  function automatic void note_unknown(input string name, input int cycles);
    foreach (unknown_outputs[i])
      if (unknown_outputs[i] == name)
        return;
    unknown_outputs.push_back(name);
    if (first_unknown == "")
      first_unknown = $sformatf("%s at %0.3f ns, %0d cycles after release", name, $realtime, cycles);
  endfunction

  // scan_out is not checked: once the chains are stitched it carries the
  // last flop of each chain, which is datapath without a reset and is
  // defined only while shifting.
  always @(negedge clk) begin
    if (core_cycles >= 0)
      core_cycles++;
    if (core_cycles > SETTLE) begin
      core_samples++;
      if ($isunknown(s_req_tready))
        note_unknown("s_req_tready", core_cycles);
      if ($isunknown(m_res_tvalid))
        note_unknown("m_res_tvalid", core_cycles);
      if ($isunknown(m_exc_tvalid))
        note_unknown("m_exc_tvalid", core_cycles);
    end
  end

  always @(negedge pclk) begin
    if (apb_cycles >= 0)
      apb_cycles++;
    if (apb_cycles > SETTLE) begin
      apb_samples++;
      if ($isunknown(pready))
        note_unknown("pready", apb_cycles);
      if ($isunknown(pslverr))
        note_unknown("pslverr", apb_cycles);
    end
  end

  // ---------------------------------------------------------------- verdict
  string names;

  initial begin
    repeat (RESET_PCLKS + RUN_PCLKS) @(posedge pclk);
    if (core_samples == 0 || apb_samples == 0) begin
      $display("FAIL  %s: no output was sampled after release", name);
      $fatal(1);
    end
    if (unknown_outputs.size() > 0) begin
      names = unknown_outputs[0];
      for (int i = 1; i < unknown_outputs.size(); i++)
        names = {names, " ", unknown_outputs[i]};
      $display("FAIL  %s: unknown after release: %s (first %s)", name, names, first_unknown);
      $fatal(1);
    end
    $display("PASS  %s: 5 control outputs known in %0d clk and %0d pclk cycles from %0d cycles after release", name,
             core_samples, apb_samples, SETTLE + 1);
    $finish;
  end

endmodule
