// ============================================================================
// blackhole_proof.sv  Base pass ends with spare gates beside respin ones
// ============================================================================
// The proof script renames the base pass end to rru_pass_end_base and drives
// bit 2 of each base status from gate_status, as the metal change drives the
// D pin of end_status[2].
module blackhole_proof
  import rru_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            in_valid,
  input  logic [6:0]      in_seq,
  input  logic [1:0]      in_pass_m1,
  input  logic [7:0]      in_table,
  input  logic [15:0]     in_visited,
  input  logic [127:0]    in_key,
  input  logic            in_v6,
  input  logic [1:0]      in_target_valid,
  input  logic [1:0][2:0] in_ttype,
  input  logic [7:0]      in_next_table,
  input  logic [7:0]      in_encap_index,
  input  logic [39:0]     in_next_hop,
  output logic [1:0]      gate_status
);

  logic [1:0]        base_res_valid,   respin_res_valid;
  logic [1:0][6:0]   base_res_seq,     respin_res_seq;
  result_entry_t     base_res_entry [2];
  result_entry_t     respin_res_entry [2];
  logic [1:0]        base_out_valid,   respin_out_valid;
  logic [1:0][6:0]   base_out_seq,     respin_out_seq;
  logic [1:0][1:0]   base_out_pass_m1, respin_out_pass_m1;
  logic [1:0][7:0]   base_out_table,   respin_out_table;
  logic [1:0][15:0]  base_out_visited, respin_out_visited;
  logic [1:0][127:0] base_out_key,     respin_out_key;
  logic [1:0]        base_out_v6,      respin_out_v6;

  // --------------------------------------------------- base pass ends
  rru_pass_end_base u_base0 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_seq          (in_seq),
    .in_pass_m1      (in_pass_m1),
    .in_table        (in_table),
    .in_visited      (in_visited),
    .in_key          (in_key),
    .in_v6           (in_v6),
    .in_target_valid (in_target_valid[0]),
    .in_ttype        (in_ttype[0]),
    .in_next_table   (in_next_table),
    .in_encap_index  (in_encap_index),
    .in_next_hop     (in_next_hop),
    .res_valid       (base_res_valid[0]),
    .res_seq         (base_res_seq[0]),
    .res_entry       (base_res_entry[0]),
    .out_valid       (base_out_valid[0]),
    .out_seq         (base_out_seq[0]),
    .out_pass_m1     (base_out_pass_m1[0]),
    .out_table       (base_out_table[0]),
    .out_visited     (base_out_visited[0]),
    .out_key         (base_out_key[0]),
    .out_v6          (base_out_v6[0])
  );

  rru_pass_end_base u_base1 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_seq          (in_seq),
    .in_pass_m1      (in_pass_m1),
    .in_table        (in_table),
    .in_visited      (in_visited),
    .in_key          (in_key),
    .in_v6           (in_v6),
    .in_target_valid (in_target_valid[1]),
    .in_ttype        (in_ttype[1]),
    .in_next_table   (in_next_table),
    .in_encap_index  (in_encap_index),
    .in_next_hop     (in_next_hop),
    .res_valid       (base_res_valid[1]),
    .res_seq         (base_res_seq[1]),
    .res_entry       (base_res_entry[1]),
    .out_valid       (base_out_valid[1]),
    .out_seq         (base_out_seq[1]),
    .out_pass_m1     (base_out_pass_m1[1]),
    .out_table       (base_out_table[1]),
    .out_visited     (base_out_visited[1]),
    .out_key         (base_out_key[1]),
    .out_v6          (base_out_v6[1])
  );

  // ------------------------------------------------- respin pass ends
  rru_pass_end u_respin0 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_seq          (in_seq),
    .in_pass_m1      (in_pass_m1),
    .in_table        (in_table),
    .in_visited      (in_visited),
    .in_key          (in_key),
    .in_v6           (in_v6),
    .in_target_valid (in_target_valid[0]),
    .in_ttype        (in_ttype[0]),
    .in_next_table   (in_next_table),
    .in_encap_index  (in_encap_index),
    .in_next_hop     (in_next_hop),
    .res_valid       (respin_res_valid[0]),
    .res_seq         (respin_res_seq[0]),
    .res_entry       (respin_res_entry[0]),
    .out_valid       (respin_out_valid[0]),
    .out_seq         (respin_out_seq[0]),
    .out_pass_m1     (respin_out_pass_m1[0]),
    .out_table       (respin_out_table[0]),
    .out_visited     (respin_out_visited[0]),
    .out_key         (respin_out_key[0]),
    .out_v6          (respin_out_v6[0])
  );

  rru_pass_end u_respin1 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_seq          (in_seq),
    .in_pass_m1      (in_pass_m1),
    .in_table        (in_table),
    .in_visited      (in_visited),
    .in_key          (in_key),
    .in_v6           (in_v6),
    .in_target_valid (in_target_valid[1]),
    .in_ttype        (in_ttype[1]),
    .in_next_table   (in_next_table),
    .in_encap_index  (in_encap_index),
    .in_next_hop     (in_next_hop),
    .res_valid       (respin_res_valid[1]),
    .res_seq         (respin_res_seq[1]),
    .res_entry       (respin_res_entry[1]),
    .out_valid       (respin_out_valid[1]),
    .out_seq         (respin_out_seq[1]),
    .out_pass_m1     (respin_out_pass_m1[1]),
    .out_table       (respin_out_table[1]),
    .out_visited     (respin_out_visited[1]),
    .out_key         (respin_out_key[1]),
    .out_v6          (respin_out_v6[1])
  );

  // ------------------------------------------------------------ spares
  // A register's QN pin carries its complement.
  blackhole u_gates (
    .pipe0_target_valid_qn (!in_target_valid[0]),
    .pipe0_ttype0_qn       (!in_ttype[0][0]),
    .pipe0_ttype1_qn       (!in_ttype[0][1]),
    .pipe0_ttype2_qn       (!in_ttype[0][2]),
    .pipe0_status2         (gate_status[0]),
    .pipe1_target_valid_qn (!in_target_valid[1]),
    .pipe1_ttype0_qn       (!in_ttype[1][0]),
    .pipe1_ttype1_qn       (!in_ttype[1][1]),
    .pipe1_ttype2_qn       (!in_ttype[1][2]),
    .pipe1_status2         (gate_status[1])
  );

endmodule
