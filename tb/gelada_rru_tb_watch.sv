// ============================================================================
// gelada_rru_tb_watch.sv  Response hold watch of the APB crossing
// ============================================================================
module gelada_rru_tb_watch (
  input logic        clk,
  input logic        acknowledge,
  input logic        request,
  input logic [31:0] read_data,
  input logic        error
);
  timeunit 1ns;
  timeprecision 1ps;

  import gelada_rru_tb_pkg::*;

  real         edge_time     = 0.0;
  logic        last_ack      = 1'b0;
  logic        last_request  = 1'b0;
  logic [31:0] last_data     = '0;
  logic        last_error    = 1'b0;

  initial watch_present = 1'b1;

  always @(posedge clk) edge_time = $realtime;

  // The registers change only at rising clk edges, so a falling edge sees
  // what the last rising edge gave them, and the previous falling edge what
  // they held before it.
  always @(negedge clk) begin
    if (acknowledge === 1'b1 && last_ack !== 1'b1)
      ack_rise_time = edge_time;
    if (acknowledge !== 1'b1 && last_ack === 1'b1)
      ack_fall_time = edge_time;

    if (watch_enabled && last_ack === 1'b1 && last_request === 1'b1) begin
      if (acknowledge !== 1'b1) begin
        watch_faults = watch_faults + 1;
        watch_text   = $sformatf("response watch: acknowledge fell at %0.3f ns while the request was high",
                                 edge_time);
      end else if (read_data !== last_data || error !== last_error) begin
        watch_faults = watch_faults + 1;
        watch_text   = $sformatf("response watch: response changed at %0.3f ns from %h error %b to %h error %b while acknowledged",
                                 edge_time, last_data, last_error, read_data, error);
      end
    end

    last_ack     = acknowledge;
    last_request = request;
    last_data    = read_data;
    last_error   = error;
  end

endmodule

bind rru_cfg_sync gelada_rru_tb_watch u_response_watch (
  .clk         (clk),
  .acknowledge (acknowledge),
  .request     (request),
  .read_data   (read_data),
  .error       (error)
);
