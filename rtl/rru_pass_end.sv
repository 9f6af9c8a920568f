// ============================================================================
// rru_pass_end.sv  Pass end: result, recirculation or exception
// ============================================================================
module rru_pass_end (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // lookup from the target stage
  input  logic                   in_valid,
  input  logic [6:0]             in_seq,
  input  logic [1:0]             in_pass_m1,
  input  logic [7:0]             in_table,
  input  logic [15:0]            in_visited,
  input  logic [127:0]           in_key,
  input  logic                   in_v6,
  input  logic                   in_target_valid,
  input  logic [2:0]             in_ttype,
  input  logic [7:0]             in_next_table,
  input  logic [7:0]             in_encap_index,
  input  logic [39:0]            in_next_hop,

  // finished request
  output logic                   res_valid,
  output logic [6:0]             res_seq,
  output rru_pkg::result_entry_t res_entry,

  // next pass
  output logic                   out_valid,
  output logic [6:0]             out_seq,
  output logic [1:0]             out_pass_m1,
  output logic [7:0]             out_table,
  output logic [15:0]            out_visited,
  output logic [127:0]           out_key,
  output logic                   out_v6
);

  import rru_pkg::*;

  // ==========================================================================
  // Decision
  // ==========================================================================

  logic       redirect;
  logic       last_pass;
  logic       revisit;
  logic       recirculate;
  logic       finish;
  logic [2:0] status;

  assign redirect = in_target_valid && !in_ttype[2] && (in_ttype[1:0] != 2'd0);

  assign last_pass = (in_pass_m1 == 2'd3);

  assign revisit = (in_next_table == in_table) ||
                   ((in_pass_m1 != 2'd0) && (in_next_table == in_visited[7:0])) ||
                   (in_pass_m1[1] && (in_next_table == in_visited[15:8]));

  assign recirculate = in_valid && redirect && !last_pass && !revisit;
  assign finish      = in_valid && !recirculate;

  assign status = !in_target_valid ? REASON_NO_ROUTE[2:0] :
                  !redirect        ? 3'd0 :
                  last_pass        ? REASON_PASS_LIMIT[2:0] :
                                     REASON_REVISIT[2:0];

  // ==========================================================================
  // Pass end register
  // ==========================================================================

  // A finished request and a next pass share the register, so the pass count
  // and table fields hold the next pass's values on a recirculation.
  logic        clk_end;
  logic [2:0]  end_status;
  logic [2:0]  end_ttype;
  logic [7:0]  end_encap_index;
  logic [39:0] end_next_hop;

  rru_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_end)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      res_valid <= finish;
      out_valid <= recirculate;
    end
  end

  // The table of pass 1 goes to visited[7:0] and that of pass 2 to
  // visited[15:8]. A fourth pass is never checked for revisits.
  always_ff @(posedge clk_end) begin
    out_seq           <= in_seq;
    out_pass_m1       <= recirculate ? in_pass_m1 + 2'd1 : in_pass_m1;
    out_table         <= recirculate ? in_next_table : in_table;
    out_visited[7:0]  <= (in_pass_m1 == 2'd0) ? in_table : in_visited[7:0];
    out_visited[15:8] <= (in_pass_m1 == 2'd1) ? in_table : in_visited[15:8];
    out_key           <= in_key;
    out_v6            <= in_v6;
    end_status        <= status;
    end_ttype         <= in_ttype;
    end_encap_index   <= in_encap_index;
    end_next_hop      <= in_next_hop;
  end

  assign res_seq               = out_seq;
  assign res_entry.status      = end_status;
  assign res_entry.pass_m1     = out_pass_m1;
  assign res_entry.final_table = out_table;
  assign res_entry.ttype       = end_ttype;
  assign res_entry.encap_index = end_encap_index;
  assign res_entry.next_hop    = end_next_hop;

endmodule
