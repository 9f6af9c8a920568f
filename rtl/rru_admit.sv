// ============================================================================
// rru_admit.sv  Admission, sequence numbers and context writes
// ============================================================================
module rru_admit
  import rru_pkg::*;
#(
  parameter int NUM_PIPES = 2
) (
  input  logic                       clk,
  input  logic                       rst,

  input  logic [1:0]                 waiting,
  input  logic [184:0]               oldest,
  input  logic [184:0]               next_oldest,
  output logic [1:0]                 pop_count,

  input  logic [7:0]                 head_seq,
  output logic [7:0]                 admit_seq,

  output logic [1:0]                 offer_valid,
  output lookup_t                    offer0,
  output lookup_t                    offer1,
  input  logic [NUM_PIPES-1:0]       take,

  output logic [NUM_PIPES-1:0]       ctx_write_enable,
  output logic [NUM_PIPES-1:0][6:0]  ctx_write_address,
  output logic [NUM_PIPES-1:0][63:0] ctx_write_data
);

  // ---------------------------------------------------- sequence numbers
  // A pipe takes offer 1 only after pipe 0 has taken offer 0, so the
  // requests taken are always the oldest ones.
  logic [7:0]       seq_next;
  logic [SEQ_W-1:0] seq_plus_one;

  always_comb begin
    pop_count = 2'd0;
    for (int p = 0; p < NUM_PIPES; p++)
      pop_count = pop_count + {1'b0, take[p]};
  end

  assign seq_next = admit_seq + {6'd0, pop_count};

  always_ff @(posedge clk) begin
    if (rst) begin
      admit_seq    <= 8'd0;
      seq_plus_one <= 7'd1;
    end else begin
      admit_seq    <= seq_next;
      seq_plus_one <= seq_next[SEQ_W-1:0] + 7'd1;
    end
  end

  // -------------------------------------------------------- reorder room
  // The head is seen a cycle late and up to two requests may be taken in
  // the cycle the flags are used, so both limits keep that margin.
  logic [7:0] head_seen;
  logic [7:0] in_flight;
  logic [1:0] room;

  assign in_flight = admit_seq - head_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_seen <= 8'd0;
      room      <= 2'b00;
    end else begin
      head_seen <= head_seq;
      room[0]   <= in_flight <= 8'd125;
      room[1]   <= in_flight <= 8'd124;
    end
  end

  // -------------------------------------------------------------- offers
  assign offer_valid = waiting & room;

  assign offer0.seq      = admit_seq[SEQ_W-1:0];
  assign offer0.v6       = oldest[REQ_V6_BIT];
  assign offer0.table_id = oldest[REQ_TABLE_LSB +: 8];
  assign offer0.dest     = oldest[REQ_DEST_LSB +: 128];

  assign offer1.seq      = seq_plus_one;
  assign offer1.v6       = next_oldest[REQ_V6_BIT];
  assign offer1.table_id = next_oldest[REQ_TABLE_LSB +: 8];
  assign offer1.dest     = next_oldest[REQ_DEST_LSB +: 128];

  // ----------------------------------------------------- context writes
  ctx_entry_t ctx_oldest;
  ctx_entry_t ctx_next_oldest;

  assign ctx_oldest.reserved      = '0;
  assign ctx_oldest.v6            = oldest[REQ_V6_BIT];
  assign ctx_oldest.table_id      = oldest[REQ_TABLE_LSB +: 8];
  assign ctx_oldest.flow_tag      = oldest[REQ_FLOW_LSB +: 32];
  assign ctx_oldest.handle        = oldest[REQ_HANDLE_LSB +: 16];

  assign ctx_next_oldest.reserved = '0;
  assign ctx_next_oldest.v6       = next_oldest[REQ_V6_BIT];
  assign ctx_next_oldest.table_id = next_oldest[REQ_TABLE_LSB +: 8];
  assign ctx_next_oldest.flow_tag = next_oldest[REQ_FLOW_LSB +: 32];
  assign ctx_next_oldest.handle   = next_oldest[REQ_HANDLE_LSB +: 16];

  for (genvar p = 0; p < NUM_PIPES; p++) begin : g_ctx
    logic second;

    if (p == 0) begin : g_first
      assign second = 1'b0;
    end else begin : g_rest
      assign second = take[0];
    end

    always_ff @(posedge clk) begin
      if (rst)
        ctx_write_enable[p] <= 1'b0;
      else
        ctx_write_enable[p] <= take[p];
    end

    always_ff @(posedge clk) begin
      ctx_write_address[p] <= second ? seq_plus_one : admit_seq[SEQ_W-1:0];
      ctx_write_data[p]    <= second ? ctx_next_oldest : ctx_oldest;
    end
  end

endmodule
