// ============================================================================
// rru_trie_level.sv  Trie level: node read, match and child address
// ============================================================================
module rru_trie_level #(
  parameter int LEVEL = 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // pass from the previous stage
  input  logic         in_valid,
  input  logic         in_token,
  input  logic [3:0]   in_mem,
  input  logic [6:0]   in_seq,
  input  logic [1:0]   in_pass_m1,
  input  logic [7:0]   in_table,
  input  logic [15:0]  in_visited,
  input  logic [127:0] in_key,
  input  logic         in_v6,
  input  logic [7:0]   in_pos,
  input  logic         in_best_valid,
  input  logic [7:0]   in_best,
  input  logic [7:0]   in_ptr,
  input  logic         in_active,

  // pass to the next stage
  output logic         out_valid,
  output logic         out_token,
  output logic [3:0]   out_mem,
  output logic [6:0]   out_seq,
  output logic [1:0]   out_pass_m1,
  output logic [7:0]   out_table,
  output logic [15:0]  out_visited,
  output logic [127:0] out_key,
  output logic         out_v6,
  output logic [7:0]   out_pos,
  output logic         out_best_valid,
  output logic [7:0]   out_best,
  output logic [7:0]   out_ptr,
  output logic         out_active
);

  import rru_pkg::*;

  localparam bit LAST = (LEVEL == TRIE_LEVELS);

  // ==========================================================================
  // Address cycle
  // ==========================================================================

  logic         write_here;
  logic         mem_enable;
  logic [127:0] node_word;

  assign write_here = in_valid && in_token && (in_mem == 4'(LEVEL));
  assign mem_enable = (in_valid && in_active) || write_here;

  rru_sram_256x128 u_mem (
    .clk          (clk),
    .enable       (mem_enable),
    .write_enable (write_here),
    .address      (in_ptr),
    .write_data   (in_key),
    .read_data    (node_word)
  );

  // The key window is cut here, from registers of the stage before, because
  // the read cycle has no time left for it behind the skip-length select.
  logic [195:0] key_shifted;
  logic [67:0]  window;

  assign key_shifted = {in_key, 68'd0} << in_pos;
  assign window      = key_shifted[195:128];

  // ------------------------------------------------------------ register A
  logic         clk_a;
  logic         a_valid;
  logic         a_token;
  logic [3:0]   a_mem;
  logic [6:0]   a_seq;
  logic [1:0]   a_pass_m1;
  logic [7:0]   a_table;
  logic [15:0]  a_visited;
  logic [127:0] a_key;
  logic         a_v6;
  logic [7:0]   a_pos;
  logic         a_best_valid;
  logic [7:0]   a_best;
  logic         a_active;
  logic [67:0]  a_window;

  rru_clock_gate u_gate_a (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_a)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= in_valid;
    end
  end

  always_ff @(posedge clk_a) begin
    a_token      <= in_token;
    a_mem        <= in_mem;
    a_seq        <= in_seq;
    a_pass_m1    <= in_pass_m1;
    a_table      <= in_table;
    a_visited    <= in_visited;
    a_key        <= in_key;
    a_v6         <= in_v6;
    a_pos        <= in_pos;
    a_best_valid <= in_best_valid;
    a_best       <= in_best;
    a_active     <= in_active;
    a_window     <= window;
  end

  // ==========================================================================
  // Read cycle
  // ==========================================================================

  node_t node;

  assign node = node_t'(node_word);

  // skip compare
  logic [63:0] skip_mask;
  logic        skip_miss;
  logic        node_match;

  assign skip_mask  = ~(64'hFFFF_FFFF_FFFF_FFFF >> node.skip_len);
  assign skip_miss  = |((a_window[67:4] ^ node.skip_bits) & skip_mask);
  assign node_match = a_active && node.valid && !skip_miss;

  // stride bits after the skip
  logic [67:0] stride_window;
  logic [3:0]  stride_bits;
  logic [7:0]  pos_next;

  assign stride_window = a_window << node.skip_len;
  assign stride_bits   = stride_window[67:64];
  // Past key bit 127 the window reads zeros at any position, so the
  // position stops there and cannot wrap in its eight bits.
  assign pos_next      = a_pos[7] ? a_pos : a_pos + {1'b0, node.skip_len} + {5'd0, node.stride};

  // Population counts are kept per child nibble and per prefix length. The
  // decode adds the part below the index within its group.
  function automatic logic [3:0] ones(input logic [7:0] bits);
    logic [3:0] count;
    count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      count = count + {3'd0, bits[i]};
    end
    return count;
  endfunction

  logic [2:0] nibble_ones [3];
  logic [2:0] child_group_1;
  logic [3:0] child_group_2;
  logic [3:0] child_group_3;

  for (genvar g = 0; g < 3; g++) begin : g_nibble
    assign nibble_ones[g] = 3'(ones(8'(node.child_bitmap[4*g +: 4])));
  end

  assign child_group_1 = nibble_ones[0];
  assign child_group_2 = {1'b0, nibble_ones[0]} + {1'b0, nibble_ones[1]};
  assign child_group_3 = {1'b0, nibble_ones[0]} + {1'b0, nibble_ones[1]} + {1'b0, nibble_ones[2]};

  logic [1:0] prefix_base_2;
  logic [2:0] prefix_base_3;
  logic [1:0] prefix_below_2 [2:3];
  logic [2:0] prefix_below_3 [2:7];

  assign prefix_base_2 = 2'(ones(8'(node.prefix_bitmap[2:0])));
  assign prefix_base_3 = 3'(ones(8'(node.prefix_bitmap[6:0])));

  for (genvar k = 2; k < 4; k++) begin : g_below_2
    assign prefix_below_2[k] = 2'(ones(8'(node.prefix_bitmap[3 +: k])));
  end

  for (genvar k = 2; k < 8; k++) begin : g_below_3
    assign prefix_below_3[k] = 3'(ones(8'(node.prefix_bitmap[7 +: k])));
  end

  // ------------------------------------------------------------ register B
  logic         clk_b;
  logic         b_valid;
  logic         b_token;
  logic [3:0]   b_mem;
  logic [6:0]   b_seq;
  logic [1:0]   b_pass_m1;
  logic [7:0]   b_table;
  logic [15:0]  b_visited;
  logic [127:0] b_key;
  logic         b_v6;
  logic [7:0]   b_pos;
  logic         b_best_valid;
  logic [7:0]   b_best;
  logic         b_node_match;
  logic [3:0]   b_stride_bits;
  logic [2:0]   b_stride;
  logic [15:0]  b_child_bitmap;
  logic [7:0]   b_child_base;
  logic [2:0]   b_child_group_1;
  logic [3:0]   b_child_group_2;
  logic [3:0]   b_child_group_3;
  logic [14:0]  b_prefix_bitmap;
  logic [1:0]   b_prefix_base_2;
  logic [2:0]   b_prefix_base_3;
  logic [1:0]   b_prefix_below_2 [2:3];
  logic [2:0]   b_prefix_below_3 [2:7];
  logic [7:0]   b_result_base;

  rru_clock_gate u_gate_b (
    .clk         (clk),
    .enable      (a_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_b)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  // A token keeps its write address in the child base and gets stride 0, so
  // the decode passes the address on unchanged.
  always_ff @(posedge clk_b) begin
    b_token          <= a_token;
    b_mem            <= a_mem;
    b_seq            <= a_seq;
    b_pass_m1        <= a_pass_m1;
    b_table          <= a_table;
    b_visited        <= a_visited;
    b_key            <= a_key;
    b_v6             <= a_v6;
    b_pos            <= pos_next;
    b_best_valid     <= a_best_valid;
    b_best           <= a_best;
    b_node_match     <= node_match;
    b_stride_bits    <= stride_bits;
    b_stride         <= a_token ? 3'd0 : node.stride;
    b_child_bitmap   <= node.child_bitmap;
    b_child_base     <= (a_token && !LAST) ? a_best : node.child_base;
    b_child_group_1  <= child_group_1;
    b_child_group_2  <= child_group_2;
    b_child_group_3  <= child_group_3;
    b_prefix_bitmap  <= node.prefix_bitmap;
    b_prefix_base_2  <= prefix_base_2;
    b_prefix_base_3  <= prefix_base_3;
    b_prefix_below_2 <= prefix_below_2;
    b_prefix_below_3 <= prefix_below_3;
    b_result_base    <= node.result_base;
  end

  // ==========================================================================
  // Decode cycle
  // ==========================================================================

  // child
  logic [3:0] child_index;
  logic [3:0] child_nibble;
  logic [1:0] child_in_nibble;
  logic [3:0] child_group;
  logic       child_hit;
  logic [7:0] child_sum;

  assign child_index  = b_stride_bits >> (3'd4 - b_stride);
  assign child_nibble = b_child_bitmap[4*child_index[3:2] +: 4];

  always_comb begin
    case (child_index[1:0])
      2'd0:    child_in_nibble = 2'd0;
      2'd1:    child_in_nibble = {1'b0, child_nibble[0]};
      2'd2:    child_in_nibble = {1'b0, child_nibble[0]} + {1'b0, child_nibble[1]};
      default: child_in_nibble = {1'b0, child_nibble[0]} + {1'b0, child_nibble[1]} + {1'b0, child_nibble[2]};
    endcase
    case (child_index[3:2])
      2'd0:    child_group = 4'd0;
      2'd1:    child_group = {1'b0, b_child_group_1};
      2'd2:    child_group = b_child_group_2;
      default: child_group = b_child_group_3;
    endcase
  end

  assign child_hit = b_node_match && child_nibble[child_index[1:0]];
  assign child_sum = b_child_base + {4'd0, child_group} + {6'd0, child_in_nibble};

  // internal prefixes, longest first
  logic [3:0] prefix_ok;
  logic [3:0] prefix_hit;
  logic [1:0] prefix_offset_1;
  logic [2:0] prefix_offset_2;
  logic [3:0] prefix_offset_3;
  logic [1:0] prefix_in_group_2;
  logic [2:0] prefix_in_group_3;
  logic       prefix_any;
  logic [3:0] prefix_offset;
  logic [7:0] prefix_sum;

  for (genvar l = 0; l < 4; l++) begin : g_prefix_ok
    assign prefix_ok[l] = b_node_match && (b_stride > 3'(l));
  end

  assign prefix_hit[0] = prefix_ok[0] && b_prefix_bitmap[0];
  assign prefix_hit[1] = prefix_ok[1] && b_prefix_bitmap[1 + b_stride_bits[3]];
  assign prefix_hit[2] = prefix_ok[2] && b_prefix_bitmap[3 + b_stride_bits[3:2]];
  assign prefix_hit[3] = prefix_ok[3] && b_prefix_bitmap[7 + b_stride_bits[3:1]];

  always_comb begin
    case (b_stride_bits[3:2])
      2'd0:    prefix_in_group_2 = 2'd0;
      2'd1:    prefix_in_group_2 = {1'b0, b_prefix_bitmap[3]};
      2'd2:    prefix_in_group_2 = b_prefix_below_2[2];
      default: prefix_in_group_2 = b_prefix_below_2[3];
    endcase
    case (b_stride_bits[3:1])
      3'd0:    prefix_in_group_3 = 3'd0;
      3'd1:    prefix_in_group_3 = {2'd0, b_prefix_bitmap[7]};
      3'd2:    prefix_in_group_3 = b_prefix_below_3[2];
      3'd3:    prefix_in_group_3 = b_prefix_below_3[3];
      3'd4:    prefix_in_group_3 = b_prefix_below_3[4];
      3'd5:    prefix_in_group_3 = b_prefix_below_3[5];
      3'd6:    prefix_in_group_3 = b_prefix_below_3[6];
      default: prefix_in_group_3 = b_prefix_below_3[7];
    endcase
  end

  assign prefix_offset_1 = {1'b0, b_prefix_bitmap[0]} + {1'b0, b_stride_bits[3] && b_prefix_bitmap[1]};
  assign prefix_offset_2 = {1'b0, b_prefix_base_2} + {1'b0, prefix_in_group_2};
  assign prefix_offset_3 = {1'b0, b_prefix_base_3} + {1'b0, prefix_in_group_3};

  assign prefix_any    = |prefix_hit;
  assign prefix_offset = prefix_hit[3] ? prefix_offset_3 :
                         prefix_hit[2] ? {1'b0, prefix_offset_2} :
                         prefix_hit[1] ? {2'd0, prefix_offset_1} :
                                         4'd0;
  assign prefix_sum    = b_result_base + {4'd0, prefix_offset};

  // pass out
  assign out_valid   = b_valid;
  assign out_token   = b_token;
  assign out_mem     = b_mem;
  assign out_seq     = b_seq;
  assign out_pass_m1 = b_pass_m1;
  assign out_table   = b_table;
  assign out_visited = b_visited;
  assign out_key     = b_key;
  assign out_v6      = b_v6;
  assign out_pos     = b_pos;
  assign out_ptr     = child_sum;

  // The last level has no children. Its child bitmap marks prefixes that end
  // stride bits into the node, and these beat an internal prefix of the node.
  if (LAST) begin : g_last
    assign out_best_valid = b_best_valid || child_hit || prefix_any;
    assign out_best       = child_hit  ? child_sum :
                            prefix_any ? prefix_sum :
                                         b_best;
    assign out_active     = 1'b0;
  end else begin : g_inner
    assign out_best_valid = b_best_valid || prefix_any;
    assign out_best       = prefix_any ? prefix_sum : b_best;
    assign out_active     = child_hit;
  end

endmodule
