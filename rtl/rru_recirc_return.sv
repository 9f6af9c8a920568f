// ============================================================================
// rru_recirc_return.sv  Recirculation return: two register stages
// ============================================================================
module rru_recirc_return (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // next pass from the pass end
  input  logic         in_valid,
  input  logic [6:0]   in_seq,
  input  logic [1:0]   in_pass_m1,
  input  logic [7:0]   in_table,
  input  logic [15:0]  in_visited,
  input  logic [127:0] in_key,
  input  logic         in_v6,

  // next pass to the recirculation queue
  output logic         out_valid,
  output logic [6:0]   out_seq,
  output logic [1:0]   out_pass_m1,
  output logic [7:0]   out_table,
  output logic [15:0]  out_visited,
  output logic [127:0] out_key,
  output logic         out_v6
);

  // ------------------------------------------------------------- stage 1
  logic         clk_1;
  logic         mid_valid;
  logic [6:0]   mid_seq;
  logic [1:0]   mid_pass_m1;
  logic [7:0]   mid_table;
  logic [15:0]  mid_visited;
  logic [127:0] mid_key;
  logic         mid_v6;

  rru_clock_gate u_gate_1 (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_1)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      mid_valid <= 1'b0;
    end else begin
      mid_valid <= in_valid;
    end
  end

  always_ff @(posedge clk_1) begin
    mid_seq     <= in_seq;
    mid_pass_m1 <= in_pass_m1;
    mid_table   <= in_table;
    mid_visited <= in_visited;
    mid_key     <= in_key;
    mid_v6      <= in_v6;
  end

  // ------------------------------------------------------------- stage 2
  logic clk_2;

  rru_clock_gate u_gate_2 (
    .clk         (clk),
    .enable      (mid_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_2)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= mid_valid;
    end
  end

  always_ff @(posedge clk_2) begin
    out_seq     <= mid_seq;
    out_pass_m1 <= mid_pass_m1;
    out_table   <= mid_table;
    out_visited <= mid_visited;
    out_key     <= mid_key;
    out_v6      <= mid_v6;
  end

endmodule
