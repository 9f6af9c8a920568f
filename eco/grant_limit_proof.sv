// ============================================================================
// grant_limit_proof.sv  Base merges with spare gates beside respin merges
// ============================================================================
// The proof script renames the base merge to rru_merge_base and drives each
// base head_first net from gate_head_first, as the metal change does.
module grant_limit_proof
  import rru_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         tok_valid,
  input  logic [3:0]   tok_mem,
  input  logic [7:0]   tok_addr,
  input  logic [127:0] tok_data,
  input  logic [1:0]   offer_valid,
  input  lookup_t      offer0,
  input  lookup_t      offer1,
  input  logic [1:0]   peer_take,
  input  logic [1:0]   head_valid,
  input  logic [6:0]   head_seq,
  input  logic [1:0]   head_pass_m1,
  input  logic [7:0]   head_table,
  input  logic [15:0]  head_visited,
  input  logic [127:0] head_key,
  input  logic         head_v6,
  input  logic [1:0]   queue_room,
  output logic [1:0]   gate_head_first
);

  logic [1:0]        base_take,        respin_take;
  logic [1:0]        base_head_pop,    respin_head_pop;
  logic [1:0]        base_out_valid,   respin_out_valid;
  logic [1:0]        base_out_token,   respin_out_token;
  logic [1:0][3:0]   base_out_mem,     respin_out_mem;
  logic [1:0][6:0]   base_out_seq,     respin_out_seq;
  logic [1:0][1:0]   base_out_pass_m1, respin_out_pass_m1;
  logic [1:0][7:0]   base_out_table,   respin_out_table;
  logic [1:0][15:0]  base_out_visited, respin_out_visited;
  logic [1:0][127:0] base_out_key,     respin_out_key;
  logic [1:0]        base_out_v6,      respin_out_v6;

  // ------------------------------------------------------- base merges
  rru_merge_base #(
    .PIPE (0)
  ) u_base0 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .tok_valid    (tok_valid),
    .tok_mem      (tok_mem),
    .tok_addr     (tok_addr),
    .tok_data     (tok_data),
    .offer_valid  (offer_valid),
    .offer0       (offer0),
    .offer1       (offer1),
    .peer_take    (peer_take[0]),
    .take         (base_take[0]),
    .head_valid   (head_valid[0]),
    .head_seq     (head_seq),
    .head_pass_m1 (head_pass_m1),
    .head_table   (head_table),
    .head_visited (head_visited),
    .head_key     (head_key),
    .head_v6      (head_v6),
    .head_pop     (base_head_pop[0]),
    .out_valid    (base_out_valid[0]),
    .out_token    (base_out_token[0]),
    .out_mem      (base_out_mem[0]),
    .out_seq      (base_out_seq[0]),
    .out_pass_m1  (base_out_pass_m1[0]),
    .out_table    (base_out_table[0]),
    .out_visited  (base_out_visited[0]),
    .out_key      (base_out_key[0]),
    .out_v6       (base_out_v6[0])
  );

  rru_merge_base #(
    .PIPE (1)
  ) u_base1 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .tok_valid    (tok_valid),
    .tok_mem      (tok_mem),
    .tok_addr     (tok_addr),
    .tok_data     (tok_data),
    .offer_valid  (offer_valid),
    .offer0       (offer0),
    .offer1       (offer1),
    .peer_take    (peer_take[1]),
    .take         (base_take[1]),
    .head_valid   (head_valid[1]),
    .head_seq     (head_seq),
    .head_pass_m1 (head_pass_m1),
    .head_table   (head_table),
    .head_visited (head_visited),
    .head_key     (head_key),
    .head_v6      (head_v6),
    .head_pop     (base_head_pop[1]),
    .out_valid    (base_out_valid[1]),
    .out_token    (base_out_token[1]),
    .out_mem      (base_out_mem[1]),
    .out_seq      (base_out_seq[1]),
    .out_pass_m1  (base_out_pass_m1[1]),
    .out_table    (base_out_table[1]),
    .out_visited  (base_out_visited[1]),
    .out_key      (base_out_key[1]),
    .out_v6       (base_out_v6[1])
  );

  // ----------------------------------------------------- respin merges
  rru_merge #(
    .PIPE (0)
  ) u_respin0 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .tok_valid    (tok_valid),
    .tok_mem      (tok_mem),
    .tok_addr     (tok_addr),
    .tok_data     (tok_data),
    .offer_valid  (offer_valid),
    .offer0       (offer0),
    .offer1       (offer1),
    .peer_take    (peer_take[0]),
    .take         (respin_take[0]),
    .head_valid   (head_valid[0]),
    .head_seq     (head_seq),
    .head_pass_m1 (head_pass_m1),
    .head_table   (head_table),
    .head_visited (head_visited),
    .head_key     (head_key),
    .head_v6      (head_v6),
    .queue_room   (queue_room[0]),
    .head_pop     (respin_head_pop[0]),
    .out_valid    (respin_out_valid[0]),
    .out_token    (respin_out_token[0]),
    .out_mem      (respin_out_mem[0]),
    .out_seq      (respin_out_seq[0]),
    .out_pass_m1  (respin_out_pass_m1[0]),
    .out_table    (respin_out_table[0]),
    .out_visited  (respin_out_visited[0]),
    .out_key      (respin_out_key[0]),
    .out_v6       (respin_out_v6[0])
  );

  rru_merge #(
    .PIPE (1)
  ) u_respin1 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .tok_valid    (tok_valid),
    .tok_mem      (tok_mem),
    .tok_addr     (tok_addr),
    .tok_data     (tok_data),
    .offer_valid  (offer_valid),
    .offer0       (offer0),
    .offer1       (offer1),
    .peer_take    (peer_take[1]),
    .take         (respin_take[1]),
    .head_valid   (head_valid[1]),
    .head_seq     (head_seq),
    .head_pass_m1 (head_pass_m1),
    .head_table   (head_table),
    .head_visited (head_visited),
    .head_key     (head_key),
    .head_v6      (head_v6),
    .queue_room   (queue_room[1]),
    .head_pop     (respin_head_pop[1]),
    .out_valid    (respin_out_valid[1]),
    .out_token    (respin_out_token[1]),
    .out_mem      (respin_out_mem[1]),
    .out_seq      (respin_out_seq[1]),
    .out_pass_m1  (respin_out_pass_m1[1]),
    .out_table    (respin_out_table[1]),
    .out_visited  (respin_out_visited[1]),
    .out_key      (respin_out_key[1]),
    .out_v6       (respin_out_v6[1])
  );

  // ------------------------------------------------------------ spares
  // A register's QN pin carries its complement.
  grant_limit u_gates (
    .pipe0_head_pop      (base_head_pop[0]),
    .pipe0_head_valid_qn (!head_valid[0]),
    .pipe0_full_qn       (queue_room[0]),
    .pipe0_head_first    (gate_head_first[0]),
    .pipe1_head_pop      (base_head_pop[1]),
    .pipe1_head_valid_qn (!head_valid[1]),
    .pipe1_full_qn       (queue_room[1]),
    .pipe1_head_first    (gate_head_first[1])
  );

endmodule
