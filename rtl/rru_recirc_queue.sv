// ============================================================================
// rru_recirc_queue.sv  Recirculation queue: passes waiting for the merge
// ============================================================================
module rru_recirc_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // next pass from the return
  input  logic         in_valid,
  input  logic [6:0]   in_seq,
  input  logic [1:0]   in_pass_m1,
  input  logic [7:0]   in_table,
  input  logic [15:0]  in_visited,
  input  logic [127:0] in_key,
  input  logic         in_v6,

  // head to the merge
  input  logic         head_pop,
  output logic         head_valid,
  output logic [6:0]   head_seq,
  output logic [1:0]   head_pass_m1,
  output logic [7:0]   head_table,
  output logic [15:0]  head_visited,
  output logic [127:0] head_key,
  output logic         head_v6,

  // space for one more pass
  output logic         room
);

  import rru_pkg::*;

  localparam int DEPTH   = RECIRC_N;
  localparam int ENTRY_W = 7 + 2 + 8 + 16 + 128 + 1;

  // ==========================================================================
  // Pointers and fill level
  // ==========================================================================

  // Both pointers are one-hot, so the head is a plain AND-OR of the entries.
  logic [DEPTH-1:0] write_ptr;
  logic [DEPTH-1:0] read_ptr;
  logic [3:0]       count;
  logic [3:0]       count_next;
  logic             full;

  assign count_next = count + {3'd0, in_valid} - {3'd0, head_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr  <= DEPTH'(1);
      read_ptr   <= DEPTH'(1);
      count      <= 4'd0;
      head_valid <= 1'b0;
      full       <= 1'b0;
    end else begin
      if (in_valid) begin
        write_ptr <= {write_ptr[DEPTH-2:0], write_ptr[DEPTH-1]};
      end
      if (head_pop) begin
        read_ptr <= {read_ptr[DEPTH-2:0], read_ptr[DEPTH-1]};
      end
      count      <= count_next;
      head_valid <= (count_next != 4'd0);
      full       <= (count_next == 4'(DEPTH));
    end
  end

  assign room = !full;

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [ENTRY_W-1:0] in_entry;
  logic [ENTRY_W-1:0] entry_read [DEPTH];
  logic [ENTRY_W-1:0] head_entry;

  assign in_entry = {in_seq, in_pass_m1, in_table, in_visited, in_key, in_v6};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry_q;

    rru_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid && write_ptr[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= in_entry;
    end

    assign entry_read[i] = read_ptr[i] ? entry_q : '0;
  end

  always_comb begin
    head_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_entry = head_entry | entry_read[i];
    end
  end

  assign {head_seq, head_pass_m1, head_table, head_visited, head_key, head_v6} = head_entry;

endmodule
