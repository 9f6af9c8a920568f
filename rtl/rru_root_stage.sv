// ============================================================================
// rru_root_stage.sv  Root stage: table entry read, walk start
// ============================================================================
module rru_root_stage (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // slot from the merge
  input  logic         in_valid,
  input  logic         in_token,
  input  logic [3:0]   in_mem,
  input  logic [6:0]   in_seq,
  input  logic [1:0]   in_pass_m1,
  input  logic [7:0]   in_table,
  input  logic [15:0]  in_visited,
  input  logic [127:0] in_key,
  input  logic         in_v6,

  // pass to level 1
  output logic         out_valid,
  output logic         out_token,
  output logic [3:0]   out_mem,
  output logic [6:0]   out_seq,
  output logic [1:0]   out_pass_m1,
  output logic [7:0]   out_table,
  output logic [15:0]  out_visited,
  output logic [127:0] out_key,
  output logic         out_v6,
  output logic [7:0]   out_pos,
  output logic         out_best_valid,
  output logic [7:0]   out_best,
  output logic [7:0]   out_ptr,
  output logic         out_active
);

  import rru_pkg::*;

  // ==========================================================================
  // Address cycle
  // ==========================================================================

  logic        write_here;
  logic        mem_enable;
  logic [63:0] root_word;

  assign write_here = in_valid && in_token && (in_mem == MEM_ROOT);
  assign mem_enable = (in_valid && !in_token) || write_here;

  rru_sram_256x64 u_mem (
    .clk          (clk),
    .enable       (mem_enable),
    .write_enable (write_here),
    .address      (in_table),
    .write_data   (in_key[63:0]),
    .read_data    (root_word)
  );

  // An IPv4 destination moves to the top of the key on the first pass, so
  // every level finds key bit i at key[127-i].
  logic align_v4;

  assign align_v4 = !in_token && !in_v6 && (in_pass_m1 == 2'd0);

  // ------------------------------------------------------------ register A
  logic         clk_a;
  logic         a_valid;
  logic         a_token;
  logic [3:0]   a_mem;
  logic [6:0]   a_seq;
  logic [1:0]   a_pass_m1;
  logic [7:0]   a_table;
  logic [15:0]  a_visited;
  logic [127:0] a_key;
  logic         a_v6;

  rru_clock_gate u_gate_a (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_a)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= in_valid;
    end
  end

  always_ff @(posedge clk_a) begin
    a_token   <= in_token;
    a_mem     <= in_mem;
    a_seq     <= in_seq;
    a_pass_m1 <= in_pass_m1;
    a_table   <= in_table;
    a_visited <= in_visited;
    a_key     <= align_v4 ? {in_key[31:0], 96'd0} : in_key;
    a_v6      <= in_v6;
  end

  // ==========================================================================
  // Read cycle
  // ==========================================================================

  root_half_t half;

  assign half = a_v6 ? root_word[56:32] : root_word[24:0];

  // ------------------------------------------------------------ register B
  logic clk_b;

  rru_clock_gate u_gate_b (
    .clk         (clk),
    .enable      (a_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_b)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= a_valid;
    end
  end

  // A token carries its write address on as node pointer and best match,
  // which are the address fields of the later stages.
  always_ff @(posedge clk_b) begin
    out_token      <= a_token;
    out_mem        <= a_mem;
    out_seq        <= a_seq;
    out_pass_m1    <= a_pass_m1;
    out_table      <= a_table;
    out_visited    <= a_visited;
    out_key        <= a_key;
    out_v6         <= a_v6;
    out_pos        <= {1'b0, half.start_pos};
    out_best_valid <= !a_token && half.default_valid;
    out_best       <= a_token ? a_table : half.default_target;
    out_ptr        <= a_token ? a_table : half.node_ptr;
    out_active     <= !a_token && half.valid;
  end

endmodule
