// ============================================================================
// rru_cfg_sync.sv  Configuration access crossing between pclk and clk
// ============================================================================
module rru_cfg_sync (
  input  logic        pclk,
  input  logic        apb_reset,
  input  logic        start,
  input  logic        stop,
  input  logic [15:0] address,
  input  logic [31:0] write_data,
  input  logic        write,
  input  logic [3:0]  strobe,
  output logic        acknowledged,
  output logic [31:0] read_data,
  output logic        error,
  output logic        core_in_reset,

  input  logic        clk,
  input  logic        core_reset,
  output logic        request,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  output logic        access_write,
  output logic [3:0]  access_strobe,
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

  rru_sync2 u_reset_sync (
    .clk (pclk),
    .d   (core_reset),
    .q   (core_in_reset)
  );

  // ----------------------------------------------------------- clk side
  // The response is held while the acknowledge is high, and the
  // acknowledge falls after the request does.
  rru_sync2 u_request_sync (
    .clk (clk),
    .d   (request_pclk),
    .q   (request)
  );

  always_ff @(posedge clk) begin
    if (core_reset)
      acknowledge <= 1'b0;
    else if (respond)
      acknowledge <= 1'b1;
    else if (~request)
      acknowledge <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (respond) begin
      read_data <= response_data;
      error     <= response_error;
    end
  end

endmodule
