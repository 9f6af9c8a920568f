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
  task automatic transfer(input  logic        write,
                          input  logic [15:0] addr,
                          input  logic [31:0] data,
                          input  logic [3:0]  strb,
                          output logic [31:0] rdata,
                          output logic        err,
                          output logic        done);
    int waited;
    busy       = 1'b1;
    start_edge = edges;
    accesses   = accesses + 1;
    rdata      = '0;
    err        = 1'b0;
    done       = 1'b0;
    waited     = 0;

    psel    <= 1'b1;
    penable <= 1'b0;
    pwrite  <= write;
    paddr   <= addr;
    pwdata  <= write ? data : 32'd0;
    pstrb   <= write ? strb : 4'd0;
    @(posedge pclk);

    if (presetn === 1'b1 || reset_blocked) begin
      penable <= 1'b1;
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
      $display("APB   %0.3f ns: write %b addr %h data %h, edges %0d to %0d, done %b pslverr %b",
               $realtime, write, addr, write ? data : rdata,
               start_edge, edges, done, err);
    psel    <= 1'b0;
    penable <= 1'b0;
    busy     = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

endmodule
