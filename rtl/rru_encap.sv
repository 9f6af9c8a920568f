// ============================================================================
// rru_encap.sv  Encapsulation read, result word and output queue
// ============================================================================
module rru_encap
  import rru_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          reset_early,
  input  logic          scan_en,

  input  logic          retire_valid,
  input  logic [7:0]    retire_seq,
  input  ctx_entry_t    retire_ctx,
  input  result_entry_t retire_res,
  input  logic          issue,
  output logic          credit,
  output logic          hold,

  input  logic [7:0]    admit_seq,
  input  logic [7:0]    head_seq,
  input  logic          write_start,
  input  logic          write_cancel,
  input  logic [7:0]    write_address,
  input  logic [127:0]  write_data,
  output logic          write_done,

  output logic          m_res_tvalid,
  input  logic          m_res_tready,
  output logic [255:0]  m_res_tdata,
  output logic          res_sent,

  output logic          exc_load,
  output logic [15:0]   exc_handle,
  output logic [31:0]   exc_flow_tag,
  output logic [2:0]    exc_status,
  output logic [7:0]    exc_table,
  output logic [2:0]    exc_passes,
  input  logic          exc_busy,
  input  logic          exc_sent
);

  // A retired word in the output queue.
  typedef struct packed {
    logic        exception;
    logic [15:0] handle;
    logic [31:0] flow_tag;
    logic [2:0]  status;
    logic [2:0]  passes;
    logic [7:0]  final_table;
    logic [2:0]  ttype;
    logic [7:0]  encap_index;
    logic [39:0] next_hop;
  } fields_t;

  typedef struct packed {
    fields_t      fields;
    logic [127:0] encap;
  } record_t;

  localparam int QUEUE_N = 3;

  // ---------------------------------------------------- write ordering
  // A table write of the encapsulation memory waits until the newest
  // request admitted before it has made its encapsulation read. Retirement
  // then skips one issue, and the write takes the free read slot.
  logic       write_pending;
  logic       write_armed;
  logic [7:0] write_seq;
  logic       write_match;
  logic       write_now;

  assign write_match = retire_valid & (retire_seq == write_seq);
  assign write_now   = write_pending & write_armed & ~retire_valid;
  assign hold        = write_pending & retire_valid & (write_armed | write_match);
  assign write_done  = write_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
      write_armed   <= 1'b0;
    end else if (write_start) begin
      write_pending <= 1'b1;
      write_armed   <= admit_seq == head_seq;
    end else if (write_cancel | write_now) begin
      write_pending <= 1'b0;
      write_armed   <= 1'b0;
    end else if (write_match) begin
      write_armed   <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_start)
      write_seq <= admit_seq - 8'd1;
  end

  // ------------------------------------------------ encapsulation memory
  logic [127:0] encap_data;

  rru_sram_256x128 u_mem (
    .clk          (clk),
    .enable       (retire_valid | write_now),
    .write_enable (write_now),
    .address      (write_now ? write_address : retire_res.encap_index),
    .write_data   (write_data),
    .read_data    (encap_data)
  );

  // -------------------------------------------------------- word fields
  logic    read_valid;
  fields_t read_fields;
  record_t incoming;

  always_ff @(posedge clk) begin
    if (rst)
      read_valid <= 1'b0;
    else
      read_valid <= retire_valid;
  end

  always_ff @(posedge clk) begin
    read_fields.exception   <= retire_res.status != 3'd0;
    read_fields.handle      <= retire_ctx.handle;
    read_fields.flow_tag    <= retire_ctx.flow_tag;
    read_fields.status      <= retire_res.status;
    read_fields.passes      <= {1'b0, retire_res.pass_m1} + 3'd1;
    read_fields.final_table <= retire_res.final_table;
    read_fields.ttype       <= retire_res.ttype;
    read_fields.encap_index <= retire_res.encap_index;
    read_fields.next_hop    <= retire_res.next_hop;
  end

  assign incoming.fields = read_fields;
  assign incoming.encap  = encap_data;

  // ----------------------------------------------------- output control
  // Words leave one at a time in retirement order on either port. The
  // queue takes every word retirement has issued, because retirement
  // spends a credit per word and a credit returns only when a word leaves.
  logic                 res_valid;
  logic                 leave;
  logic                 out_free;
  logic                 load;
  logic                 push;
  logic                 pop;
  logic [QUEUE_N-1:0]   filled;
  logic [QUEUE_N-1:0]   kept;
  record_t              queue [QUEUE_N];
  record_t              source;
  logic [2:0]           credits;

  assign m_res_tvalid = res_valid & ~reset_early & ~rst;
  assign res_sent     = m_res_tvalid & m_res_tready;
  assign leave        = res_sent | exc_sent;
  assign out_free     = ~(res_valid | exc_busy) | leave;
  assign load         = out_free & (filled[0] | read_valid);
  assign pop          = load & filled[0];
  assign push         = read_valid & ~(load & ~filled[0]);
  assign source       = filled[0] ? queue[0] : incoming;
  assign exc_load     = load & source.fields.exception;

  always_ff @(posedge clk) begin
    if (rst)
      res_valid <= 1'b0;
    else if (load)
      res_valid <= ~source.fields.exception;
    else if (res_sent)
      res_valid <= 1'b0;
  end

  // ------------------------------------------------------------ credits
  assign credit = credits != 3'd0;

  always_ff @(posedge clk) begin
    if (rst)
      credits <= 3'(QUEUE_N + 1);
    else
      credits <= credits - {2'd0, issue} + {2'd0, leave};
  end

  // -------------------------------------------------------- output queue
  assign kept = filled >> pop;

  always_ff @(posedge clk) begin
    if (rst)
      filled <= '0;
    else if (push)
      filled <= {kept[QUEUE_N-2:0], 1'b1};
    else
      filled <= kept;
  end

  for (genvar i = 0; i < QUEUE_N; i++) begin : g_queue
    logic    push_here;
    logic    entry_load;
    logic    entry_clk;
    record_t entry_next;
    record_t word;

    if (i == 0) begin : g_first
      assign push_here = push & ~kept[0];
    end else begin : g_rest
      assign push_here = push & ~kept[i] & kept[i-1];
    end

    // An entry whose neighbour is empty can only be loaded by a push, so
    // the select comes from a register and not from the port's ready.
    if (i + 1 < QUEUE_N) begin : g_shift
      assign entry_next = filled[i+1] ? queue[i+1] : incoming;
    end else begin : g_last
      assign entry_next = incoming;
    end

    assign entry_load = (kept[i] & pop) | push_here;

    rru_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= entry_next;
    end

    assign queue[i] = word;
  end

  // --------------------------------------------------------- result word
  logic         res_clk;
  logic [15:0]  res_handle;
  logic [31:0]  res_flow_tag;
  logic [2:0]   res_passes;
  logic [2:0]   res_ttype;
  logic [7:0]   res_table;
  logic [7:0]   res_encap_index;
  logic [39:0]  res_next_hop;
  logic [127:0] res_encap;

  rru_clock_gate u_res_gate (
    .clk         (clk),
    .enable      (load & ~source.fields.exception),
    .test_enable (scan_en),
    .gated_clk   (res_clk)
  );

  always_ff @(posedge res_clk) begin
    res_handle      <= source.fields.handle;
    res_flow_tag    <= source.fields.flow_tag;
    res_passes      <= source.fields.passes;
    res_ttype       <= source.fields.ttype;
    res_table       <= source.fields.final_table;
    res_encap_index <= source.fields.encap_index;
    res_next_hop    <= source.fields.next_hop;
    res_encap       <= source.encap;
  end

  assign m_res_tdata[RES_ENCAP_LSB +: 128] = res_encap;
  assign m_res_tdata[RES_NHOP_LSB +: 40]   = res_next_hop;
  assign m_res_tdata[RES_EIDX_LSB +: 8]    = res_encap_index;
  assign m_res_tdata[RES_TABLE_LSB +: 8]   = res_table;
  assign m_res_tdata[RES_TYPE_LSB +: 3]    = res_ttype;
  assign m_res_tdata[RES_PASS_LSB +: 3]    = res_passes;
  assign m_res_tdata[191:190]              = 2'b00;
  assign m_res_tdata[RES_FLOW_LSB +: 32]   = res_flow_tag;
  assign m_res_tdata[RES_HANDLE_LSB +: 16] = res_handle;
  assign m_res_tdata[255:240]              = 16'd0;

  // ------------------------------------------------------ exception word
  assign exc_handle   = source.fields.handle;
  assign exc_flow_tag = source.fields.flow_tag;
  assign exc_status   = source.fields.status;
  assign exc_table    = source.fields.final_table;
  assign exc_passes   = source.fields.passes;

endmodule
