// ============================================================================
// rru_pipe.sv  Lookup pipe: merge, root, eight levels, target
// ============================================================================
module rru_pipe #(
  parameter int PIPE = 0
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // table write token, the same cycle into every pipe
  input  logic                   tok_valid,
  input  logic [3:0]             tok_mem,
  input  logic [7:0]             tok_addr,
  input  logic [127:0]           tok_data,
  output logic                   tok_room,

  // waiting requests
  input  logic [1:0]             offer_valid,
  input  rru_pkg::lookup_t       offer0,
  input  rru_pkg::lookup_t       offer1,
  input  logic                   peer_take,
  output logic                   take,

  // finished requests
  output logic                   res_valid,
  output logic [6:0]             res_seq,
  output rru_pkg::result_entry_t res_entry,
  output logic                   ev_recirc
);

  // ==========================================================================
  // Merge and recirculation queue
  // ==========================================================================

  logic         head_valid;
  logic [6:0]   head_seq;
  logic [1:0]   head_pass_m1;
  logic [7:0]   head_table;
  logic [15:0]  head_visited;
  logic [127:0] head_key;
  logic         head_v6;
  logic         head_pop;

  logic         slot_valid;
  logic         slot_token;
  logic [3:0]   slot_mem;
  logic [6:0]   slot_seq;
  logic [1:0]   slot_pass_m1;
  logic [7:0]   slot_table;
  logic [15:0]  slot_visited;
  logic [127:0] slot_key;
  logic         slot_v6;

  logic         back_valid;
  logic [6:0]   back_seq;
  logic [1:0]   back_pass_m1;
  logic [7:0]   back_table;
  logic [15:0]  back_visited;
  logic [127:0] back_key;
  logic         back_v6;

  rru_merge #(
    .PIPE (PIPE)
  ) u_merge (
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
    .peer_take    (peer_take),
    .take         (take),
    .head_valid   (head_valid),
    .head_seq     (head_seq),
    .head_pass_m1 (head_pass_m1),
    .head_table   (head_table),
    .head_visited (head_visited),
    .head_key     (head_key),
    .head_v6      (head_v6),
    .head_pop     (head_pop),
    .out_valid    (slot_valid),
    .out_token    (slot_token),
    .out_mem      (slot_mem),
    .out_seq      (slot_seq),
    .out_pass_m1  (slot_pass_m1),
    .out_table    (slot_table),
    .out_visited  (slot_visited),
    .out_key      (slot_key),
    .out_v6       (slot_v6)
  );

  rru_recirc_queue u_queue (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .in_valid     (back_valid),
    .in_seq       (back_seq),
    .in_pass_m1   (back_pass_m1),
    .in_table     (back_table),
    .in_visited   (back_visited),
    .in_key       (back_key),
    .in_v6        (back_v6),
    .head_pop     (head_pop),
    .head_valid   (head_valid),
    .head_seq     (head_seq),
    .head_pass_m1 (head_pass_m1),
    .head_table   (head_table),
    .head_visited (head_visited),
    .head_key     (head_key),
    .head_v6      (head_v6),
    .room         (tok_room)
  );

  // ==========================================================================
  // Root and trie levels
  // ==========================================================================

  // Index 0 is the root stage's pass, index L that of level L.
  logic         stage_valid      [0:8];
  logic         stage_token      [0:8];
  logic [3:0]   stage_mem        [0:8];
  logic [6:0]   stage_seq        [0:8];
  logic [1:0]   stage_pass_m1    [0:8];
  logic [7:0]   stage_table      [0:8];
  logic [15:0]  stage_visited    [0:8];
  logic [127:0] stage_key        [0:8];
  logic         stage_v6         [0:8];
  logic [7:0]   stage_pos        [0:8];
  logic         stage_best_valid [0:8];
  logic [7:0]   stage_best       [0:8];
  logic [7:0]   stage_ptr        [0:8];
  logic         stage_active     [0:8];

  rru_root_stage u_root (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .in_valid       (slot_valid),
    .in_token       (slot_token),
    .in_mem         (slot_mem),
    .in_seq         (slot_seq),
    .in_pass_m1     (slot_pass_m1),
    .in_table       (slot_table),
    .in_visited     (slot_visited),
    .in_key         (slot_key),
    .in_v6          (slot_v6),
    .out_valid      (stage_valid[0]),
    .out_token      (stage_token[0]),
    .out_mem        (stage_mem[0]),
    .out_seq        (stage_seq[0]),
    .out_pass_m1    (stage_pass_m1[0]),
    .out_table      (stage_table[0]),
    .out_visited    (stage_visited[0]),
    .out_key        (stage_key[0]),
    .out_v6         (stage_v6[0]),
    .out_pos        (stage_pos[0]),
    .out_best_valid (stage_best_valid[0]),
    .out_best       (stage_best[0]),
    .out_ptr        (stage_ptr[0]),
    .out_active     (stage_active[0])
  );

  rru_trie_level #(
    .LEVEL (1)
  ) u_level_1 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .in_valid       (stage_valid[0]),
    .in_token       (stage_token[0]),
    .in_mem         (stage_mem[0]),
    .in_seq         (stage_seq[0]),
    .in_pass_m1     (stage_pass_m1[0]),
    .in_table       (stage_table[0]),
    .in_visited     (stage_visited[0]),
    .in_key         (stage_key[0]),
    .in_v6          (stage_v6[0]),
    .in_pos         (stage_pos[0]),
    .in_best_valid  (stage_best_valid[0]),
    .in_best        (stage_best[0]),
    .in_ptr         (stage_ptr[0]),
    .in_active      (stage_active[0]),
    .out_valid      (stage_valid[1]),
    .out_token      (stage_token[1]),
    .out_mem        (stage_mem[1]),
    .out_seq        (stage_seq[1]),
    .out_pass_m1    (stage_pass_m1[1]),
    .out_table      (stage_table[1]),
    .out_visited    (stage_visited[1]),
    .out_key        (stage_key[1]),
    .out_v6         (stage_v6[1]),
    .out_pos        (stage_pos[1]),
    .out_best_valid (stage_best_valid[1]),
    .out_best       (stage_best[1]),
    .out_ptr        (stage_ptr[1]),
    .out_active     (stage_active[1])
  );

  rru_trie_level #(
    .LEVEL (2)
  ) u_level_2 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .in_valid       (stage_valid[1]),
    .in_token       (stage_token[1]),
    .in_mem         (stage_mem[1]),
    .in_seq         (stage_seq[1]),
    .in_pass_m1     (stage_pass_m1[1]),
    .in_table       (stage_table[1]),
    .in_visited     (stage_visited[1]),
    .in_key         (stage_key[1]),
    .in_v6          (stage_v6[1]),
    .in_pos         (stage_pos[1]),
    .in_best_valid  (stage_best_valid[1]),
    .in_best        (stage_best[1]),
    .in_ptr         (stage_ptr[1]),
    .in_active      (stage_active[1]),
    .out_valid      (stage_valid[2]),
    .out_token      (stage_token[2]),
    .out_mem        (stage_mem[2]),
    .out_seq        (stage_seq[2]),
    .out_pass_m1    (stage_pass_m1[2]),
    .out_table      (stage_table[2]),
    .out_visited    (stage_visited[2]),
    .out_key        (stage_key[2]),
    .out_v6         (stage_v6[2]),
    .out_pos        (stage_pos[2]),
    .out_best_valid (stage_best_valid[2]),
    .out_best       (stage_best[2]),
    .out_ptr        (stage_ptr[2]),
    .out_active     (stage_active[2])
  );

  rru_trie_level #(
    .LEVEL (3)
  ) u_level_3 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .in_valid       (stage_valid[2]),
    .in_token       (stage_token[2]),
    .in_mem         (stage_mem[2]),
    .in_seq         (stage_seq[2]),
    .in_pass_m1     (stage_pass_m1[2]),
    .in_table       (stage_table[2]),
    .in_visited     (stage_visited[2]),
    .in_key         (stage_key[2]),
    .in_v6          (stage_v6[2]),
    .in_pos         (stage_pos[2]),
    .in_best_valid  (stage_best_valid[2]),
    .in_best        (stage_best[2]),
    .in_ptr         (stage_ptr[2]),
    .in_active      (stage_active[2]),
    .out_valid      (stage_valid[3]),
    .out_token      (stage_token[3]),
    .out_mem        (stage_mem[3]),
    .out_seq        (stage_seq[3]),
    .out_pass_m1    (stage_pass_m1[3]),
    .out_table      (stage_table[3]),
    .out_visited    (stage_visited[3]),
    .out_key        (stage_key[3]),
    .out_v6         (stage_v6[3]),
    .out_pos        (stage_pos[3]),
    .out_best_valid (stage_best_valid[3]),
    .out_best       (stage_best[3]),
    .out_ptr        (stage_ptr[3]),
    .out_active     (stage_active[3])
  );

  rru_trie_level #(
    .LEVEL (4)
  ) u_level_4 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .in_valid       (stage_valid[3]),
    .in_token       (stage_token[3]),
    .in_mem         (stage_mem[3]),
    .in_seq         (stage_seq[3]),
    .in_pass_m1     (stage_pass_m1[3]),
    .in_table       (stage_table[3]),
    .in_visited     (stage_visited[3]),
    .in_key         (stage_key[3]),
    .in_v6          (stage_v6[3]),
    .in_pos         (stage_pos[3]),
    .in_best_valid  (stage_best_valid[3]),
    .in_best        (stage_best[3]),
    .in_ptr         (stage_ptr[3]),
    .in_active      (stage_active[3]),
    .out_valid      (stage_valid[4]),
    .out_token      (stage_token[4]),
    .out_mem        (stage_mem[4]),
    .out_seq        (stage_seq[4]),
    .out_pass_m1    (stage_pass_m1[4]),
    .out_table      (stage_table[4]),
    .out_visited    (stage_visited[4]),
    .out_key        (stage_key[4]),
    .out_v6         (stage_v6[4]),
    .out_pos        (stage_pos[4]),
    .out_best_valid (stage_best_valid[4]),
    .out_best       (stage_best[4]),
    .out_ptr        (stage_ptr[4]),
    .out_active     (stage_active[4])
  );

  rru_trie_level #(
    .LEVEL (5)
  ) u_level_5 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .in_valid       (stage_valid[4]),
    .in_token       (stage_token[4]),
    .in_mem         (stage_mem[4]),
    .in_seq         (stage_seq[4]),
    .in_pass_m1     (stage_pass_m1[4]),
    .in_table       (stage_table[4]),
    .in_visited     (stage_visited[4]),
    .in_key         (stage_key[4]),
    .in_v6          (stage_v6[4]),
    .in_pos         (stage_pos[4]),
    .in_best_valid  (stage_best_valid[4]),
    .in_best        (stage_best[4]),
    .in_ptr         (stage_ptr[4]),
    .in_active      (stage_active[4]),
    .out_valid      (stage_valid[5]),
    .out_token      (stage_token[5]),
    .out_mem        (stage_mem[5]),
    .out_seq        (stage_seq[5]),
    .out_pass_m1    (stage_pass_m1[5]),
    .out_table      (stage_table[5]),
    .out_visited    (stage_visited[5]),
    .out_key        (stage_key[5]),
    .out_v6         (stage_v6[5]),
    .out_pos        (stage_pos[5]),
    .out_best_valid (stage_best_valid[5]),
    .out_best       (stage_best[5]),
    .out_ptr        (stage_ptr[5]),
    .out_active     (stage_active[5])
  );

  rru_trie_level #(
    .LEVEL (6)
  ) u_level_6 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .in_valid       (stage_valid[5]),
    .in_token       (stage_token[5]),
    .in_mem         (stage_mem[5]),
    .in_seq         (stage_seq[5]),
    .in_pass_m1     (stage_pass_m1[5]),
    .in_table       (stage_table[5]),
    .in_visited     (stage_visited[5]),
    .in_key         (stage_key[5]),
    .in_v6          (stage_v6[5]),
    .in_pos         (stage_pos[5]),
    .in_best_valid  (stage_best_valid[5]),
    .in_best        (stage_best[5]),
    .in_ptr         (stage_ptr[5]),
    .in_active      (stage_active[5]),
    .out_valid      (stage_valid[6]),
    .out_token      (stage_token[6]),
    .out_mem        (stage_mem[6]),
    .out_seq        (stage_seq[6]),
    .out_pass_m1    (stage_pass_m1[6]),
    .out_table      (stage_table[6]),
    .out_visited    (stage_visited[6]),
    .out_key        (stage_key[6]),
    .out_v6         (stage_v6[6]),
    .out_pos        (stage_pos[6]),
    .out_best_valid (stage_best_valid[6]),
    .out_best       (stage_best[6]),
    .out_ptr        (stage_ptr[6]),
    .out_active     (stage_active[6])
  );

  rru_trie_level #(
    .LEVEL (7)
  ) u_level_7 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .in_valid       (stage_valid[6]),
    .in_token       (stage_token[6]),
    .in_mem         (stage_mem[6]),
    .in_seq         (stage_seq[6]),
    .in_pass_m1     (stage_pass_m1[6]),
    .in_table       (stage_table[6]),
    .in_visited     (stage_visited[6]),
    .in_key         (stage_key[6]),
    .in_v6          (stage_v6[6]),
    .in_pos         (stage_pos[6]),
    .in_best_valid  (stage_best_valid[6]),
    .in_best        (stage_best[6]),
    .in_ptr         (stage_ptr[6]),
    .in_active      (stage_active[6]),
    .out_valid      (stage_valid[7]),
    .out_token      (stage_token[7]),
    .out_mem        (stage_mem[7]),
    .out_seq        (stage_seq[7]),
    .out_pass_m1    (stage_pass_m1[7]),
    .out_table      (stage_table[7]),
    .out_visited    (stage_visited[7]),
    .out_key        (stage_key[7]),
    .out_v6         (stage_v6[7]),
    .out_pos        (stage_pos[7]),
    .out_best_valid (stage_best_valid[7]),
    .out_best       (stage_best[7]),
    .out_ptr        (stage_ptr[7]),
    .out_active     (stage_active[7])
  );

  rru_trie_level #(
    .LEVEL (8)
  ) u_level_8 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .in_valid       (stage_valid[7]),
    .in_token       (stage_token[7]),
    .in_mem         (stage_mem[7]),
    .in_seq         (stage_seq[7]),
    .in_pass_m1     (stage_pass_m1[7]),
    .in_table       (stage_table[7]),
    .in_visited     (stage_visited[7]),
    .in_key         (stage_key[7]),
    .in_v6          (stage_v6[7]),
    .in_pos         (stage_pos[7]),
    .in_best_valid  (stage_best_valid[7]),
    .in_best        (stage_best[7]),
    .in_ptr         (stage_ptr[7]),
    .in_active      (stage_active[7]),
    .out_valid      (stage_valid[8]),
    .out_token      (stage_token[8]),
    .out_mem        (stage_mem[8]),
    .out_seq        (stage_seq[8]),
    .out_pass_m1    (stage_pass_m1[8]),
    .out_table      (stage_table[8]),
    .out_visited    (stage_visited[8]),
    .out_key        (stage_key[8]),
    .out_v6         (stage_v6[8]),
    .out_pos        (stage_pos[8]),
    .out_best_valid (stage_best_valid[8]),
    .out_best       (stage_best[8]),
    .out_ptr        (stage_ptr[8]),
    .out_active     (stage_active[8])
  );

  // ==========================================================================
  // Target and pass end
  // ==========================================================================

  logic         end_valid;
  logic [6:0]   end_seq;
  logic [1:0]   end_pass_m1;
  logic [7:0]   end_table;
  logic [15:0]  end_visited;
  logic [127:0] end_key;
  logic         end_v6;
  logic         end_target_valid;
  logic [2:0]   end_ttype;
  logic [7:0]   end_next_table;
  logic [7:0]   end_encap_index;
  logic [39:0]  end_next_hop;

  logic         next_valid;
  logic [6:0]   next_seq;
  logic [1:0]   next_pass_m1;
  logic [7:0]   next_table;
  logic [15:0]  next_visited;
  logic [127:0] next_key;
  logic         next_v6;

  rru_target_stage u_target (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .in_valid         (stage_valid[8]),
    .in_token         (stage_token[8]),
    .in_mem           (stage_mem[8]),
    .in_seq           (stage_seq[8]),
    .in_pass_m1       (stage_pass_m1[8]),
    .in_table         (stage_table[8]),
    .in_visited       (stage_visited[8]),
    .in_key           (stage_key[8]),
    .in_v6            (stage_v6[8]),
    .in_best_valid    (stage_best_valid[8]),
    .in_best          (stage_best[8]),
    .out_valid        (end_valid),
    .out_seq          (end_seq),
    .out_pass_m1      (end_pass_m1),
    .out_table        (end_table),
    .out_visited      (end_visited),
    .out_key          (end_key),
    .out_v6           (end_v6),
    .out_target_valid (end_target_valid),
    .out_ttype        (end_ttype),
    .out_next_table   (end_next_table),
    .out_encap_index  (end_encap_index),
    .out_next_hop     (end_next_hop)
  );

  rru_pass_end u_pass_end (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .in_valid        (end_valid),
    .in_seq          (end_seq),
    .in_pass_m1      (end_pass_m1),
    .in_table        (end_table),
    .in_visited      (end_visited),
    .in_key          (end_key),
    .in_v6           (end_v6),
    .in_target_valid (end_target_valid),
    .in_ttype        (end_ttype),
    .in_next_table   (end_next_table),
    .in_encap_index  (end_encap_index),
    .in_next_hop     (end_next_hop),
    .res_valid       (res_valid),
    .res_seq         (res_seq),
    .res_entry       (res_entry),
    .out_valid       (next_valid),
    .out_seq         (next_seq),
    .out_pass_m1     (next_pass_m1),
    .out_table       (next_table),
    .out_visited     (next_visited),
    .out_key         (next_key),
    .out_v6          (next_v6)
  );

  assign ev_recirc = next_valid;

  // ==========================================================================
  // Recirculation return
  // ==========================================================================

  rru_recirc_return u_return (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (next_valid),
    .in_seq      (next_seq),
    .in_pass_m1  (next_pass_m1),
    .in_table    (next_table),
    .in_visited  (next_visited),
    .in_key      (next_key),
    .in_v6       (next_v6),
    .out_valid   (back_valid),
    .out_seq     (back_seq),
    .out_pass_m1 (back_pass_m1),
    .out_table   (back_table),
    .out_visited (back_visited),
    .out_key     (back_key),
    .out_v6      (back_v6)
  );

endmodule
