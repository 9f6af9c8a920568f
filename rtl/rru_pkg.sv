// ============================================================================
// rru_pkg.sv  Gelada-RRU word formats and sizes
// ============================================================================
package rru_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int SEQ_W        = 7;     // 128 reorder entries
  localparam int REORDER_N    = 128;
  localparam int TABLE_W      = 8;
  localparam int PTR_W        = 8;     // every table memory has 256 words
  localparam int POS_W        = 8;     // key position 0 to 195, held once past 127
  localparam int PASS_LIMIT   = 4;
  localparam int TRIE_LEVELS  = 8;
  localparam int INGRESS_N    = 8;
  localparam int RECIRC_N     = 11;

  // ------------------------------------------------------ request word
  localparam int REQ_DEST_LSB   = 0;    // [127:0], IPv4 in [31:0]
  localparam int REQ_FLOW_LSB   = 128;  // [159:128]
  localparam int REQ_TABLE_LSB  = 160;  // [167:160]
  localparam int REQ_V6_BIT     = 168;
  localparam int REQ_HANDLE_LSB = 169;  // [184:169]
                                        // [191:185] reserved

  // ------------------------------------------------------- result word
  localparam int RES_ENCAP_LSB  = 0;    // [127:0] encapsulation entry
  localparam int RES_NHOP_LSB   = 128;  // [167:128]
  localparam int RES_EIDX_LSB   = 168;  // [175:168]
  localparam int RES_TABLE_LSB  = 176;  // [183:176] final table
  localparam int RES_TYPE_LSB   = 184;  // [186:184]
  localparam int RES_PASS_LSB   = 187;  // [189:187] passes taken, 1 to 4
                                        // [191:190] reserved
  localparam int RES_FLOW_LSB   = 192;  // [223:192]
  localparam int RES_HANDLE_LSB = 224;  // [239:224]
                                        // [255:240] reserved

  // ---------------------------------------------------- exception word
  localparam int EXC_HANDLE_LSB = 0;    // [15:0]
  localparam int EXC_FLOW_LSB   = 16;   // [47:16]
  localparam int EXC_REASON_LSB = 48;   // [51:48]
  localparam int EXC_TABLE_LSB  = 52;   // [59:52] table of the last pass
  localparam int EXC_PASS_LSB   = 60;   // [62:60] passes taken, 1 to 4
                                        // [63] reserved

  // ------------------------------------------------------ reason codes
  localparam logic [3:0] REASON_NO_ROUTE   = 4'd1;
  localparam logic [3:0] REASON_PASS_LIMIT = 4'd2;
  localparam logic [3:0] REASON_REVISIT    = 4'd3;
  localparam logic [3:0] REASON_BLACKHOLE  = 4'd4;  // respin only

  // ------------------------------------------------------ target types
  localparam logic [2:0] TYPE_NEXT_HOP = 3'd0;
  localparam logic [2:0] TYPE_PEERING  = 3'd1;
  localparam logic [2:0] TYPE_TRANSIT  = 3'd2;
  localparam logic [2:0] TYPE_ENDPOINT = 3'd3;

  // --------------------------------------------------- memory selects
  localparam logic [3:0] MEM_ROOT   = 4'd0;
  localparam logic [3:0] MEM_TARGET = 4'd9;         // levels 1 to 8 are 1 to 8
  localparam logic [3:0] MEM_ENCAP  = 4'd10;

  // ------------------------------------------------ root entry, 256x64
  // one half per family: [24:0] IPv4, [56:32] IPv6
  typedef struct packed {
    logic [7:0]  default_target;
    logic        default_valid;
    logic [6:0]  start_pos;
    logic [7:0]  node_ptr;
    logic        valid;
  } root_half_t;                                    // 25 bits

  // ------------------------------------------ trie node, 256x128 each
  typedef struct packed {
    logic [5:0]  reserved;       // [127:122]
    logic [7:0]  result_base;    // [121:114]
    logic [14:0] prefix_bitmap;  // [113:99]
    logic [7:0]  child_base;     // [98:91]
    logic [15:0] child_bitmap;   // [90:75]
    logic [2:0]  stride;         // [74:72] 0 to 4
    logic [63:0] skip_bits;      // [71:8]  first key bit in [71]
    logic [6:0]  skip_len;       // [7:1]   0 to 64
    logic        valid;          // [0]
  } node_t;

  // --------------------------------------------- target entry, 256x64
  typedef struct packed {
    logic [3:0]  reserved;       // [63:60]
    logic        valid;          // [59]
    logic [2:0]  ttype;          // [58:56]
    logic [7:0]  next_table;     // [55:48]
    logic [7:0]  encap_index;    // [47:40]
    logic [39:0] next_hop;       // [39:0]
  } target_t;

  // ----------------------------- context memory entry, 128x64 per pipe
  typedef struct packed {
    logic [6:0]  reserved;       // [63:57]
    logic        v6;             // [56]
    logic [7:0]  table_id;       // [55:48] original table
    logic [31:0] flow_tag;       // [47:16]
    logic [15:0] handle;         // [15:0]
  } ctx_entry_t;

  // ------------------------------ result memory entry, 128x64 per pipe
  typedef struct packed {
    logic [2:0]  status;         // [63:61] 0 next hop, else reason code
    logic [1:0]  pass_m1;        // [60:59] passes taken minus one
    logic [7:0]  final_table;    // [58:51]
    logic [2:0]  ttype;          // [50:48]
    logic [7:0]  encap_index;    // [47:40]
    logic [39:0] next_hop;       // [39:0]
  } result_entry_t;

  // ------------------------------------- request offered to the merges
  typedef struct packed {
    logic [6:0]   seq;
    logic         v6;
    logic [7:0]   table_id;
    logic [127:0] dest;
  } lookup_t;                                       // 144 bits

endpackage
