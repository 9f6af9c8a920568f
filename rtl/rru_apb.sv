// ============================================================================
// rru_apb.sv  APB4 slave, pclk side of the register access
// ============================================================================
module rru_apb (
  input  logic        pclk,
  input  logic        rst,
  input  logic        reset_early,

  input  logic        psel,
  input  logic        penable,
  output logic        pready,
  output logic        pslverr,
  output logic [31:0] prdata,

  output logic        start,
  output logic        stop,
  input  logic        acknowledged,
  input  logic [31:0] read_data,
  input  logic        error,
  input  logic        core_in_reset
);

  // ------------------------------------------------------------- states
  logic       busy;
  logic       ready;
  logic       failed;
  logic [1:0] settle;
  logic       access;
  logic       finish;
  logic       refuse;

  // After a reset the request waits two cycles and for the acknowledge
  // to fall, because the acknowledge synchronizer holds an old value.
  assign access = psel & penable & ~ready;
  assign start  = access & ~busy & ~core_in_reset & ~acknowledged & settle[1];
  assign refuse = access & core_in_reset;
  assign finish = busy & acknowledged;
  assign stop   = finish | (busy & core_in_reset);

  always_ff @(posedge pclk) begin
    if (rst)
      settle <= 2'b00;
    else
      settle <= {settle[0], 1'b1};
  end

  always_ff @(posedge pclk) begin
    if (rst)
      busy <= 1'b0;
    else if (start)
      busy <= 1'b1;
    else if (stop)
      busy <= 1'b0;
  end

  // ------------------------------------------------------------ response
  // A core in reset ends the access at once with an error, also one that
  // was already waiting.
  always_ff @(posedge pclk) begin
    if (rst) begin
      ready  <= 1'b0;
      failed <= 1'b0;
    end else begin
      ready  <= finish | refuse;
      failed <= refuse | (finish & error);
    end
  end

  always_ff @(posedge pclk) begin
    if (refuse)
      prdata <= 32'd0;
    else if (finish)
      prdata <= read_data;
  end

  assign pready  = ready & ~reset_early & ~rst;
  assign pslverr = failed;

endmodule
