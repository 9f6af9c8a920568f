// ============================================================================
// rru_reorder.sv  Reorder valid bits and in-order retirement
// ============================================================================
module rru_reorder
  import rru_pkg::*;
#(
  parameter int NUM_PIPES = 2
) (
  input  logic                       clk,
  input  logic                       rst,

  input  logic [NUM_PIPES-1:0]       done_valid,
  input  logic [NUM_PIPES-1:0][6:0]  done_seq,

  input  logic                       credit,
  input  logic                       hold,
  output logic                       issue,
  output logic [7:0]                 head_seq,

  output logic                       read_enable,
  output logic [6:0]                 read_address,
  input  logic [NUM_PIPES-1:0][63:0] ctx_data,
  input  logic [NUM_PIPES-1:0][63:0] res_data,

  output logic                       retire_valid,
  output logic [7:0]                 retire_seq,
  output ctx_entry_t                 retire_ctx,
  output result_entry_t              retire_res
);

  // ---------------------------------------------------- valid and owner
  logic [REORDER_N-1:0] valid;
  logic [REORDER_N-1:0] owner;
  logic [REORDER_N-1:0] set;
  logic [REORDER_N-1:0] set_by_second;
  logic [REORDER_N-1:0] clear;

  always_comb begin
    set           = '0;
    set_by_second = '0;
    for (int p = 0; p < NUM_PIPES; p++) begin
      for (int i = 0; i < REORDER_N; i++) begin
        if (done_valid[p] && done_seq[p] == i[6:0]) begin
          set[i]           = 1'b1;
          set_by_second[i] = (p == 1);
        end
      end
    end
  end

  always_comb begin
    clear = '0;
    clear[head_seq[SEQ_W-1:0]] = issue;
  end

  always_ff @(posedge clk) begin
    if (rst)
      valid <= '0;
    else
      valid <= set | (valid & ~clear);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < REORDER_N; i++) begin
      if (set[i])
        owner[i] <= set_by_second[i];
    end
  end

  // ---------------------------------------------------------- head check
  // A valid bit is read only in the cycle after it was set, so the memory
  // read never meets the write of the same entry.
  assign issue        = valid[head_seq[SEQ_W-1:0]] & credit & ~hold;
  assign read_enable  = issue;
  assign read_address = head_seq[SEQ_W-1:0];

  logic retire_owner;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_seq     <= 8'd0;
      retire_valid <= 1'b0;
    end else begin
      head_seq     <= head_seq + {7'd0, issue};
      retire_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    retire_seq   <= head_seq;
    retire_owner <= owner[head_seq[SEQ_W-1:0]];
  end

  // --------------------------------------------------------- memory read
  assign retire_ctx = ctx_data[NUM_PIPES > 1 ? retire_owner : 1'b0];
  assign retire_res = res_data[NUM_PIPES > 1 ? retire_owner : 1'b0];

endmodule
