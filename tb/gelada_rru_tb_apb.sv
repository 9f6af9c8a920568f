// ============================================================================
// gelada_rru_tb_apb.sv  APB4 master for the testbench
// ============================================================================
module gelada_rru_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [15:0] paddr,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);
  timeunit 1ns;
  timeprecision 1ps;

  int  wait_limit      = 400;    // pclk cycles before an access counts as hung
  int  protocol_errors = 0;
  int  accesses        = 0;
  int  edges           = 0;
  int  start_edge      = 0;
  bit  busy            = 1'b0;
  bit  trace           = 1'b0;
  bit  reset_blocked   = 1'b0;   // test mode: presetn is ignored by the design

  initial trace = $test$plusargs("trace_apb");

  // The bus signals change this long after the pclk edge that launches them,
  // as a master's flops drive them. A change made at the edge itself races
  // the design's flops in a netlist whose clock reaches them through a
  // continuous assignment: Verilator then lets them sample the new value at
  // that edge, one cycle early.
  localparam realtime DRIVE_DELAY = 0.1ns;

  initial begin
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = '0;
    pwdata  = '0;
    pstrb   = '0;
  end

  always @(posedge pclk) edges = edges + 1;

  task automatic report(input string text);
    protocol_errors = protocol_errors + 1;
    $display("ERROR %0.3f ns apb: %s", $realtime, text);
  endtask

  // ------------------------------------------------------ one transfer
  // Call at a pclk edge: the setup phase is the cycle that follows. An access
  // ends early, with done = 0, at the first edge that samples presetn low,
  // unless the design ignores presetn in test mode.
  // With setup = 0 the access phase begins at the next falling edge, with no
  // setup phase. Driven there, the change reaches the design at the following
  // rising edge in every simulator; Verilator lets the design see a change
  // made at a rising edge already at that edge. With hold = 1, psel and
  // penable stay high after the access for a next one without setup.
  task automatic transfer(input  logic        write,
                          input  logic [15:0] addr,
                          input  logic [31:0] data,
                          input  logic [3:0]  strb,
                          output logic [31:0] rdata,
                          output logic        err,
                          output logic        done,
                          input  bit          setup = 1'b1,
                          input  bit          hold  = 1'b0);
    int waited;
    busy       = 1'b1;
    start_edge = edges;
    accesses   = accesses + 1;
    rdata      = '0;
    err        = 1'b0;
    done       = 1'b0;
    waited     = 0;

    if (!setup)
      @(negedge pclk);
    psel    <= #(DRIVE_DELAY) 1'b1;
    penable <= #(DRIVE_DELAY) !setup;
    pwrite  <= #(DRIVE_DELAY) write;
    paddr   <= #(DRIVE_DELAY) addr;
    pwdata  <= #(DRIVE_DELAY) write ? data : 32'd0;
    pstrb   <= #(DRIVE_DELAY) write ? strb : 4'd0;
    if (setup)
      @(posedge pclk);

    if (presetn === 1'b1 || reset_blocked) begin
      penable <= #(DRIVE_DELAY) 1'b1;
      forever begin
        @(posedge pclk);
        if (presetn !== 1'b1 && !reset_blocked)
          break;
        if (pready === 1'b1) begin
          if ($isunknown(pslverr))
            report($sformatf("pslverr unknown at the end of an access to %h", addr));
          if (!write && pslverr === 1'b0 && $isunknown(prdata))
            report($sformatf("prdata unknown reading %h", addr));
          rdata = prdata;
          err   = pslverr;
          done  = 1'b1;
          break;
        end
        if (pready !== 1'b0)
          report($sformatf("pready unknown during an access to %h", addr));
        waited = waited + 1;
        if (waited > wait_limit) begin
          report($sformatf("access to %h not ended after %0d pclk cycles", addr, waited));
          break;
        end
      end
    end

    if (trace)
      $display("APB   %0.3f ns: write %b addr %h data %h, setup %b, edges %0d to %0d, done %b pslverr %b",
               $realtime, write, addr, write ? data : rdata, setup,
               start_edge, edges, done, err);
    if (!hold || !done) begin
      psel    <= #(DRIVE_DELAY) 1'b0;
      penable <= #(DRIVE_DELAY) 1'b0;
    end
    busy     = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

endmodule
