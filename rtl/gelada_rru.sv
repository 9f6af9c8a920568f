// ============================================================================
// gelada_rru.sv  Gelada-RRU route resolution unit, top level
// ============================================================================
module gelada_rru
  import rru_pkg::*;
#(
  parameter int NUM_PIPES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         s_req_tvalid,
  output logic         s_req_tready,
  input  logic [191:0] s_req_tdata,

  output logic         m_res_tvalid,
  input  logic         m_res_tready,
  output logic [255:0] m_res_tdata,

  output logic         m_exc_tvalid,
  input  logic         m_exc_tready,
  output logic [63:0]  m_exc_tdata,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [15:0]  paddr,
  input  logic [31:0]  pwdata,
  input  logic [3:0]   pstrb,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched in the layout.
  assign scan_out = 16'd0;

  // ------------------------------------------------------------- resets
  logic                 core_reset;
  logic                 reset_ingress;
  logic                 reset_admit;
  logic                 reset_reorder;
  logic                 reset_encap;
  logic                 reset_exc;
  logic                 reset_cfg;
  logic [NUM_PIPES-1:0] reset_pipe;
  logic                 apb_reset_early;
  logic                 reset_apb;

  rru_reset_sync u_core_reset (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  always_ff @(posedge clk) begin
    reset_ingress <= core_reset;
    reset_admit   <= core_reset;
    reset_reorder <= core_reset;
    reset_encap   <= core_reset;
    reset_exc     <= core_reset;
    reset_cfg     <= core_reset;
    reset_pipe    <= {NUM_PIPES{core_reset}};
  end

  rru_reset_sync u_apb_reset (
    .clk       (pclk),
    .reset_n   (presetn),
    .test_mode (test_mode),
    .reset     (apb_reset_early)
  );

  always_ff @(posedge pclk) begin
    reset_apb <= apb_reset_early;
  end

  // ------------------------------------------------------------- ingress
  logic [1:0]   pop_count;
  logic [1:0]   waiting;
  logic [184:0] oldest;
  logic [184:0] next_oldest;
  logic         request_accepted;

  rru_ingress u_ingress (
    .clk          (clk),
    .rst          (reset_ingress),
    .reset_early  (core_reset),
    .scan_en      (scan_en),
    .s_req_tvalid (s_req_tvalid),
    .s_req_tready (s_req_tready),
    .s_req_tdata  (s_req_tdata),
    .pop_count    (pop_count),
    .waiting      (waiting),
    .oldest       (oldest),
    .next_oldest  (next_oldest),
    .accepted     (request_accepted)
  );

  // ----------------------------------------------------------- admission
  logic [7:0]                 head_seq;
  logic [7:0]                 admit_seq;
  logic [1:0]                 offer_valid;
  lookup_t                    offer0;
  lookup_t                    offer1;
  logic [NUM_PIPES-1:0]       take;
  logic [NUM_PIPES-1:0]       ctx_write_enable;
  logic [NUM_PIPES-1:0][6:0]  ctx_write_address;
  logic [NUM_PIPES-1:0][63:0] ctx_write_data;

  rru_admit #(
    .NUM_PIPES (NUM_PIPES)
  ) u_admit (
    .clk               (clk),
    .rst               (reset_admit),
    .waiting           (waiting),
    .oldest            (oldest),
    .next_oldest       (next_oldest),
    .pop_count         (pop_count),
    .head_seq          (head_seq),
    .admit_seq         (admit_seq),
    .offer_valid       (offer_valid),
    .offer0            (offer0),
    .offer1            (offer1),
    .take              (take),
    .ctx_write_enable  (ctx_write_enable),
    .ctx_write_address (ctx_write_address),
    .ctx_write_data    (ctx_write_data)
  );

  // --------------------------------------------------------------- pipes
  logic                       tok_valid;
  logic [3:0]                 tok_mem;
  logic [7:0]                 tok_addr;
  logic [127:0]               tok_data;
  logic [NUM_PIPES-1:0]       tok_room;
  logic [NUM_PIPES-1:0]       res_valid;
  logic [NUM_PIPES-1:0][6:0]  res_seq;
  result_entry_t              res_entry [NUM_PIPES];
  logic [NUM_PIPES-1:0]       ev_recirc;
  logic                       memory_read;
  logic [6:0]                 memory_address;
  logic [NUM_PIPES-1:0][63:0] ctx_data;
  logic [NUM_PIPES-1:0][63:0] res_data;

  for (genvar p = 0; p < NUM_PIPES; p++) begin : g_pipe
    logic peer_take;

    if (p == 0) begin : g_first
      assign peer_take = 1'b0;
    end else begin : g_rest
      assign peer_take = take[0];
    end

    rru_pipe #(
      .PIPE (p)
    ) u_pipe (
      .clk         (clk),
      .rst         (reset_pipe[p]),
      .scan_en     (scan_en),
      .tok_valid   (tok_valid),
      .tok_mem     (tok_mem),
      .tok_addr    (tok_addr),
      .tok_data    (tok_data),
      .tok_room    (tok_room[p]),
      .offer_valid (offer_valid),
      .offer0      (offer0),
      .offer1      (offer1),
      .peer_take   (peer_take),
      .take        (take[p]),
      .res_valid   (res_valid[p]),
      .res_seq     (res_seq[p]),
      .res_entry   (res_entry[p]),
      .ev_recirc   (ev_recirc[p])
    );

    rru_rf_128x64 u_ctx_mem (
      .clk           (clk),
      .read_enable   (memory_read),
      .read_address  (memory_address),
      .read_data     (ctx_data[p]),
      .write_enable  (ctx_write_enable[p]),
      .write_address (ctx_write_address[p]),
      .write_data    (ctx_write_data[p])
    );

    rru_rf_128x64 u_res_mem (
      .clk           (clk),
      .read_enable   (memory_read),
      .read_address  (memory_address),
      .read_data     (res_data[p]),
      .write_enable  (res_valid[p]),
      .write_address (res_seq[p]),
      .write_data    (res_entry[p])
    );
  end

  // ------------------------------------------------------------- reorder
  logic          credit;
  logic          hold;
  logic          issue;
  logic          retire_valid;
  logic [7:0]    retire_seq;
  ctx_entry_t    retire_ctx;
  result_entry_t retire_res;

  rru_reorder #(
    .NUM_PIPES (NUM_PIPES)
  ) u_reorder (
    .clk          (clk),
    .rst          (reset_reorder),
    .done_valid   (res_valid),
    .done_seq     (res_seq),
    .credit       (credit),
    .hold         (hold),
    .issue        (issue),
    .head_seq     (head_seq),
    .read_enable  (memory_read),
    .read_address (memory_address),
    .ctx_data     (ctx_data),
    .res_data     (res_data),
    .retire_valid (retire_valid),
    .retire_seq   (retire_seq),
    .retire_ctx   (retire_ctx),
    .retire_res   (retire_res)
  );

  // ------------------------------------------------------- encapsulation
  logic        encap_start;
  logic        encap_cancel;
  logic        encap_done;
  logic        result_sent;
  logic        exc_load;
  logic [15:0] exc_handle;
  logic [31:0] exc_flow_tag;
  logic [2:0]  exc_status;
  logic [7:0]  exc_table;
  logic [2:0]  exc_passes;
  logic        exc_busy;
  logic        exception_sent;

  rru_encap u_encap (
    .clk           (clk),
    .rst           (reset_encap),
    .reset_early   (core_reset),
    .scan_en       (scan_en),
    .retire_valid  (retire_valid),
    .retire_seq    (retire_seq),
    .retire_ctx    (retire_ctx),
    .retire_res    (retire_res),
    .issue         (issue),
    .credit        (credit),
    .hold          (hold),
    .admit_seq     (admit_seq),
    .head_seq      (head_seq),
    .write_start   (encap_start),
    .write_cancel  (encap_cancel),
    .write_address (tok_addr),
    .write_data    (tok_data),
    .write_done    (encap_done),
    .m_res_tvalid  (m_res_tvalid),
    .m_res_tready  (m_res_tready),
    .m_res_tdata   (m_res_tdata),
    .res_sent      (result_sent),
    .exc_load      (exc_load),
    .exc_handle    (exc_handle),
    .exc_flow_tag  (exc_flow_tag),
    .exc_status    (exc_status),
    .exc_table     (exc_table),
    .exc_passes    (exc_passes),
    .exc_busy      (exc_busy),
    .exc_sent      (exception_sent)
  );

  rru_exc_out u_exc_out (
    .clk          (clk),
    .rst          (reset_exc),
    .reset_early  (core_reset),
    .scan_en      (scan_en),
    .load         (exc_load),
    .handle       (exc_handle),
    .flow_tag     (exc_flow_tag),
    .status       (exc_status),
    .final_table  (exc_table),
    .passes       (exc_passes),
    .busy         (exc_busy),
    .sent         (exception_sent),
    .m_exc_tvalid (m_exc_tvalid),
    .m_exc_tready (m_exc_tready),
    .m_exc_tdata  (m_exc_tdata)
  );

  // --------------------------------------------------------------- APB
  logic        apb_start;
  logic        apb_stop;
  logic        apb_taken;
  logic        apb_restart;
  logic        notice_seen;
  logic        restart_seen;
  logic        apb_acknowledged;
  logic [31:0] apb_read_data;
  logic        apb_error;
  logic        core_in_reset;

  rru_apb u_apb (
    .pclk          (pclk),
    .rst           (reset_apb),
    .reset_early   (apb_reset_early),
    .psel          (psel),
    .penable       (penable),
    .pready        (pready),
    .pslverr       (pslverr),
    .prdata        (prdata),
    .start         (apb_start),
    .stop          (apb_stop),
    .taken         (apb_taken),
    .restart       (apb_restart),
    .acknowledged  (apb_acknowledged),
    .read_data     (apb_read_data),
    .error         (apb_error),
    .core_in_reset (core_in_reset),
    .notice_seen   (notice_seen),
    .restart_seen  (restart_seen)
  );

  // ------------------------------------------------------- configuration
  logic        cfg_request;
  logic        cfg_notice;
  logic        cfg_taken_seen;
  logic        cfg_restart_request;
  logic        cfg_restart_echo;
  logic [15:0] cfg_address;
  logic [31:0] cfg_write_data;
  logic        cfg_write;
  logic [3:0]  cfg_strobe;
  logic        cfg_answered;
  logic        cfg_respond;
  logic [31:0] cfg_response_data;
  logic        cfg_response_error;

  rru_cfg_sync u_cfg_sync (
    .pclk              (pclk),
    .apb_reset         (reset_apb),
    .start             (apb_start),
    .stop              (apb_stop),
    .taken             (apb_taken),
    .restart           (apb_restart),
    .address           (paddr),
    .write_data        (pwdata),
    .write             (pwrite),
    .strobe            (pstrb),
    .acknowledged      (apb_acknowledged),
    .read_data         (apb_read_data),
    .error             (apb_error),
    .core_in_reset     (core_in_reset),
    .notice_seen       (notice_seen),
    .restart_seen      (restart_seen),
    .clk               (clk),
    .core_reset        (reset_cfg),
    .reset_early       (core_reset),
    .request           (cfg_request),
    .notice            (cfg_notice),
    .taken_seen        (cfg_taken_seen),
    .restart_request   (cfg_restart_request),
    .restart_echo      (cfg_restart_echo),
    .access_address    (cfg_address),
    .access_write_data (cfg_write_data),
    .access_write      (cfg_write),
    .access_strobe     (cfg_strobe),
    .answered          (cfg_answered),
    .respond           (cfg_respond),
    .response_data     (cfg_response_data),
    .response_error    (cfg_response_error)
  );

  rru_cfg #(
    .NUM_PIPES (NUM_PIPES)
  ) u_cfg (
    .clk               (clk),
    .rst               (reset_cfg),
    .reset_early       (core_reset),
    .request           (cfg_request),
    .taken_seen        (cfg_taken_seen),
    .notice            (cfg_notice),
    .restart_request   (cfg_restart_request),
    .restart_echo      (cfg_restart_echo),
    .access_address    (cfg_address),
    .access_write_data (cfg_write_data),
    .access_write      (cfg_write),
    .access_strobe     (cfg_strobe),
    .answered          (cfg_answered),
    .respond           (cfg_respond),
    .response_data     (cfg_response_data),
    .response_error    (cfg_response_error),
    .count_request     (request_accepted),
    .count_result      (result_sent),
    .count_exception   (exception_sent),
    .count_recirc      (ev_recirc),
    .tok_valid         (tok_valid),
    .tok_mem           (tok_mem),
    .tok_addr          (tok_addr),
    .tok_data          (tok_data),
    .tok_room          (tok_room),
    .encap_start       (encap_start),
    .encap_cancel      (encap_cancel),
    .encap_done        (encap_done)
  );

endmodule
