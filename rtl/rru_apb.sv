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
  output logic        taken,
  output logic        restart,
  input  logic        acknowledged,
  input  logic [31:0] read_data,
  input  logic        error,
  input  logic        core_in_reset,
  input  logic        notice_seen,
  input  logic        restart_seen
);

  // ------------------------------------------------------------- states
  // An access ends only once the handshake is back to zero, so the next
  // access raises the request in the cycle in which it begins. After a
  // request taken back for a core reset, one cycle passes before the
  // acknowledge is trusted low, because its synchronizer can lag the reset
  // copy's by a cycle.
  typedef enum logic [1:0] {
    IDLE,
    ASK,
    SETTLE,
    RELEASE
  } state_t;

  state_t     state;
  logic       ready;
  logic       failed;
  logic       cut;
  logic [1:0] settle;
  logic       access;
  logic       refuse;
  logic       finish;
  logic       error_out;
  logic       access_last;
  logic       waiting;
  logic       aligned;
  logic       take;

  // After a reset the request waits two cycles and for the acknowledge
  // to fall, because the acknowledge synchronizer holds an old value.
  assign access    = psel & penable & ~ready;
  assign waiting   = (state == IDLE) & access & access_last;
  assign take      = (notice_seen != taken) & aligned & ~rst & ~waiting;
  assign start     = access & (state == IDLE) & ~core_in_reset & ~acknowledged & settle[1] & ~take;
  assign refuse    = access & (state == IDLE) & core_in_reset;
  assign stop      = (state == ASK) & (acknowledged | core_in_reset);
  assign finish    = (state == RELEASE) & ~acknowledged;
  assign error_out = cut | core_in_reset | error;

  always_ff @(posedge pclk) begin
    if (rst)
      settle <= 2'b00;
    else
      settle <= {settle[0], 1'b1};
  end

  always_ff @(posedge pclk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:    state <= start ? ASK : IDLE;
        ASK:     state <= ~stop ? ASK : acknowledged ? RELEASE : SETTLE;
        SETTLE:  state <= RELEASE;
        RELEASE: state <= finish ? IDLE : RELEASE;
      endcase
    end
  end

  // The core toggles its notice after each reset, once it is out of reset
  // and has seen the previous toggle taken, and refuses every request until
  // it sees this one taken. Taking copies the notice into the flag. It waits
  // while an access is waiting to start, because that access may have begun
  // before the reset; it is started without the take and refused. In the
  // cycle that samples a new access the take comes first, and the access
  // starts one cycle later, so that the core sees the flag before the
  // request.
  always_ff @(posedge pclk) begin
    if (rst)
      access_last <= 1'b0;
    else
      access_last <= access;
  end

  always_ff @(posedge pclk) begin
    if (restart & restart_seen)
      taken <= 1'b0;
    else if (take)
      taken <= notice_seen;
  end

  // An APB reset clears the flag only once the core has seen the restart
  // and holds its notice at zero, so that the core never reads the cleared
  // flag as a take. Nothing is taken until the core has seen the restart
  // end, because the notice seen before that may predate it.
  always_ff @(posedge pclk) begin
    if (rst)
      restart <= 1'b1;
    else if (restart_seen)
      restart <= 1'b0;
  end

  assign aligned = ~restart & ~restart_seen;

  // core reset seen during the access
  always_ff @(posedge pclk) begin
    if (rst | start)
      cut <= 1'b0;
    else if (state != IDLE && core_in_reset)
      cut <= 1'b1;
  end

  // ------------------------------------------------------------ response
  // The core holds its read data and error from the acknowledge's rise
  // until it sees the next request, so they are taken after the fall.
  always_ff @(posedge pclk) begin
    if (rst) begin
      ready  <= 1'b0;
      failed <= 1'b0;
    end else begin
      ready  <= finish | refuse;
      failed <= refuse | (finish & error_out);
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
