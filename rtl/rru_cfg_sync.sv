// ============================================================================
// rru_cfg_sync.sv  Configuration access crossing between pclk and clk
// ============================================================================
module rru_cfg_sync (
  input  logic        pclk,
  input  logic        apb_reset,
  input  logic        start,
  input  logic        stop,
  input  logic        taken,
  input  logic        restart,
  input  logic [15:0] address,
  input  logic [31:0] write_data,
  input  logic        write,
  input  logic [3:0]  strobe,
  output logic        acknowledged,
  output logic [31:0] read_data,
  output logic        error,
  output logic        core_in_reset,
  output logic        notice_seen,
  output logic        restart_seen,

  input  logic        clk,
  input  logic        core_reset,
  input  logic        reset_early,
  output logic        request,
  input  logic        notice,
  output logic        taken_seen,
  output logic        restart_request,
  input  logic        restart_echo,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  output logic        access_write,
  output logic [3:0]  access_strobe,
  output logic        answered,
  input  logic        respond,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  // ---------------------------------------------------------- pclk side
  // The access fields are held from the rise of the request until the
  // next access starts, so the core reads them without synchronizing.
  logic request_pclk;
  logic acknowledge;

  always_ff @(posedge pclk) begin
    if (apb_reset)
      request_pclk <= 1'b0;
    else if (start)
      request_pclk <= 1'b1;
    else if (stop)
      request_pclk <= 1'b0;
  end

  always_ff @(posedge pclk) begin
    if (start) begin
      access_address    <= address;
      access_write_data <= write_data;
      access_write      <= write;
      access_strobe     <= strobe;
    end
  end

  rru_sync2 u_ack_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledged)
  );

  rru_sync2 u_notice_sync (
    .clk (pclk),
    .d   (notice),
    .q   (notice_seen)
  );

  rru_sync2 u_restart_echo_sync (
    .clk (pclk),
    .d   (restart_echo),
    .q   (restart_seen)
  );

  rru_sync2 u_reset_sync (
    .clk (pclk),
    .d   (core_reset),
    .q   (core_in_reset)
  );

  // ----------------------------------------------------------- clk side
  rru_sync2 u_request_sync (
    .clk (clk),
    .d   (request_pclk),
    .q   (request)
  );

  rru_sync2 u_taken_sync (
    .clk (clk),
    .d   (taken),
    .q   (taken_seen)
  );

  rru_sync2 u_restart_sync (
    .clk (clk),
    .d   (restart),
    .q   (restart_request)
  );

  // The acknowledge and the response take no core reset. They hold from
  // the answer until the core sees the request fall, so that a reset
  // cannot change them while pclk samples them.
  always_ff @(posedge clk) begin
    if (respond)
      acknowledge <= 1'b1;
    else if (~request)
      acknowledge <= 1'b0;
  end

  assign answered = acknowledge;

  // A core reset while a handshake is open turns its answer into an error
  // when the acknowledge falls.
  logic cut;

  always_ff @(posedge clk) begin
    if (respond)
      cut <= 1'b0;
    else if (reset_early)
      cut <= request | acknowledge;
  end

  always_ff @(posedge clk) begin
    if (respond) begin
      read_data <= response_data;
      error     <= response_error;
    end else if (acknowledge & ~request) begin
      error     <= error | cut | reset_early;
    end
  end

endmodule
