// ============================================================================
// gelada_rru_scan_tb.sv  Scan shift through every chain of a netlist
// ============================================================================
module gelada_rru_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // pclk runs at another rate than clk, so a flop on the wrong clock breaks
  // the pattern of its chain.
  localparam real CLK_HALF  = 5.0;
  localparam real PCLK_HALF = 7.0;
  localparam int  CHAINS    = 16;
  localparam int  APB_CHAIN = 15;
  localparam int  EXTRA     = 64;

  // ---------------------------------------------------------------- ports
  // The clocks start low without an event, so time 0 holds no edge.
  logic         clk = 1'b0;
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
  logic         pclk = 1'b0;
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
  string name = "scan";

  initial
    void'($value$plusargs("name=%s", name));

  // ---------------------------------------------------------------- chains
  // One word a chain: bit 31 set where the chain inverts, the length below.
  logic [31:0] chain_word [CHAINS];
  int          length     [CHAINS];
  bit          inverted   [CHAINS];
  int          core_cycles;
  int          apb_cycles;
  int          flops;
  int          inverting;
  string       chain_file;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("FAIL  %s: no chain file given (+chains=FILE)", name);
      $fatal(1);
    end
    for (int c = 0; c < CHAINS; c++)
      chain_word[c] = 'x;
    $readmemh(chain_file, chain_word);
    core_cycles = 0;
    flops       = 0;
    inverting   = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(chain_word[c]) || chain_word[c][30:0] == 0) begin
        $display("FAIL  %s: %s gives no length for chain %0d", name, chain_file, c);
        $fatal(1);
      end
      length[c]   = int'(chain_word[c][30:0]);
      inverted[c] = chain_word[c][31];
      flops      += length[c];
      inverting  += inverted[c];
      if (c != APB_CHAIN && length[c] > core_cycles)
        core_cycles = length[c];
    end
    core_cycles += EXTRA;
    apb_cycles   = length[APB_CHAIN] + EXTRA;
  end

  // --------------------------------------------------------------- clocks
  initial begin
    #(1.0);
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    #(1.0);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // ------------------------------------------------------------ test mode
  initial begin
    rst_n        = 1'b1;
    presetn      = 1'b1;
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
    test_mode    = 1'b1;
    scan_en      = 1'b1;
  end

  // -------------------------------------------------------------- pattern
  // Each chain shifts its own pseudo-random stream. After edge n the chain
  // output must show the bit sent before edge n - length, inverted where
  // the chain inverts.
  bit [31:0] state [CHAINS];
  bit        sent  [CHAINS][$];
  int        wrong [CHAINS];
  string     first_wrong [CHAINS];

  function automatic bit next_bit(input int c);
    state[c] ^= state[c] << 13;
    state[c] ^= state[c] >> 17;
    state[c] ^= state[c] << 5;
    return state[c][0];
  endfunction

  function automatic void check_chain(input int c, input int edges);
    logic expected;
    if (edges < length[c])
      return;
    expected = sent[c][edges - length[c]] ^ inverted[c];
    if (scan_out[c] !== expected) begin
      if (wrong[c] == 0)
        first_wrong[c] = $sformatf("chain %0d after %0d edges: %b, %b expected", c, edges, scan_out[c], expected);
      wrong[c]++;
    end
  endfunction

  function automatic void drive_chain(input int c);
    bit value;
    value = next_bit(c);
    sent[c].push_back(value);
    scan_in[c] = value;
  endfunction

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 32'h9e37_79b9 * (c + 1);
      wrong[c] = 0;
      drive_chain(c);
    end
  end

  // Outputs are read and inputs changed on falling edges.
  int core_edges = 0;
  int apb_edges  = 0;
  bit core_done  = 0;
  bit apb_done   = 0;

  always @(negedge clk) begin
    if (!core_done) begin
      core_edges++;
      for (int c = 0; c < CHAINS; c++)
        if (c != APB_CHAIN) begin
          check_chain(c, core_edges);
          drive_chain(c);
        end
      core_done = core_edges >= core_cycles;
    end
  end

  always @(negedge pclk) begin
    if (!apb_done) begin
      apb_edges++;
      check_chain(APB_CHAIN, apb_edges);
      drive_chain(APB_CHAIN);
      apb_done = apb_edges >= apb_cycles;
    end
  end

  // ---------------------------------------------------------------- verdict
  string failed;

  initial begin
    wait (core_done && apb_done);
    failed = "";
    for (int c = 0; c < CHAINS; c++)
      if (wrong[c] > 0)
        failed = (failed == "") ? first_wrong[c] : failed;
    if (failed != "") begin
      $display("FAIL  %s: %0d chains shift wrongly, first %s", name, count_wrong(), failed);
      $fatal(1);
    end
    $display("PASS  %s: %0d flops on %0d chains, each pattern out after exactly its length (%0d to %0d clk flops, %0d pclk), %0d chains inverting, %0d clk and %0d pclk edges", name,
             flops, CHAINS, shortest_core(), core_cycles - EXTRA, length[APB_CHAIN], inverting,
             core_edges, apb_edges);
    $finish;
  end

  function automatic int count_wrong();
    int count = 0;
    for (int c = 0; c < CHAINS; c++)
      count += (wrong[c] > 0);
    return count;
  endfunction

  function automatic int shortest_core();
    int shortest = core_cycles;
    for (int c = 0; c < CHAINS; c++)
      if (c != APB_CHAIN && length[c] < shortest)
        shortest = length[c];
    return shortest;
  endfunction

  initial begin
    #(1_000_000.0);
    $display("FAIL  %s: watchdog, the shift did not end", name);
    $fatal(1);
  end

endmodule
