// ============================================================================
// gelada_rru_tb_pkg.sv  Testbench word builders and register map
// ============================================================================
package gelada_rru_tb_pkg;

  import rru_pkg::*;

  // ------------------------------------------------------- register map
  localparam logic [15:0] REG_ID         = 16'h0000;
  localparam logic [15:0] REG_PARAM      = 16'h0004;
  localparam logic [15:0] REG_WDATA0     = 16'h0010;
  localparam logic [15:0] REG_WCMD       = 16'h0020;
  localparam logic [15:0] REG_CNT_REQ    = 16'h0030;
  localparam logic [15:0] REG_CNT_RES    = 16'h0034;
  localparam logic [15:0] REG_CNT_EXC    = 16'h0038;
  localparam logic [15:0] REG_CNT_RECIRC = 16'h003C;

  localparam logic [31:0] ID_VALUE       = 32'h5252_0100;
  localparam logic [31:0] PARAM_FIXED    = 32'h0048_8000;   // reorder 128, levels 8, pass limit 4

  // --------------------------------------------------- expected streams
  localparam logic STREAM_EXC = 1'b0;
  localparam logic STREAM_RES = 1'b1;

  // ------------------------------------------------------ table entries
  function automatic logic [24:0] root_half(input logic       valid,
                                            input logic [7:0] node_ptr,
                                            input logic [6:0] start_pos,
                                            input logic       default_valid,
                                            input logic [7:0] default_target);
    root_half_t half;
    half.valid          = valid;
    half.node_ptr       = node_ptr;
    half.start_pos      = start_pos;
    half.default_valid  = default_valid;
    half.default_target = default_target;
    return half;
  endfunction

  function automatic logic [63:0] root_word(input logic [24:0] v4_half, input logic [24:0] v6_half);
    return {7'd0, v6_half, 7'd0, v4_half};
  endfunction

  // a node of stride 0 and no skip, which passes every key to one child
  function automatic logic [127:0] chain_node(input logic valid, input logic [7:0] child);
    node_t node;
    node              = '0;
    node.valid        = valid;
    node.child_bitmap = 16'h0001;
    node.child_base   = child;
    return node;
  endfunction

  function automatic logic [127:0] trie_node(input logic [6:0]  skip_len,
                                             input logic [63:0] skip_bits,
                                             input logic [2:0]  stride,
                                             input logic [14:0] prefix_bitmap,
                                             input logic [7:0]  result_base,
                                             input logic [15:0] child_bitmap,
                                             input logic [7:0]  child_base);
    node_t node;
    node               = '0;
    node.valid         = 1'b1;
    node.skip_len      = skip_len;
    node.skip_bits     = skip_bits;
    node.stride        = stride;
    node.prefix_bitmap = prefix_bitmap;
    node.result_base   = result_base;
    node.child_bitmap  = child_bitmap;
    node.child_base    = child_base;
    return node;
  endfunction

  function automatic logic [63:0] target_word(input logic        valid,
                                              input logic [2:0]  ttype,
                                              input logic [7:0]  next_table,
                                              input logic [7:0]  encap_index,
                                              input logic [39:0] next_hop);
    target_t entry;
    entry             = '0;
    entry.valid       = valid;
    entry.ttype       = ttype;
    entry.next_table  = next_table;
    entry.encap_index = encap_index;
    entry.next_hop    = next_hop;
    return entry;
  endfunction

  // ------------------------------------------------------ stream words
  function automatic logic [191:0] request_word(input logic [15:0]  handle,
                                                input logic         v6,
                                                input logic [7:0]   table_id,
                                                input logic [31:0]  flow_tag,
                                                input logic [127:0] dest);
    return {7'd0, handle, v6, table_id, flow_tag, dest};
  endfunction

  // next-hop result of a one-pass lookup, as an expected-stream entry
  function automatic logic [256:0] direct_result(input logic [191:0] request,
                                                 input logic [63:0]  target,
                                                 input logic [127:0] encap);
    target_t entry;
    entry = target;
    return {STREAM_RES, 16'd0,
            request[REQ_HANDLE_LSB +: 16], request[REQ_FLOW_LSB +: 32],
            2'd0, 3'd1, entry.ttype, request[REQ_TABLE_LSB +: 8],
            entry.encap_index, entry.next_hop, encap};
  endfunction

  function automatic logic [256:0] exception_result(input logic [191:0] request,
                                                    input logic [3:0]   reason,
                                                    input logic [7:0]   final_table,
                                                    input logic [2:0]   passes);
    return {STREAM_EXC, 192'd0, 1'b0, passes, final_table, reason,
            request[REQ_FLOW_LSB +: 32], request[REQ_HANDLE_LSB +: 16]};
  endfunction

  // ------------------------------------------------------ field access
  function automatic logic [2:0] passes_of(input logic [256:0] word);
    return word[256] ? word[RES_PASS_LSB +: 3] : word[EXC_PASS_LSB +: 3];
  endfunction

  function automatic string describe(input logic [256:0] word);
    if (word[256] === 1'b1)
      return $sformatf("res handle %h flow %h passes %0d type %0d table %h encap_index %h next_hop %h encap %h",
                       word[RES_HANDLE_LSB +: 16], word[RES_FLOW_LSB +: 32], word[RES_PASS_LSB +: 3],
                       word[RES_TYPE_LSB +: 3], word[RES_TABLE_LSB +: 8], word[RES_EIDX_LSB +: 8],
                       word[RES_NHOP_LSB +: 40], word[RES_ENCAP_LSB +: 128]);
    return $sformatf("exc handle %h flow %h reason %0d table %h passes %0d (upper %h)",
                     word[EXC_HANDLE_LSB +: 16], word[EXC_FLOW_LSB +: 32], word[EXC_REASON_LSB +: 4],
                     word[EXC_TABLE_LSB +: 8], word[EXC_PASS_LSB +: 3], word[255:63]);
  endfunction

  // ------------------------------------------------------ response watch
  // Set by the response watch of the APB crossing, when it is compiled in.
  // Times are those of the clk edge at which the acknowledge moved.
  bit    watch_present  = 1'b0;
  bit    watch_enabled  = 1'b0;
  int    watch_faults   = 0;
  string watch_text     = "";
  real   ack_rise_time  = -1.0;
  real   ack_fall_time  = -1.0;

endpackage
