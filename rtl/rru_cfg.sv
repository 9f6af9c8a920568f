// ============================================================================
// rru_cfg.sv  Configuration registers, counters and table writes
// ============================================================================
module rru_cfg
  import rru_pkg::*;
#(
  parameter int NUM_PIPES = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 reset_early,

  input  logic                 request,
  input  logic                 taken_seen,
  output logic                 notice,
  input  logic                 restart_request,
  output logic                 restart_echo,
  input  logic [15:0]          access_address,
  input  logic [31:0]          access_write_data,
  input  logic                 access_write,
  input  logic [3:0]           access_strobe,
  input  logic                 answered,
  output logic                 respond,
  output logic [31:0]          response_data,
  output logic                 response_error,

  input  logic                 count_request,
  input  logic                 count_result,
  input  logic                 count_exception,
  input  logic [NUM_PIPES-1:0] count_recirc,

  output logic                 tok_valid,
  output logic [3:0]           tok_mem,
  output logic [7:0]           tok_addr,
  output logic [127:0]         tok_data,
  input  logic [NUM_PIPES-1:0] tok_room,

  output logic                 encap_start,
  output logic                 encap_cancel,
  input  logic                 encap_done
);

  localparam logic [31:0] ID_VALUE    = 32'h5252_0100;
  localparam logic [31:0] PARAM_VALUE = {8'd0, 4'd4, 4'd8, 8'd128, 4'd0, 4'(NUM_PIPES)};

  // ------------------------------------------------------ access states
  typedef enum logic {
    IDLE,
    BUSY
  } state_t;

  state_t state;
  logic   encap_kind;

  // After every core reset the core refuses each request and performs
  // nothing until the APB side has taken a notice given after the reset,
  // because the access may have begun before the reset or during it, when
  // the registers held other values. The APB side samples the bus only at
  // pclk edges, so a synchronizer delay after the reset alone would miss an
  // access phase that began in the pclk cycle holding a short reset.
  //
  // The notice is a toggle that the APB side copies into its taken flag. It
  // toggles only while it equals the flag as seen here, so every take of the
  // new value was made after the toggle. The toggle after a reset is made
  // out of reset, and only its take ends the refusal.
  logic pending;
  logic fresh;
  logic match;
  logic live;

  assign match = taken_seen == notice;

  always_ff @(posedge clk) begin
    if (restart_request)
      notice <= 1'b0;
    else if (~reset_early & pending & ~fresh & match)
      notice <= ~notice;
  end

  always_ff @(posedge clk) begin
    if (reset_early | restart_request)
      fresh <= 1'b0;
    else if (pending & match)
      fresh <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_early)
      pending <= 1'b1;
    else if (~restart_request & fresh & match & ~request & ~answered)
      pending <= 1'b0;
  end

  // An APB reset clears the taken flag. The notice is held at zero while the
  // restart is seen, and the echo tells the APB side when the flag may be
  // cleared and when the notice can be taken again.
  always_ff @(posedge clk) begin
    restart_echo <= restart_request;
  end

  assign live = request & ~reset_early;

  // ------------------------------------------------------------- decode
  logic [13:0] word;
  logic        is_id;
  logic        is_param;
  logic [3:0]  is_wdata;
  logic        is_wcmd;
  logic [3:0]  is_count;
  logic        known;
  logic        writable;

  assign word        = access_address[15:2];
  assign is_id       = word == 14'h000;
  assign is_param    = word == 14'h001;
  assign is_wdata[0] = word == 14'h004;
  assign is_wdata[1] = word == 14'h005;
  assign is_wdata[2] = word == 14'h006;
  assign is_wdata[3] = word == 14'h007;
  assign is_wcmd     = word == 14'h008;
  assign is_count[0] = word == 14'h00C;
  assign is_count[1] = word == 14'h00D;
  assign is_count[2] = word == 14'h00E;
  assign is_count[3] = word == 14'h00F;
  assign known       = is_id | is_param | (|is_wdata) | is_wcmd | (|is_count);
  assign writable    = (|is_wdata) | is_wcmd;

  // ------------------------------------------------------------ registers
  logic [3:0][31:0] wdata;
  logic [11:0]      wcmd;
  logic [3:0][31:0] count;
  logic [31:0]      strobe_mask;
  logic [11:0]      wcmd_merged;
  logic [3:0]       mem_merged;

  always_comb begin
    for (int b = 0; b < 4; b++)
      strobe_mask[8*b +: 8] = {8{access_strobe[b]}};
  end

  assign wcmd_merged = (wcmd & ~strobe_mask[11:0]) | (access_write_data[11:0] & strobe_mask[11:0]);
  assign mem_merged  = wcmd_merged[11:8];

  // ------------------------------------------------------------- access
  logic idle_access;
  logic refuse;
  logic new_access;
  logic do_read;
  logic do_write;
  logic write_wcmd;
  logic issue_token;
  logic issue_encap;
  logic bad_access;
  logic busy_done;

  assign idle_access = (state == IDLE) & live & ~answered;
  assign refuse      = idle_access & pending;
  assign new_access  = idle_access & ~pending;
  assign do_read     = new_access & ~access_write & known;
  assign do_write    = new_access & access_write & writable & ~(is_wcmd & mem_merged > MEM_ENCAP);
  assign write_wcmd  = do_write & is_wcmd;
  assign issue_token = write_wcmd & (mem_merged != MEM_ENCAP);
  assign issue_encap = write_wcmd & (mem_merged == MEM_ENCAP);
  assign bad_access  = new_access & ~do_read & ~do_write;
  assign busy_done   = (state == BUSY) & live & (encap_kind ? encap_done : tok_valid);

  assign respond        = refuse | do_read | bad_access | (do_write & ~write_wcmd) | busy_done;
  assign response_error = refuse | bad_access;

  always_comb begin
    response_data = 32'd0;
    if (do_read) begin
      if (is_id)
        response_data = ID_VALUE;
      if (is_param)
        response_data = PARAM_VALUE;
      for (int i = 0; i < 4; i++) begin
        if (is_wdata[i])
          response_data = wdata[i];
        if (is_count[i])
          response_data = count[i];
      end
      if (is_wcmd)
        response_data = {20'd0, wcmd};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: state <= write_wcmd ? BUSY : IDLE;
        BUSY: state <= (~live | busy_done) ? IDLE : BUSY;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (issue_encap | issue_token)
      encap_kind <= issue_encap;
  end

  // ---------------------------------------------------- table write data
  always_ff @(posedge clk) begin
    if (rst) begin
      wdata <= '0;
      wcmd  <= '0;
    end else if (do_write) begin
      for (int i = 0; i < 4; i++) begin
        if (is_wdata[i])
          wdata[i] <= (wdata[i] & ~strobe_mask) | (access_write_data & strobe_mask);
      end
      if (is_wcmd)
        wcmd <= wcmd_merged;
    end
  end

  // -------------------------------------------------------- table writes
  // A token waits until every recirculation queue has room for it. A
  // fallen request or a core reset abandons the write, which is then
  // never made.
  assign tok_valid    = (state == BUSY) & ~encap_kind & live & (&tok_room);
  assign tok_mem      = wcmd[11:8];
  assign tok_addr     = wcmd[7:0];
  assign tok_data     = wdata;
  assign encap_start  = issue_encap;
  assign encap_cancel = (state == BUSY) & encap_kind & ~live;

  // ------------------------------------------------------------ counters
  logic                 request_event;
  logic                 result_event;
  logic                 exception_event;
  logic [NUM_PIPES-1:0] recirc_event;
  logic [1:0]           recirc_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_event   <= 1'b0;
      result_event    <= 1'b0;
      exception_event <= 1'b0;
      recirc_event    <= '0;
    end else begin
      request_event   <= count_request;
      result_event    <= count_result;
      exception_event <= count_exception;
      recirc_event    <= count_recirc;
    end
  end

  always_comb begin
    recirc_sum = 2'd0;
    for (int p = 0; p < NUM_PIPES; p++)
      recirc_sum = recirc_sum + {1'b0, recirc_event[p]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count[0] <= count[0] + {31'd0, request_event};
      count[1] <= count[1] + {31'd0, result_event};
      count[2] <= count[2] + {31'd0, exception_event};
      count[3] <= count[3] + {30'd0, recirc_sum};
    end
  end

endmodule
