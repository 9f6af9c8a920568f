// ============================================================================
// rru_exc_out.sv  Exception word and exception port register
// ============================================================================
module rru_exc_out
  import rru_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        reset_early,
  input  logic        scan_en,

  input  logic        load,
  input  logic [15:0] handle,
  input  logic [31:0] flow_tag,
  input  logic [2:0]  status,
  input  logic [7:0]  final_table,
  input  logic [2:0]  passes,
  output logic        busy,
  output logic        sent,

  output logic        m_exc_tvalid,
  input  logic        m_exc_tready,
  output logic [63:0] m_exc_tdata
);

  // -------------------------------------------------------------- valid
  logic valid;

  assign m_exc_tvalid = valid & ~reset_early & ~rst;
  assign sent         = m_exc_tvalid & m_exc_tready;
  assign busy         = valid;

  always_ff @(posedge clk) begin
    if (rst)
      valid <= 1'b0;
    else if (load)
      valid <= 1'b1;
    else if (sent)
      valid <= 1'b0;
  end

  // --------------------------------------------------------------- word
  logic        word_clk;
  logic [15:0] word_handle;
  logic [31:0] word_flow_tag;
  logic [2:0]  word_status;
  logic [7:0]  word_table;
  logic [2:0]  word_passes;

  rru_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_handle   <= handle;
    word_flow_tag <= flow_tag;
    word_status   <= status;
    word_table    <= final_table;
    word_passes   <= passes;
  end

  assign m_exc_tdata[EXC_HANDLE_LSB +: 16] = word_handle;
  assign m_exc_tdata[EXC_FLOW_LSB +: 32]   = word_flow_tag;
  assign m_exc_tdata[EXC_REASON_LSB +: 4]  = {1'b0, word_status};
  assign m_exc_tdata[EXC_TABLE_LSB +: 8]   = word_table;
  assign m_exc_tdata[EXC_PASS_LSB +: 3]    = word_passes;
  assign m_exc_tdata[63]                   = 1'b0;

endmodule
