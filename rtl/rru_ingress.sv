// ============================================================================
// rru_ingress.sv  Request input register and request queue
// ============================================================================
module rru_ingress
  import rru_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         reset_early,
  input  logic         scan_en,

  input  logic         s_req_tvalid,
  output logic         s_req_tready,
  input  logic [191:0] s_req_tdata,

  input  logic [1:0]   pop_count,
  output logic [1:0]   waiting,
  output logic [184:0] oldest,
  output logic [184:0] next_oldest,
  output logic         accepted
);

  localparam int WORD_W = REQ_HANDLE_LSB + 16;

  // ------------------------------------------------------ input register
  logic              ready;
  logic              in_valid;
  logic [WORD_W-1:0] in_word;

  // The ready register drops with the reset synchronizer and rises only
  // after the unit's own reset has ended.
  assign s_req_tready = ready & ~reset_early & ~rst;

  always_ff @(posedge clk) begin
    if (rst)
      in_valid <= 1'b0;
    else
      in_valid <= s_req_tvalid & s_req_tready;
  end

  always_ff @(posedge clk) begin
    in_word <= s_req_tdata[WORD_W-1:0];
  end

  assign accepted = in_valid;

  // ------------------------------------------------------- queue control
  // filled is a thermometer code, bit i set while entry i holds a request.
  // Entry 0 is the oldest and entries 0 and 1 are the offers.
  logic [INGRESS_N-1:0] filled;
  logic [INGRESS_N-1:0] kept;
  logic [INGRESS_N-1:0] filled_next;

  assign kept = filled >> pop_count;
  assign filled_next = in_valid ? {kept[INGRESS_N-2:0], 1'b1} : kept;

  always_ff @(posedge clk) begin
    if (rst)
      filled <= '0;
    else
      filled <= filled_next;
  end

  // Ready is registered, so it assumes a transfer whenever it is high and
  // ignores next cycle's pops.
  always_ff @(posedge clk) begin
    if (rst)
      ready <= 1'b0;
    else
      ready <= ready ? ~filled_next[INGRESS_N-2] : ~filled_next[INGRESS_N-1];
  end

  // ------------------------------------------------------- queue entries
  logic [WORD_W-1:0]    entry [INGRESS_N];
  logic [INGRESS_N-1:0] entry_load;
  logic [INGRESS_N-1:0] entry_clk;

  for (genvar i = 0; i < INGRESS_N; i++) begin : g_entry
    logic              push_here;
    logic [WORD_W-1:0] one_up;
    logic [WORD_W-1:0] two_up;
    logic [WORD_W-1:0] entry_next;
    logic [WORD_W-1:0] word;

    if (i == 0) begin : g_first
      assign push_here = in_valid & ~kept[0];
    end else begin : g_rest
      assign push_here = in_valid & ~kept[i] & kept[i-1];
    end

    if (i + 1 < INGRESS_N) begin : g_one
      assign one_up = entry[i+1];
    end else begin : g_one_none
      assign one_up = in_word;
    end

    if (i + 2 < INGRESS_N) begin : g_two
      assign two_up = entry[i+2];
    end else begin : g_two_none
      assign two_up = in_word;
    end

    assign entry_load[i] = (kept[i] & (pop_count != 2'd0)) | push_here;
    assign entry_next = ~kept[i] ? in_word : pop_count[1] ? two_up : one_up;

    rru_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      word <= entry_next;
    end

    assign entry[i] = word;
  end

  // -------------------------------------------------------------- offers
  assign waiting     = filled[1:0];
  assign oldest      = entry[0];
  assign next_oldest = entry[1];

endmodule
