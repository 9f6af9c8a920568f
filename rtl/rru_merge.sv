// ============================================================================
// rru_merge.sv  Merge: write token, queue head or new request
// ============================================================================
module rru_merge #(
  parameter int PIPE = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // write token
  input  logic             tok_valid,
  input  logic [3:0]       tok_mem,
  input  logic [7:0]       tok_addr,
  input  logic [127:0]     tok_data,

  // waiting requests
  input  logic [1:0]       offer_valid,
  input  rru_pkg::lookup_t offer0,
  input  rru_pkg::lookup_t offer1,
  input  logic             peer_take,
  output logic             take,

  // recirculation queue head
  input  logic             head_valid,
  input  logic [6:0]       head_seq,
  input  logic [1:0]       head_pass_m1,
  input  logic [7:0]       head_table,
  input  logic [15:0]      head_visited,
  input  logic [127:0]     head_key,
  input  logic             head_v6,
  (* keep *)
  output logic             head_pop,

  // slot to the root stage
  output logic             out_valid,
  output logic             out_token,
  output logic [3:0]       out_mem,
  output logic [6:0]       out_seq,
  output logic [1:0]       out_pass_m1,
  output logic [7:0]       out_table,
  output logic [15:0]      out_visited,
  output logic [127:0]     out_key,
  output logic             out_v6
);

  import rru_pkg::*;

  // ==========================================================================
  // Offer of this pipe
  // ==========================================================================

  logic    offer_here;
  lookup_t offer;

  if (PIPE == 0) begin : g_first
    assign offer_here = offer_valid[0];
    assign offer      = offer0;
  end else begin : g_second
    assign offer_here = peer_take ? offer_valid[1] : offer_valid[0];
    assign offer      = peer_take ? offer1 : offer0;
  end

  // ==========================================================================
  // Slot choice
  // ==========================================================================

  // take-new condition
  logic slot_free;

  // The respin drives head_first from spare gates. The net stays in the
  // netlist, and no other reader of head_valid may be served from it.
  (* keep, dont_touch *) logic head_first;

  assign head_first = head_valid;
  assign slot_free  = !tok_valid && !head_first;

  // The token wins, and every other choice follows take, so the condition
  // above is the only line that decides for a new request.
  assign take     = offer_here && slot_free;
  assign head_pop = head_valid && !tok_valid && !take;

  // ==========================================================================
  // Slot register
  // ==========================================================================

  logic clk_slot;

  rru_clock_gate u_gate (
    .clk         (clk),
    .enable      (tok_valid || head_valid || offer_here),
    .test_enable (scan_en),
    .gated_clk   (clk_slot)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= tok_valid || head_valid || take;
    end
  end

  // Visited tables come from the head whatever the source, because only a
  // recirculated pass reads them.
  always_ff @(posedge clk_slot) begin
    out_token   <= tok_valid;
    out_mem     <= tok_mem;
    out_seq     <= take ? offer.seq : head_seq;
    out_pass_m1 <= take ? 2'd0 : head_pass_m1;
    out_table   <= tok_valid ? tok_addr : take ? offer.table_id : head_table;
    out_visited <= head_visited;
    out_key     <= tok_valid ? tok_data : take ? offer.dest : head_key;
    out_v6      <= take ? offer.v6 : head_v6;
  end

endmodule
