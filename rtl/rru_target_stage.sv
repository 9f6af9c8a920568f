// ============================================================================
// rru_target_stage.sv  Target stage: target entry read
// ============================================================================
module rru_target_stage (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // pass from level 8
  input  logic         in_valid,
  input  logic         in_token,
  input  logic [3:0]   in_mem,
  input  logic [6:0]   in_seq,
  input  logic [1:0]   in_pass_m1,
  input  logic [7:0]   in_table,
  input  logic [15:0]  in_visited,
  input  logic [127:0] in_key,
  input  logic         in_v6,
  input  logic         in_best_valid,
  input  logic [7:0]   in_best,

  // lookup to the pass end
  output logic         out_valid,
  output logic [6:0]   out_seq,
  output logic [1:0]   out_pass_m1,
  output logic [7:0]   out_table,
  output logic [15:0]  out_visited,
  output logic [127:0] out_key,
  output logic         out_v6,
  output logic         out_target_valid,
  output logic [2:0]   out_ttype,
  output logic [7:0]   out_next_table,
  output logic [7:0]   out_encap_index,
  output logic [39:0]  out_next_hop
);

  import rru_pkg::*;

  // ==========================================================================
  // Address cycle
  // ==========================================================================

  logic        write_here;
  logic        mem_enable;
  logic [63:0] target_word;

  assign write_here = in_valid && in_token && (in_mem == MEM_TARGET);
  assign mem_enable = (in_valid && !in_token && in_best_valid) || write_here;

  rru_sram_256x64 u_mem (
    .clk          (clk),
    .enable       (mem_enable),
    .write_enable (write_here),
    .address      (in_best),
    .write_data   (in_key[63:0]),
    .read_data    (target_word)
  );

  // ------------------------------------------------------------ register A
  logic         clk_a;
  logic         a_valid;
  logic         a_token;
  logic [6:0]   a_seq;
  logic [1:0]   a_pass_m1;
  logic [7:0]   a_table;
  logic [15:0]  a_visited;
  logic [127:0] a_key;
  logic         a_v6;
  logic         a_best_valid;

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
    a_token      <= in_token;
    a_seq        <= in_seq;
    a_pass_m1    <= in_pass_m1;
    a_table      <= in_table;
    a_visited    <= in_visited;
    a_key        <= in_key;
    a_v6         <= in_v6;
    a_best_valid <= in_best_valid;
  end

  // ==========================================================================
  // Read cycle
  // ==========================================================================

  // A lookup without a best match reads nothing and passes on a zero entry,
  // which is also an entry without a route.
  target_t target;

  assign target = a_best_valid ? target_t'(target_word) : '0;

  // ------------------------------------------------------------ register B
  logic clk_b;

  rru_clock_gate u_gate_b (
    .clk         (clk),
    .enable      (a_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_b)
  );

  // tokens end here
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= a_valid && !a_token;
    end
  end

  always_ff @(posedge clk_b) begin
    out_seq          <= a_seq;
    out_pass_m1      <= a_pass_m1;
    out_table        <= a_table;
    out_visited      <= a_visited;
    out_key          <= a_key;
    out_v6           <= a_v6;
    out_target_valid <= target.valid;
    out_ttype        <= target.ttype;
    out_next_table   <= target.next_table;
    out_encap_index  <= target.encap_index;
    out_next_hop     <= target.next_hop;
  end

endmodule
