// ============================================================================
// gelada_rru_tb.sv  Gelada-RRU self-checking top-level testbench
// ============================================================================
module gelada_rru_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rru_pkg::*;
  import gelada_rru_tb_pkg::*;

  // ---------------------------------------------------------------- sizes
  localparam int PLAN_N      = 32768;
  localparam int TABLE_MAX   = 4096;
  localparam int REQUEST_MAX = 16384;
  localparam int EVENT_MAX   = 1024;
  localparam int GROUP_N     = 1024;

  localparam int SOURCE_FULL   = 0;
  localparam int SOURCE_RANDOM = 1;
  localparam int SOURCE_SINGLE = 2;

  // ---------------------------------------------------------------- ports
  logic         clk;
  logic         rst_n;
  logic         s_req_tvalid;
  logic         s_req_tready;
  logic [191:0] s_req_tdata;
  logic         m_res_tvalid;
  logic         m_res_tready;
  logic [255:0] m_res_tdata;
  logic         m_exc_tvalid;
  logic         m_exc_tready;
  logic [63:0]  m_exc_tdata;
  logic         pclk;
  logic         presetn;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [15:0]  paddr;
  logic [31:0]  pwdata;
  logic [3:0]   pstrb;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  gelada_rru dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_req_tvalid (s_req_tvalid),
    .s_req_tready (s_req_tready),
    .s_req_tdata  (s_req_tdata),
    .m_res_tvalid (m_res_tvalid),
    .m_res_tready (m_res_tready),
    .m_res_tdata  (m_res_tdata),
    .m_exc_tvalid (m_exc_tvalid),
    .m_exc_tready (m_exc_tready),
    .m_exc_tdata  (m_exc_tdata),
    .pclk         (pclk),
    .presetn      (presetn),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .pstrb        (pstrb),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  gelada_rru_tb_apb u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .paddr   (paddr),
    .pwdata  (pwdata),
    .pstrb   (pstrb),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  // ------------------------------------------------------------ run state
  string       test_name       = "";
  string       case_name       = "";
  real         period_ns       = 0.74;
  real         clk_half        = 0.37;
  real         pclk_half       = 5.0;
  int          seed            = 1;
  int          errors          = 0;
  int          checks          = 0;
  int          cycle           = 0;
  int          watchdog_cycles = 200_000;
  bit          checking        = 1'b0;
  bit          apb_checking    = 1'b0;
  bit          finishing       = 1'b0;
  int unsigned main_state      = 32'h1234_5678;
  int unsigned core_state      = 32'h8765_4321;

  // --------------------------------------------------------------- plan
  // Every request the source offers is an item of the plan, with the word
  // expected for it. An item may also accept an alternative word, belong to
  // a group whose words must all be identical, or take part in a switch from
  // an old to a new encapsulation entry.
  logic [191:0] plan_req     [PLAN_N];
  logic [256:0] plan_exp     [PLAN_N];
  logic [256:0] plan_alt     [PLAN_N];
  bit           plan_has_alt [PLAN_N];
  int           plan_group   [PLAN_N];
  bit           plan_switch  [PLAN_N];
  int           plan_tag     [PLAN_N];
  int           accept_cycle [PLAN_N];
  int           plan_count   = 0;

  logic [256:0] group_word   [GROUP_N];
  bit           group_seen   [GROUP_N];
  int           group_count  = 0;

  bit           switch_new_seen   = 1'b0;
  int           switch_done_cycle = 32'h3fff_ffff;

  // --------------------------------------------------------- case files
  logic [139:0] case_tables    [0:TABLE_MAX];
  logic [191:0] case_requests  [0:REQUEST_MAX];
  logic [256:0] case_expected  [0:REQUEST_MAX];
  logic [163:0] case_events    [0:EVENT_MAX];
  int           n_tables       = 0;
  int           n_requests     = 0;
  int           n_events       = 0;
  bit           events_neutral = 1'b0;
  bit           used_word      [0:10][0:255];

  // ------------------------------------------------------ source, sinks
  int source_mode       = SOURCE_FULL;
  int source_gap_pct    = 0;
  int source_gap_max    = 0;
  int src_idx           = 0;
  int src_limit         = 0;
  int gap_left          = 0;
  int out_idx           = 0;
  int idle_after_out    = 0;

  int res_ready_pct     = 100;
  int res_long_permille = 0;
  int res_long_min      = 0;
  int res_long_max      = 0;
  int res_stall_left    = 0;
  int exc_ready_pct     = 100;
  int exc_long_permille = 0;
  int exc_long_min      = 0;
  int exc_long_max      = 0;
  int exc_stall_left    = 0;

  // ---------------------------------------------------- monitor counts
  // The first four follow the design's counters and clear with a core reset.
  int           req_count        = 0;
  int           res_count        = 0;
  int           exc_count        = 0;
  int           recirc_sum       = 0;
  int           total_requests   = 0;
  int           total_res        = 0;
  int           total_exc        = 0;
  int           res_stall_cycles = 0;
  int           exc_stall_cycles = 0;

  bit           res_wait         = 1'b0;
  bit           exc_wait         = 1'b0;
  logic [255:0] res_wait_data;
  logic [63:0]  exc_wait_data;
  bit           head_seen        = 1'b0;
  int           head_valid_cycle = 0;

  int           direct_max       = -1;
  int           direct_min       = 1 << 30;
  int           direct_n         = 0;
  int           four_max         = -1;
  int           four_min         = 1 << 30;
  int           four_n           = 0;

  // ------------------------------------------------------------- resets
  logic [2:0]   rst_hist         = 3'b000;
  logic [2:0]   presetn_hist     = 3'b000;
  bit           rebase_armed     = 1'b0;
  int           resume_idx       = 0;
  int           early_accepts    = 0;
  int           core_resets      = 0;
  int           apb_resets       = 0;
  real          core_reset_fall  = 0.0;

  // In test mode both reset pins are blocked at their synchronizers, so the
  // monitors and the source treat them as inactive.
  bit           resets_blocked   = 1'b0;

  // --------------------------------------------------- register shadows
  logic [31:0]  wdata_shadow     [4];
  bit           wdata_held       [4];
  bit           wdata_known      = 1'b0;
  int           table_writes_done = 0;

  // ====================================================================
  // Reporting
  // ====================================================================
  function automatic void fail(input string text);
    errors = errors + 1;
    if (errors <= 40)
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, text);
    if (errors == 40)
      $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void note(input string text);
    $display("NOTE  %0.3f ns cycle %0d: %s", $realtime, cycle, text);
  endfunction

  task automatic finish_run();
    finishing = 1'b1;
    errors = errors + u_apb.protocol_errors;
    $display("SUMMARY test %s case %s: %0d core cycles, %0.1f ns, %0d requests, %0d words (%0d m_res, %0d m_exc), %0d checks, %0d APB accesses, %0d table writes, %0d core resets, %0d APB resets, %0d errors",
             test_name, case_name, cycle, $realtime, total_requests, total_res + total_exc,
             total_res, total_exc, checks, u_apb.accesses, table_writes_done,
             core_resets, apb_resets, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  endtask

  task automatic stop_run(input string text);
    fail(text);
    $display("NOTE  plan %0d, offered up to %0d, out %0d, limit %0d", plan_count, src_idx, out_idx, src_limit);
    finish_run();
  endtask

  // ====================================================================
  // Random numbers (own generators, so that both simulators agree)
  // ====================================================================
  function automatic int unsigned main_rand();
    main_state = main_state ^ (main_state << 13);
    main_state = main_state ^ (main_state >> 17);
    main_state = main_state ^ (main_state << 5);
    return main_state;
  endfunction

  function automatic int unsigned core_rand();
    core_state = core_state ^ (core_state << 13);
    core_state = core_state ^ (core_state >> 17);
    core_state = core_state ^ (core_state << 5);
    return core_state;
  endfunction

  function automatic int core_below(input int limit);
    return (limit <= 0) ? 0 : int'(core_rand() % limit);
  endfunction

  // ====================================================================
  // Clocks and watchdog
  // ====================================================================
  initial begin
    clk = 1'b0;
    if ($value$plusargs("period_ns=%f", period_ns))
      clk_half = period_ns / 2.0;
    forever #(clk_half) clk = ~clk;
  end

  // pclk is offset by an odd number of picoseconds so that its edges never
  // meet a clk edge, which would make the sampling order simulator-dependent
  initial begin
    pclk = 1'b0;
    #(0.137);
    forever #(pclk_half) pclk = ~pclk;
  end

  initial begin
    #(1_000_000.0);
    stop_run("watchdog: simulated time limit reached");
  end

  // ====================================================================
  // Core-clock side: source, sinks and monitor
  // ====================================================================
  function automatic logic sink_draw(input  int ready_pct,
                                     input  int long_permille,
                                     input  int long_min,
                                     input  int long_max,
                                     input  int stall_in,
                                     output int stall_out);
    stall_out = stall_in;
    if (stall_in > 0) begin
      stall_out = stall_in - 1;
      return 1'b0;
    end
    if (long_permille > 0 && core_below(1000) < long_permille) begin
      stall_out = long_min + core_below(long_max - long_min + 1);
      return 1'b0;
    end
    return core_below(100) < ready_pct;
  endfunction

  function automatic void take_word(input logic [256:0] got);
    int           idx;
    bit           ok;
    bit           new_entry;
    int           latency;
    logic [256:0] expected;

    if (out_idx >= src_idx) begin
      fail($sformatf("word with no request outstanding: %s", describe(got)));
      return;
    end
    idx       = out_idx;
    expected  = plan_exp[idx];
    ok        = (got === expected);
    new_entry = 1'b0;
    if (!ok && plan_has_alt[idx] && got === plan_alt[idx]) begin
      ok        = 1'b1;
      new_entry = 1'b1;
    end
    checks = checks + 1;

    if (!ok) begin
      fail($sformatf("word %0d (case request %0d) differs from expected", idx, plan_tag[idx]));
      $display("        got      %s", describe(got));
      $display("        expected %s", describe(expected));
      if (plan_has_alt[idx])
        $display("        or       %s", describe(plan_alt[idx]));
    end

    if (ok && plan_group[idx] != 0) begin
      if (!group_seen[plan_group[idx]]) begin
        group_seen[plan_group[idx]] = 1'b1;
        group_word[plan_group[idx]] = got;
      end else if (group_word[plan_group[idx]] !== got) begin
        fail($sformatf("word %0d differs from an identical request answered earlier", idx));
        $display("        got      %s", describe(got));
        $display("        earlier  %s", describe(group_word[plan_group[idx]]));
      end
    end

    if (ok && plan_switch[idx]) begin
      if (new_entry)
        switch_new_seen = 1'b1;
      else if (switch_new_seen)
        fail($sformatf("word %0d carries the old encapsulation entry after a newer one left", idx));
      else if (accept_cycle[idx] > switch_done_cycle + 1)
        fail($sformatf("word %0d, accepted after the encapsulation write completed, carries the old entry", idx));
    end

    if (got[256] === 1'b1) begin
      res_count = res_count + 1;
      total_res = total_res + 1;
    end else begin
      exc_count = exc_count + 1;
      total_exc = total_exc + 1;
    end
    recirc_sum = recirc_sum + int'(passes_of(ok ? got : expected)) - 1;

    latency = head_valid_cycle - accept_cycle[idx];
    if (expected[256] === STREAM_RES && passes_of(expected) == 3'd1) begin
      direct_n = direct_n + 1;
      if (latency > direct_max) direct_max = latency;
      if (latency < direct_min) direct_min = latency;
    end
    if (passes_of(expected) == 3'd4) begin
      four_n = four_n + 1;
      if (latency > four_max) four_max = latency;
      if (latency < four_min) four_min = latency;
    end

    out_idx = out_idx + 1;
  endfunction

  always @(posedge clk) begin : core_side
    bit quiet;
    bit near_reset;
    bit res_fire;
    bit exc_fire;
    bit accepted;
    int stall;

    cycle    = cycle + 1;
    rst_hist = {rst_hist[1:0], rst_n | resets_blocked};

    // A reset sampled two edges ago has passed the two-stage synchronizer, so
    // the ports must be closed from then on
    quiet      = (rst_hist[2] === 1'b0);
    near_reset = (rst_hist !== 3'b111);

    if (checking && !finishing && cycle > watchdog_cycles)
      stop_run($sformatf("watchdog: %0d core cycles", watchdog_cycles));

    // ports known and closed in reset
    if (checking) begin
      if ($isunknown({s_req_tready, m_res_tvalid, m_exc_tvalid}))
        fail($sformatf("unknown handshake: s_req_tready %b m_res_tvalid %b m_exc_tvalid %b",
                       s_req_tready, m_res_tvalid, m_exc_tvalid));
      if (quiet && s_req_tready !== 1'b0)
        fail("s_req_tready high while the core is in reset");
      if (quiet && m_res_tvalid !== 1'b0)
        fail("m_res_tvalid high while the core is in reset");
      if (quiet && m_exc_tvalid !== 1'b0)
        fail("m_exc_tvalid high while the core is in reset");
    end

    res_fire = (m_res_tvalid === 1'b1 && m_res_tready === 1'b1);
    exc_fire = (m_exc_tvalid === 1'b1 && m_exc_tready === 1'b1);

    // streams hold while stalled
    if (checking && !near_reset) begin
      if (res_wait && m_res_tvalid !== 1'b1)
        fail("m_res_tvalid fell before its word was taken");
      else if (res_wait && m_res_tdata !== res_wait_data)
        fail($sformatf("m_res_tdata changed while stalled: %h -> %h", res_wait_data, m_res_tdata));
      if (exc_wait && m_exc_tvalid !== 1'b1)
        fail("m_exc_tvalid fell before its word was taken");
      else if (exc_wait && m_exc_tdata !== exc_wait_data)
        fail($sformatf("m_exc_tdata changed while stalled: %h -> %h", exc_wait_data, m_exc_tdata));
    end
    if (m_res_tvalid === 1'b1 && m_res_tready !== 1'b1)
      res_stall_cycles = res_stall_cycles + 1;
    if (m_exc_tvalid === 1'b1 && m_exc_tready !== 1'b1)
      exc_stall_cycles = exc_stall_cycles + 1;

    // words in request order across both streams
    if (checking) begin
      if (!head_seen && (m_res_tvalid === 1'b1 || m_exc_tvalid === 1'b1)) begin
        head_seen        = 1'b1;
        head_valid_cycle = cycle;
      end
      if (res_fire && exc_fire && out_idx < src_idx && plan_exp[out_idx][256] === STREAM_EXC) begin
        take_word({STREAM_EXC, 192'd0, m_exc_tdata});
        take_word({STREAM_RES, m_res_tdata});
      end else begin
        if (res_fire)
          take_word({STREAM_RES, m_res_tdata});
        if (exc_fire)
          take_word({STREAM_EXC, 192'd0, m_exc_tdata});
      end
      if (res_fire || exc_fire) begin
        head_seen      = 1'b0;
        idle_after_out = 0;
      end else begin
        idle_after_out = idle_after_out + 1;
      end
    end
    res_wait      = (m_res_tvalid === 1'b1 && m_res_tready !== 1'b1);
    res_wait_data = m_res_tdata;
    exc_wait      = (m_exc_tvalid === 1'b1 && m_exc_tready !== 1'b1);
    exc_wait_data = m_exc_tdata;

    // request source
    accepted = (s_req_tvalid === 1'b1 && s_req_tready === 1'b1);
    if (accepted) begin
      accept_cycle[src_idx] = cycle;
      src_idx        = src_idx + 1;
      req_count      = req_count + 1;
      total_requests = total_requests + 1;
      if (rst_n !== 1'b1 && !resets_blocked)
        early_accepts = early_accepts + 1;
      gap_left = 0;
      if (source_mode == SOURCE_RANDOM && core_below(100) < source_gap_pct)
        gap_left = 1 + core_below(source_gap_max);
    end

    // Requests taken before the reset reached the ports are lost with it, so
    // the plan resumes after them once the reset is seen at the ports
    if (quiet && checking) begin
      if (!rebase_armed)
        fail("core reset seen without the testbench having driven one");
      src_idx    = resume_idx;
      out_idx    = resume_idx;
      req_count  = 0;
      res_count  = 0;
      exc_count  = 0;
      recirc_sum = 0;
      head_seen  = 1'b0;
    end

    if (rst_n !== 1'b1 && !resets_blocked) begin
      s_req_tvalid <= 1'b0;
    end else if (s_req_tvalid === 1'b1 && !accepted) begin
      s_req_tvalid <= 1'b1;
    end else if (gap_left > 0) begin
      gap_left = gap_left - 1;
      s_req_tvalid <= 1'b0;
    end else if (src_idx < src_limit && src_idx < plan_count &&
                 (source_mode != SOURCE_SINGLE || (out_idx == src_idx && !head_seen && idle_after_out >= 3))) begin
      s_req_tvalid <= 1'b1;
      s_req_tdata  <= plan_req[src_idx];
    end else begin
      s_req_tvalid <= 1'b0;
    end

    // sinks
    m_res_tready <= sink_draw(res_ready_pct, res_long_permille, res_long_min, res_long_max,
                              res_stall_left, stall);
    res_stall_left = stall;
    m_exc_tready <= sink_draw(exc_ready_pct, exc_long_permille, exc_long_min, exc_long_max,
                              exc_stall_left, stall);
    exc_stall_left = stall;
  end

  // ====================================================================
  // APB side monitor
  // ====================================================================
  always @(posedge pclk) begin : apb_side
    presetn_hist = {presetn_hist[1:0], presetn | resets_blocked};
    if (apb_checking) begin
      if ($isunknown(pready))
        fail("pready unknown");
      if (presetn_hist[2] === 1'b0 && pready !== 1'b0)
        fail("pready high while the APB side is in reset");
    end
  end

  // ====================================================================
  // Plan helpers
  // ====================================================================
  task automatic plan_add(input logic [191:0] request, input logic [256:0] expected, input int tag);
    if (plan_count >= PLAN_N)
      stop_run("plan full");
    plan_req[plan_count]     = request;
    plan_exp[plan_count]     = expected;
    plan_alt[plan_count]     = expected;
    plan_has_alt[plan_count] = 1'b0;
    plan_group[plan_count]   = 0;
    plan_switch[plan_count]  = 1'b0;
    plan_tag[plan_count]     = tag;
    accept_cycle[plan_count] = 0;
    plan_count = plan_count + 1;
  endtask

  task automatic plan_add_either(input logic [191:0] request,
                                 input logic [256:0] expected,
                                 input logic [256:0] alternative,
                                 input int           group,
                                 input bit           switch_item);
    plan_add(request, expected, -1);
    plan_alt[plan_count - 1]     = alternative;
    plan_has_alt[plan_count - 1] = (alternative !== expected);
    plan_group[plan_count - 1]   = group;
    plan_switch[plan_count - 1]  = switch_item;
  endtask

  function automatic int new_group();
    group_count = group_count + 1;
    if (group_count >= GROUP_N) begin
      fail("too many request groups");
      group_count = GROUP_N - 1;
    end
    group_seen[group_count] = 1'b0;
    return group_count;
  endfunction

  // case requests first to first + count - 1
  task automatic plan_add_case(input int first, input int count);
    for (int i = first; i < first + count; i++)
      plan_add(case_requests[i + 1], case_expected[i + 1], i);
  endtask

  task automatic set_source(input int mode, input int gap_pct, input int gap_max);
    source_mode    = mode;
    source_gap_pct = gap_pct;
    source_gap_max = gap_max;
  endtask

  task automatic set_sink(input bit result_stream, input int ready_pct, input int long_permille,
                          input int long_min, input int long_max);
    if (result_stream) begin
      res_ready_pct     = ready_pct;
      res_long_permille = long_permille;
      res_long_min      = long_min;
      res_long_max      = long_max;
      res_stall_left    = 0;
    end else begin
      exc_ready_pct     = ready_pct;
      exc_long_permille = long_permille;
      exc_long_min      = long_min;
      exc_long_max      = long_max;
      exc_stall_left    = 0;
    end
  endtask

  function automatic int cycles_for(input real ns);
    return int'(ns / (2.0 * clk_half)) + 1;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // let the source offer the plan up to limit and wait for every word
  task automatic run_to(input int limit, input int max_cycles, input string what);
    int start;
    start     = cycle;
    src_limit = limit;
    while (out_idx < limit) begin
      @(posedge clk);
      if (cycle - start > max_cycles)
        stop_run($sformatf("%s: %0d of %0d words after %0d cycles", what, out_idx, limit, max_cycles));
    end
  endtask

  task automatic wait_accepted(input int count, input int max_cycles, input string what);
    int start;
    start = cycle;
    while (src_idx < count) begin
      @(posedge clk);
      if (cycle - start > max_cycles)
        stop_run($sformatf("%s: %0d of %0d requests accepted after %0d cycles", what, src_idx, count, max_cycles));
    end
  endtask

  // ====================================================================
  // APB helpers
  // ====================================================================
  task automatic apb_access(input  logic        write,
                            input  logic [15:0] addr,
                            input  logic [31:0] data,
                            input  logic [3:0]  strb,
                            output logic [31:0] rdata,
                            output logic        err,
                            output logic        done,
                            input  bit          setup = 1'b1,
                            input  bit          hold  = 1'b0);
    u_apb.transfer(write, addr, data, strb, rdata, err, done, setup, hold);
  endtask

  task automatic reg_write_strb(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] rdata;
    logic        err;
    logic        done;
    apb_access(1'b1, addr, data, strb, rdata, err, done);
    checks = checks + 1;
    if (!done)
      fail($sformatf("write of %h to %h did not end", data, addr));
    else if (err !== 1'b0)
      fail($sformatf("write of %h to %h ended with pslverr", data, addr));
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    reg_write_strb(addr, data, 4'hF);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    logic err;
    logic done;
    apb_access(1'b0, addr, 32'd0, 4'h0, data, err, done);
    checks = checks + 1;
    if (!done)
      fail($sformatf("read of %h did not end", addr));
    else if (err !== 1'b0)
      fail($sformatf("read of %h ended with pslverr", addr));
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: read %h from %h, expected %h", what, data, addr, expected));
  endtask

  task automatic reg_expect_error(input logic write, input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic        err;
    logic        done;
    apb_access(write, addr, data, 4'hF, rdata, err, done);
    checks = checks + 1;
    if (!done)
      fail($sformatf("access (write %b) to %h did not end", write, addr));
    else if (err !== 1'b1)
      fail($sformatf("access (write %b) to %h ended without pslverr", write, addr));
  endtask

  task automatic write_wdata(input logic [3:0] mem, input logic [127:0] data);
    int words;
    words = (mem == MEM_ROOT || mem == MEM_TARGET) ? 2 : 4;
    if (!wdata_known) begin
      for (int w = 0; w < 4; w++)
        wdata_held[w] = 1'b0;
      wdata_known = 1'b1;
    end
    for (int w = 0; w < words; w++) begin
      if (!wdata_held[w] || wdata_shadow[w] !== data[32 * w +: 32]) begin
        reg_write(REG_WDATA0 + 16'(4 * w), data[32 * w +: 32]);
        wdata_shadow[w] = data[32 * w +: 32];
        wdata_held[w]   = 1'b1;
      end
    end
  endtask

  task automatic table_write(input logic [3:0] mem, input logic [7:0] addr, input logic [127:0] data);
    write_wdata(mem, data);
    reg_write(REG_WCMD, {20'd0, mem, addr});
    table_writes_done = table_writes_done + 1;
  endtask

  function automatic int count_of(input logic [15:0] addr);
    case (addr)
      REG_CNT_REQ: return req_count;
      REG_CNT_RES: return res_count;
      REG_CNT_EXC: return exc_count;
      default:     return recirc_sum;
    endcase
  endfunction

  // with no traffic in flight every counter equals the testbench count
  task automatic check_counters(input string where);
    reg_expect(REG_CNT_REQ,    32'(req_count),  {where, ": CNT_REQ"});
    reg_expect(REG_CNT_RES,    32'(res_count),  {where, ": CNT_RES"});
    reg_expect(REG_CNT_EXC,    32'(exc_count),  {where, ": CNT_EXC"});
    reg_expect(REG_CNT_RECIRC, 32'(recirc_sum), {where, ": CNT_RECIRC"});
  endtask

  // under traffic a counter lies between the counts at the start and the end of the access
  task automatic check_counter_live(input logic [15:0] addr);
    int          count_start;
    int          count_end;
    logic [31:0] data;
    count_start = count_of(addr);
    reg_read(addr, data);
    count_end  = count_of(addr);
    checks = checks + 1;
    if (int'(data) < count_start - 1 || int'(data) > count_end + 1)
      fail($sformatf("counter %h read %0d under traffic, outside %0d .. %0d", addr, data, count_start, count_end));
  endtask

  // +pclk_ns holds pclk at one period for the whole run, as the power
  // workload needs; without it tables load with a faster pclk
  task automatic set_pclk(input real period);
    real held;
    if ($value$plusargs("pclk_ns=%f", held))
      pclk_half = held / 2.0;
    else
      pclk_half = period / 2.0;
    u_apb.idle(2);
  endtask

  // ====================================================================
  // Resets
  // ====================================================================
  // Core reset for the given number of clk cycles. rst_n moves on falling
  // clk edges, so the testbench and the design sample the same value.
  // The plan resumes at item resume, and the source may then offer items up
  // to limit.
  task automatic pulse_core_reset(input int low_cycles, input int resume, input int limit);
    resume_idx   = resume;
    rebase_armed = 1'b1;
    wdata_known  = 1'b0;
    core_resets  = core_resets + 1;
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_fall = $realtime;
    src_limit = limit;
    repeat (low_cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // After a core reset the ports open again and the plan runs from
  // resume_idx. The APB side sees the core out of reset through its own
  // synchronizer, a few pclk cycles later.
  task automatic wait_core_reset_done();
    int start;
    start = cycle;
    while (rst_hist !== 3'b111)
      @(posedge clk);
    @(posedge clk);
    while (s_req_tready !== 1'b1 && cycle - start < 200)
      @(posedge clk);
    rebase_armed = 1'b0;
    u_apb.idle(4);
  endtask

  task automatic pulse_apb_reset(input int low_cycles);
    apb_resets = apb_resets + 1;
    @(negedge pclk);
    presetn = 1'b0;
    repeat (low_cycles) @(negedge pclk);
    presetn = 1'b1;
  endtask

  // ====================================================================
  // Case files
  // ====================================================================
  function automatic bit sentinel_check(input string file, input int count, input int limit,
                                        input bit entry_missing, input bit next_present);
    if (entry_missing) begin
      fail($sformatf("%s: fewer entries than its count %0d", file, count));
      return 1'b0;
    end
    if (count < limit && next_present) begin
      fail($sformatf("%s: more entries than its count %0d", file, count));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string dir;
    string kind_text;
    bit    missing;
    int    events_file;
    dir       = {"tests/cases/", name, "/"};
    case_name = name;

    for (int i = 0; i <= TABLE_MAX; i++)   case_tables[i]   = '1;
    for (int i = 0; i <= REQUEST_MAX; i++) case_requests[i] = '1;
    for (int i = 0; i <= REQUEST_MAX; i++) case_expected[i] = '1;
    for (int i = 0; i <= EVENT_MAX; i++)   case_events[i]   = '1;

    $readmemh({dir, "tables.hex"}, case_tables);
    $readmemh({dir, "requests.hex"}, case_requests);
    $readmemh({dir, "expected.hex"}, case_expected);

    if (case_tables[0] === '1 || $isunknown(case_tables[0]) || case_tables[0] > TABLE_MAX)
      stop_run({dir, "tables.hex missing or unreadable"});
    if (case_requests[0] === '1 || $isunknown(case_requests[0]) || case_requests[0] > REQUEST_MAX)
      stop_run({dir, "requests.hex missing or unreadable"});
    if (case_expected[0] !== case_requests[0])
      stop_run({dir, "expected.hex missing, unreadable or of another length than requests.hex"});
    n_tables   = int'(case_tables[0]);
    n_requests = int'(case_requests[0]);
    if (n_requests == 0)
      stop_run({dir, "requests.hex holds no request"});

    missing = 1'b0;
    for (int i = 1; i <= n_tables; i++)
      if (case_tables[i] === '1 || $isunknown(case_tables[i])) missing = 1'b1;
    void'(sentinel_check({dir, "tables.hex"}, n_tables, TABLE_MAX, missing,
                         n_tables < TABLE_MAX && case_tables[n_tables + 1] !== '1));
    missing = 1'b0;
    for (int i = 1; i <= n_requests; i++)
      if (case_requests[i] === '1 || $isunknown(case_requests[i])) missing = 1'b1;
    void'(sentinel_check({dir, "requests.hex"}, n_requests, REQUEST_MAX, missing,
                         n_requests < REQUEST_MAX && case_requests[n_requests + 1] !== '1));
    missing = 1'b0;
    for (int i = 1; i <= n_requests; i++)
      if (case_expected[i] === '1 || $isunknown(case_expected[i])) missing = 1'b1;
    void'(sentinel_check({dir, "expected.hex"}, n_requests, REQUEST_MAX, missing,
                         n_requests < REQUEST_MAX && case_expected[n_requests + 1] !== '1));

    // events.hex is optional
    events_file = $fopen({dir, "events.hex"}, "r");
    if (events_file != 0) begin
      $fclose(events_file);
      $readmemh({dir, "events.hex"}, case_events);
    end
    n_events = 0;
    if (case_events[0] !== '1) begin
      if ($isunknown(case_events[0]) || case_events[0] > EVENT_MAX)
        stop_run({dir, "events.hex unreadable"});
      n_events = int'(case_events[0]);
      missing  = 1'b0;
      for (int i = 1; i <= n_events; i++) begin
        if (case_events[i] === '1 || $isunknown(case_events[i]))
          missing = 1'b1;
        else if (case_events[i][163:156] != 8'd1)
          fail($sformatf("%sevents.hex entry %0d: unknown kind %0d", dir, i, case_events[i][163:156]));
        else if (int'(case_events[i][155:140]) >= n_requests)
          fail($sformatf("%sevents.hex entry %0d: after request %0d of %0d", dir, i,
                         case_events[i][155:140], n_requests));
        else if (i > 1 && case_events[i][155:140] < case_events[i - 1][155:140])
          fail($sformatf("%sevents.hex entry %0d: not in request order", dir, i));
      end
      void'(sentinel_check({dir, "events.hex"}, n_events, EVENT_MAX, missing,
                           n_events < EVENT_MAX && case_events[n_events + 1] !== '1));
    end

    for (int i = 1; i <= n_tables; i++)
      if (case_tables[i][139:136] > MEM_ENCAP)
        fail($sformatf("%stables.hex entry %0d: memory %0d", dir, i, case_tables[i][139:136]));

    // Events that rewrite a word with the data it already holds change no
    // answer, so they can be issued at any time, even into a reset.
    events_neutral = (n_events > 0);
    kind_text      = "";
    for (int i = 1; i <= n_events; i++) begin
      bit same;
      same = 1'b0;
      for (int t = 1; t <= n_tables; t++)
        if (case_tables[t][139:128] == case_events[i][139:128])
          same = (case_tables[t][127:0] == case_events[i][127:0]);
      if (!same)
        events_neutral = 1'b0;
    end
    if (events_neutral)
      kind_text = ", each rewriting a held word";

    if (errors != 0)
      stop_run({dir, ": case files unusable"});
    note($sformatf("case %s: %0d table writes, %0d requests, %0d events%s", name, n_tables, n_requests,
                   n_events, kind_text));
    mark_case_words();
  endtask

  task automatic load_tables();
    for (int i = 1; i <= n_tables; i++)
      table_write(case_tables[i][139:136], case_tables[i][135:128], case_tables[i][127:0]);
  endtask

  // ---------------------------------------------- words the case can reach
  function automatic void mark_word(input int mem, input int addr);
    used_word[mem][addr & 255] = 1'b1;
  endfunction

  function automatic void mark_range(input int mem, input logic [7:0] base, input int count);
    for (int i = 0; i < count; i++)
      mark_word(mem, int'(base) + i);
  endfunction

  function automatic void mark_written(input logic [3:0] mem, input logic [7:0] addr, input logic [127:0] data);
    root_half_t half;
    node_t      node;
    target_t    entry;
    mark_word(int'(mem), int'(addr));
    if (mem == MEM_ROOT) begin
      for (int h = 0; h < 2; h++) begin
        half = (h == 0) ? data[24:0] : data[56:32];
        if (half.valid)         mark_word(1, int'(half.node_ptr));
        if (half.default_valid) mark_word(int'(MEM_TARGET), int'(half.default_target));
      end
    end else if (mem < MEM_TARGET) begin
      node = data;
      mark_range(int'(MEM_TARGET), node.result_base, $countones(node.prefix_bitmap));
      if (mem == 4'd8)
        mark_range(int'(MEM_TARGET), node.child_base, $countones(node.child_bitmap));
      else
        mark_range(int'(mem) + 1, node.child_base, $countones(node.child_bitmap));
    end else if (mem == MEM_TARGET) begin
      entry = data[63:0];
      mark_word(int'(MEM_ENCAP), int'(entry.encap_index));
      mark_word(int'(MEM_ROOT), int'(entry.next_table));
    end
  endfunction

  function automatic void mark_case_words();
    for (int m = 0; m <= 10; m++)
      for (int a = 0; a < 256; a++)
        used_word[m][a] = 1'b0;
    for (int i = 1; i <= n_tables; i++)
      mark_written(case_tables[i][139:136], case_tables[i][135:128], case_tables[i][127:0]);
    for (int i = 1; i <= n_events; i++)
      mark_written(case_events[i][139:136], case_events[i][135:128], case_events[i][127:0]);
    for (int i = 1; i <= n_requests; i++)
      mark_word(int'(MEM_ROOT), int'(case_requests[i][REQ_TABLE_LSB +: 8]));
  endfunction

  // a word no case request can reach, for the testbench's own tables
  function automatic logic [7:0] free_word(input int mem);
    for (int a = 255; a >= 0; a--) begin
      if (!used_word[mem][a]) begin
        used_word[mem][a] = 1'b1;
        return 8'(a);
      end
    end
    fail($sformatf("memory %0d has no word the case leaves free", mem));
    return 8'd0;
  endfunction

  // ---------------------------------------------- case traffic with events
  // Each event is applied after its request has left, with the source held,
  // so the expected stream does not depend on timing.
  task automatic run_case_plan(input int base, input int count, input int max_cycles);
    int e;
    int after_request;
    e = 1;
    while (e <= n_events) begin
      after_request = int'(case_events[e][155:140]);
      if (after_request < count && events_neutral) begin
        src_limit = base + count;
        wait_accepted(base + after_request + 1, max_cycles, "case traffic before a table write");
        while (e <= n_events && int'(case_events[e][155:140]) == after_request) begin
          table_write(case_events[e][139:136], case_events[e][135:128], case_events[e][127:0]);
          e = e + 1;
        end
      end else if (after_request < count) begin
        run_to(base + after_request + 1, max_cycles, "case traffic before a table write");
        while (e <= n_events && int'(case_events[e][155:140]) == after_request) begin
          table_write(case_events[e][139:136], case_events[e][135:128], case_events[e][127:0]);
          e = e + 1;
        end
      end else begin
        e = e + 1;
      end
    end
    run_to(base + count, max_cycles, "case traffic");
  endtask

  // a case without events can be replayed, which lengthens a run
  task automatic plan_add_case_repeated(input int minimum);
    int added;
    added = 0;
    if (n_events != 0 && !events_neutral) begin
      plan_add_case(0, n_requests);
    end else begin
      while (added < minimum) begin
        plan_add_case(0, n_requests);
        added = added + n_requests;
      end
    end
  endtask

  // ====================================================================
  // Register map
  // ====================================================================
  task automatic check_reset_values(input string where);
    reg_expect(REG_WDATA0,       32'd0, {where, ": WDATA0 reset value"});
    reg_expect(REG_WDATA0 + 4,   32'd0, {where, ": WDATA1 reset value"});
    reg_expect(REG_WDATA0 + 8,   32'd0, {where, ": WDATA2 reset value"});
    reg_expect(REG_WDATA0 + 12,  32'd0, {where, ": WDATA3 reset value"});
    reg_expect(REG_WCMD,         32'd0, {where, ": WCMD reset value"});
  endtask

  task automatic check_register_map();
    logic [31:0] data;
    logic [31:0] counts [4];
    logic [15:0] bad_addr [12];

    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_ID + 16'd3, ID_VALUE, "ID with paddr[1:0] set");
    reg_read(REG_PARAM, data);
    if ((data & ~32'hF) !== PARAM_FIXED || !(data[3:0] inside {4'd1, 4'd2}))
      fail($sformatf("PARAM reads %h, expected %h with NUM_PIPES 1 or 2", data, PARAM_FIXED | 32'd2));
    else
      note($sformatf("PARAM %h (NUM_PIPES %0d)", data, data[3:0]));

    // write data registers and byte strobes
    for (int w = 0; w < 4; w++) begin
      reg_write(REG_WDATA0 + 16'(4 * w), 32'hA5C3_0F96 ^ (32'h1111_1111 * w));
      reg_expect(REG_WDATA0 + 16'(4 * w), 32'hA5C3_0F96 ^ (32'h1111_1111 * w), "WDATA write");
      reg_write_strb(REG_WDATA0 + 16'(4 * w), 32'h5A5A_5A5A, 4'b0101);
      reg_expect(REG_WDATA0 + 16'(4 * w),
                 {8'hA5 ^ 8'(8'h11 * w), 8'h5A, 8'h0F ^ 8'(8'h11 * w), 8'h5A}, "WDATA byte strobes");
      reg_write_strb(REG_WDATA0 + 16'(4 * w), 32'h0000_0000, 4'b1010);
      reg_expect(REG_WDATA0 + 16'(4 * w), 32'h005A_005A, "WDATA byte strobes");
    end
    wdata_known = 1'b0;

    // read-only registers
    for (int r = 0; r < 4; r++)
      reg_read(REG_CNT_REQ + 16'(4 * r), counts[r]);
    reg_expect_error(1'b1, REG_ID, 32'hFFFF_FFFF);
    reg_expect_error(1'b1, REG_PARAM, 32'hFFFF_FFFF);
    for (int r = 0; r < 4; r++)
      reg_expect_error(1'b1, REG_CNT_REQ + 16'(4 * r), 32'h1234_5678);
    reg_expect(REG_ID, ID_VALUE, "ID after a write to it");
    reg_expect(REG_PARAM, data, "PARAM after a write to it");
    for (int r = 0; r < 4; r++)
      reg_expect(REG_CNT_REQ + 16'(4 * r), counts[r], "counter after a write to it");

    // addresses outside the map, aliases of WDATA0 among them
    bad_addr = '{16'h0008, 16'h000C, 16'h0024, 16'h0028, 16'h002C, 16'h0040,
                 16'h0044, 16'h0110, 16'h1010, 16'h8010, 16'h0400, 16'hFFFC};
    foreach (bad_addr[i]) begin
      reg_expect_error(1'b0, bad_addr[i], 32'd0);
      reg_expect_error(1'b1, bad_addr[i], 32'hDEAD_0000 | 32'(i));
    end
    for (int w = 0; w < 4; w++)
      reg_expect(REG_WDATA0 + 16'(4 * w), 32'h005A_005A, "WDATA after writes outside the map");

    // memories 11 to 15 do not exist
    for (int m = 11; m < 16; m++)
      reg_expect_error(1'b1, REG_WCMD, {20'd0, 4'(m), 8'h00});
  endtask

  // access phase without a setup phase, with the outcome of a normal access
  task automatic direct_expect(input logic        write,
                               input logic [15:0] addr,
                               input logic [31:0] data,
                               input logic [3:0]  strb,
                               input logic        error,
                               input logic [31:0] expected,
                               input string       what,
                               input bit          hold = 1'b0);
    logic [31:0] rdata;
    logic        err;
    logic        done;
    apb_access(write, addr, data, strb, rdata, err, done, 1'b0, hold);
    checks = checks + 1;
    if (!done)
      fail($sformatf("%s: access without setup (write %b) to %h did not end", what, write, addr));
    else if (err !== error)
      fail($sformatf("%s: access without setup (write %b) to %h ended with pslverr %b, expected %b",
                     what, write, addr, err, error));
    else if (!write && !error && rdata !== expected)
      fail($sformatf("%s: read %h from %h without setup, expected %h", what, rdata, addr, expected));
  endtask

  // Each access from idle follows one of the other direction, so that pwrite
  // changes in the cycle in which psel and penable rise.
  task automatic check_access_without_setup();
    reg_expect(REG_ID, ID_VALUE, "ID before accesses without setup");
    u_apb.idle(2);
    direct_expect(1'b1, REG_WDATA0 + 16'd4, 32'h3C96_A50F, 4'hF, 1'b0, 32'd0, "write from idle");
    reg_expect(REG_WDATA0 + 16'd4, 32'h3C96_A50F, "WDATA1 after a write without setup");
    u_apb.idle(2);
    direct_expect(1'b1, REG_WDATA0 + 16'd8, 32'h7E81_42BD, 4'b0011, 1'b0, 32'd0, "strobed write from idle");
    reg_expect(REG_WDATA0 + 16'd8, 32'h005A_42BD, "WDATA2 after a strobed write without setup");
    u_apb.idle(2);
    direct_expect(1'b1, REG_ID, 32'hFFFF_FFFF, 4'hF, 1'b1, 32'd0, "write to ID from idle");
    reg_write(REG_WDATA0 + 16'd12, 32'hC3E1_5A0F);
    u_apb.idle(2);
    direct_expect(1'b0, REG_WDATA0 + 16'd12, 32'd0, 4'h0, 1'b0, 32'hC3E1_5A0F, "read from idle");
    reg_write(REG_WDATA0, 32'h0F1E_2D3C);
    u_apb.idle(2);

    // psel and penable stay high from one access into the next
    direct_expect(1'b0, 16'h0040, 32'd0, 4'h0, 1'b1, 32'd0, "read outside the map from idle", 1'b1);
    direct_expect(1'b1, REG_WDATA0, 32'h9669_C33C, 4'hF, 1'b0, 32'd0, "write after a read", 1'b1);
    direct_expect(1'b0, REG_WDATA0, 32'd0, 4'h0, 1'b0, 32'h9669_C33C, "read after a write", 1'b1);
    direct_expect(1'b0, REG_ID, 32'd0, 4'h0, 1'b0, ID_VALUE, "read after a read", 1'b1);
    direct_expect(1'b1, REG_WDATA0 + 16'd4, 32'h1234_ABCD, 4'b1100, 1'b0, 32'd0, "strobed write after a read");
    u_apb.idle(2);
    reg_expect(REG_WDATA0 + 16'd4, 32'h1234_A50F, "WDATA1 after a write that followed a read");
    wdata_known = 1'b0;
  endtask

  // ====================================================================
  // Runs
  // ====================================================================
  // ---------------------------------------------------------- workloads
  task automatic run_workload();
    int base;
    int count;
    int first;
    int last;
    int rate_x10;

    set_pclk(2.0);
    load_tables();
    set_pclk(10.0);

    // power is taken over the traffic alone, with pclk at its own period
    $display("FIGURE traffic_start_ns %0d", int'($realtime));

    base = plan_count;
    plan_add_case_repeated(3000);
    count = plan_count - base;
    watchdog_cycles = cycle + 20 * count + 100_000;

    set_source(SOURCE_FULL, 0, 0);
    set_sink(1'b1, 100, 0, 0, 0);
    set_sink(1'b0, 100, 0, 0, 0);
    src_limit = plan_count;

    // live counter reads while the traffic runs
    wait_accepted(base + count / 3, 50 * count, "workload");
    check_counter_live(REG_CNT_REQ);
    check_counter_live(REG_CNT_RES);
    check_counter_live(REG_CNT_EXC);
    run_case_plan(base, count, 50 * count);

    // steady window: skip the first quarter, which fills the reorder buffer
    first = base + count / 4;
    last  = base + count - 1;
    if (last - first < 256)
      fail($sformatf("too few requests (%0d) for a steady window", count));
    rate_x10 = (10_000 * (last - first)) / (accept_cycle[last] - accept_cycle[first]);
    note($sformatf("steady window: requests %0d to %0d accepted in %0d cycles (%0d.%0d per kcycle)",
                   first - base, last - base, accept_cycle[last] - accept_cycle[first],
                   rate_x10 / 10, rate_x10 % 10));
    $display("FIGURE requests_per_kcycle %0d", rate_x10 / 10);
    $display("FIGURE traffic_end_ns %0d", int'($realtime));
    check_counters("after the workload");
  endtask

  // ----------------------------------------------------------- latency
  task automatic run_latency();
    int base;
    check_reset_values("after power-up");
    set_pclk(2.0);
    load_tables();
    set_pclk(10.0);
    check_register_map();
    check_access_without_setup();

    base = plan_count;
    plan_add_case(0, n_requests);
    watchdog_cycles = cycle + 400 * n_requests + 50_000;
    set_source(SOURCE_SINGLE, 0, 0);
    run_case_plan(base, n_requests, 300 * n_requests);

    if (direct_n == 0 || four_n == 0)
      fail($sformatf("the case holds %0d direct hits and %0d four-pass requests; both are needed",
                     direct_n, four_n));
    note($sformatf("direct hits: %0d, %0d to %0d cycles; four passes: %0d, %0d to %0d cycles",
                   direct_n, direct_min, direct_max, four_n, four_min, four_max));
    $display("FIGURE direct_hit_cycles %0d", direct_max);
    $display("FIGURE four_pass_cycles %0d", four_max);
    check_counters("after the latency requests");
  endtask

  // -------------------------------------------------------- exceptions
  task automatic run_exceptions();
    int base;
    int count;
    set_pclk(2.0);
    load_tables();
    set_pclk(10.0);

    base = plan_count;
    plan_add_case_repeated(2400);
    count = plan_count - base;
    watchdog_cycles = cycle + 60 * count + 50_000;
    set_source(SOURCE_FULL, 0, 0);

    // random stalls on m_res, then on m_exc
    set_sink(1'b1, 35, 0, 0, 0);
    set_sink(1'b0, 100, 0, 0, 0);
    run_to(base + count / 4, 60 * count, "exceptions, m_res stalled at random");
    set_sink(1'b1, 100, 0, 0, 0);
    set_sink(1'b0, 35, 0, 0, 0);
    run_to(base + count / 2, 60 * count, "exceptions, m_exc stalled at random");

    // long stalls on m_res, then on m_exc
    set_sink(1'b1, 90, 6, 60, 400);
    set_sink(1'b0, 100, 0, 0, 0);
    run_to(base + (3 * count) / 4, 60 * count, "exceptions, long m_res stalls");
    set_sink(1'b1, 100, 0, 0, 0);
    set_sink(1'b0, 90, 6, 60, 400);
    run_to(base + count, 60 * count, "exceptions, long m_exc stalls");

    set_sink(1'b0, 100, 0, 0, 0);
    note($sformatf("stalled cycles with a word waiting: m_res %0d, m_exc %0d", res_stall_cycles, exc_stall_cycles));
    if (res_stall_cycles == 0 || exc_stall_cycles == 0)
      fail("back-pressure never held a word on one of the streams");
    check_counters("after the exception traffic");
  endtask

  // ------------------------------------------------------------- walks
  task automatic run_walks();
    int base;
    int count;
    set_pclk(2.0);
    load_tables();
    set_pclk(10.0);

    base = plan_count;
    plan_add_case_repeated(1500);
    count = plan_count - base;
    watchdog_cycles = cycle + 60 * count + 50_000;
    set_source(SOURCE_RANDOM, 30, 6);
    set_sink(1'b1, 85, 0, 0, 0);
    set_sink(1'b0, 85, 0, 0, 0);
    src_limit = plan_count;
    wait_accepted(base + count / 2, 60 * count, "walks");
    check_counter_live(REG_CNT_RES);
    run_case_plan(base, count, 60 * count);
    check_counters("after the walks");
  endtask

  // ------------------------------------------------------ table writes
  // encapsulation entry data patterns
  function automatic logic [127:0] encap_pattern(input logic [7:0] tag);
    return {tag, 24'hE0CA95, tag, 24'h7A1B2C, tag, 24'h3D4E5F, tag, 24'h607182};
  endfunction

  function automatic logic [191:0] own_request(input logic [15:0] handle, input logic v6, input logic [7:0] table_id);
    return request_word(handle, v6, table_id, {main_rand()},
                        v6 ? {main_rand(), main_rand(), main_rand(), main_rand()} : {96'd0, main_rand()});
  endfunction

  task automatic run_table_writes();
    int          base;
    logic [7:0]  table_id;
    logic [63:0] target_old;
    logic [63:0] target_new;
    logic [127:0] encap_a;
    logic [127:0] encap_b;
    logic [127:0] encap_c;
    logic [127:0] encap_d;
    logic [191:0] request;
    logic [31:0] rdata;
    logic        err;
    logic        done;
    bit          wcmd_done;
    int          start;
    int          finish;
    int          accepted_start;
    int          accepted_end;

    load_tables();
    reg_expect(REG_WCMD, {20'd0, case_tables[n_tables][139:128]}, "WCMD after the last table write");

    // case traffic with its mid-traffic table writes
    base = plan_count;
    plan_add_case(0, n_requests);
    watchdog_cycles = cycle + 100 * n_requests + 2000 * n_events + 100_000;
    set_source(SOURCE_FULL, 0, 0);
    set_sink(1'b1, 90, 0, 0, 0);
    set_sink(1'b0, 90, 0, 0, 0);
    run_case_plan(base, n_requests, 60 * n_requests + 20_000);
    check_counters("after the case traffic");
    set_sink(1'b0, 100, 0, 0, 0);
    if (n_events == 0)
      fail("the table_writes case holds no events");

    // The case is done, so target 40 and encapsulation entries 12 and 13 are free.
    table_id   = free_word(int'(MEM_ROOT));
    encap_a    = encap_pattern(8'hA1);
    encap_b    = encap_pattern(8'hB2);
    encap_c    = encap_pattern(8'hC3);
    encap_d    = encap_pattern(8'hD4);
    target_old = target_word(1'b1, TYPE_NEXT_HOP, 8'd0, 8'd12, 40'h40_0000_0C0C);
    target_new = target_word(1'b1, TYPE_NEXT_HOP, 8'd0, 8'd13, 40'h40_0000_0D0D);
    table_write(MEM_ENCAP, 8'd12, encap_a);
    table_write(MEM_ENCAP, 8'd13, encap_b);
    table_write(MEM_TARGET, 8'd40, target_old);
    table_write(MEM_ROOT, table_id, root_word(root_half(1'b0, 8'd0, 7'd0, 1'b1, 8'd40),
                                              root_half(1'b0, 8'd0, 7'd0, 1'b1, 8'd40)));

    // requests on target 40 wait behind a stalled m_res
    set_sink(1'b1, 0, 0, 0, 0);
    base = plan_count;
    for (int k = 0; k < 12; k++) begin
      request = own_request(16'h8000 + 16'(k), k[0], table_id);
      plan_add(request, direct_result(request, target_old, encap_a), -1);
    end
    src_limit = plan_count;
    wait_accepted(plan_count, 2000, "requests behind a stalled m_res");
    wait_cycles(60);
    if (m_res_tvalid !== 1'b1)
      fail("no result waits on the stalled m_res");

    // target 40 moves to entry 13, then entry 12 is rewritten
    table_write(MEM_TARGET, 8'd40, target_new);
    write_wdata(MEM_ENCAP, encap_c);
    wcmd_done = 1'b0;
    fork
      begin
        apb_access(1'b1, REG_WCMD, {20'd0, MEM_ENCAP, 8'd12}, 4'hF, rdata, err, done);
        wcmd_done = 1'b1;
        checks = checks + 1;
        if (!done || err !== 1'b0)
          fail("encapsulation write behind stalled requests did not complete cleanly");
      end
      begin
        wait_cycles(300);
        checks = checks + 1;
        if (wcmd_done)
          fail("encapsulation write completed while a request admitted before it was still waiting");
        set_sink(1'b1, 100, 0, 0, 0);
      end
    join
    table_writes_done = table_writes_done + 1;
    run_to(plan_count, 4000, "requests released after the encapsulation write");

    // later requests read entry 13, and entry 12 holds the new data
    for (int k = 0; k < 4; k++) begin
      request = own_request(16'h8100 + 16'(k), k[0], table_id);
      plan_add(request, direct_result(request, target_new, encap_b), -1);
    end
    run_to(plan_count, 4000, "requests on the moved target");
    table_write(MEM_TARGET, 8'd40, target_old);
    for (int k = 0; k < 4; k++) begin
      request = own_request(16'h8200 + 16'(k), k[0], table_id);
      plan_add(request, direct_result(request, target_old, encap_c), -1);
    end
    run_to(plan_count, 4000, "requests on the rewritten entry");

    // an encapsulation write under one direct hit a cycle completes in bounded time
    base = plan_count;
    switch_new_seen   = 1'b0;
    switch_done_cycle = 32'h3fff_ffff;
    for (int k = 0; k < 1200; k++) begin
      request = own_request(16'h9000 + 16'(k), k[0], table_id);
      plan_add_either(request, direct_result(request, target_old, encap_c),
                      direct_result(request, target_old, encap_d), 0, 1'b1);
    end
    set_source(SOURCE_FULL, 0, 0);
    src_limit = plan_count;
    wait_accepted(base + 200, 4000, "direct hits before the encapsulation write");
    write_wdata(MEM_ENCAP, encap_d);
    start          = cycle;
    accepted_start = src_idx;
    apb_access(1'b1, REG_WCMD, {20'd0, MEM_ENCAP, 8'd12}, 4'hF, rdata, err, done);
    finish         = cycle;
    accepted_end   = src_idx;
    switch_done_cycle = finish;
    table_writes_done = table_writes_done + 1;
    checks = checks + 2;
    if (!done || err !== 1'b0)
      fail("encapsulation write under continuous traffic did not complete cleanly");
    note($sformatf("encapsulation write under continuous traffic took %0d core cycles; %0d requests accepted meanwhile",
                   finish - start, accepted_end - accepted_start));
    if (finish - start > 400)
      fail($sformatf("encapsulation write under continuous traffic took %0d core cycles", finish - start));
    if (10 * (accepted_end - accepted_start) < 9 * (finish - start))
      fail("traffic was not continuous while the encapsulation write waited");
    if (src_idx >= plan_count)
      fail("the direct hits ran out before the encapsulation write completed");
    run_to(plan_count, 8000, "direct hits around the encapsulation write");
    if (!switch_new_seen)
      fail("no request saw the new encapsulation entry");
    check_counters("after the encapsulation sequences");
  endtask

  // ---------------------------------------------- testbench-owned tables
  // A table through a chain of stride-0 nodes, one per level, and a table
  // with a default route alone. Entries of these are rewritten while a core
  // reset arrives, and identical lookups must then agree.
  logic [7:0]   own_chain_table;
  logic [7:0]   own_default_table;
  logic [7:0]   own_node [1:8];
  logic [7:0]   own_target_default;
  logic [7:0]   own_target_main;
  logic [7:0]   own_target_other;
  logic [7:0]   own_encap;
  logic [127:0] own_encap_data;

  typedef enum int {
    TOGGLE_CHAIN_ROOT, TOGGLE_LEVEL2, TOGGLE_LEVEL5, TOGGLE_LEVEL8, TOGGLE_TARGET, TOGGLE_DEFAULT_ROOT
  } toggle_t;

  function automatic logic [63:0] own_target(input int which, input bit changed);
    case (which)
      0:       return target_word(1'b1, TYPE_NEXT_HOP, 8'd0, own_encap, 40'hDE_FA00_0001);
      1:       return target_word(1'b1, TYPE_NEXT_HOP, 8'd0, own_encap,
                                  changed ? 40'h11_1111_2222 : 40'h11_1111_1111);
      default: return target_word(1'b1, TYPE_NEXT_HOP, 8'd0, own_encap, 40'h22_2222_2222);
    endcase
  endfunction

  // old (changed = 0) or new contents of the word a toggle rewrites
  task automatic own_toggle_word(input int toggle, input bit changed,
                                 output logic [3:0] mem, output logic [7:0] addr, output logic [127:0] data);
    case (toggle)
      TOGGLE_CHAIN_ROOT: begin
        mem  = MEM_ROOT;
        addr = own_chain_table;
        data = root_word(root_half(!changed, own_node[1], 7'd0, 1'b1, own_target_default),
                         root_half(!changed, own_node[1], 7'd0, 1'b1, own_target_default));
      end
      TOGGLE_LEVEL2: begin
        mem  = 4'd2;
        addr = own_node[2];
        data = chain_node(!changed, own_node[3]);
      end
      TOGGLE_LEVEL5: begin
        mem  = 4'd5;
        addr = own_node[5];
        data = chain_node(!changed, own_node[6]);
      end
      TOGGLE_LEVEL8: begin
        mem  = 4'd8;
        addr = own_node[8];
        data = chain_node(1'b1, changed ? own_target_other : own_target_main);
      end
      TOGGLE_TARGET: begin
        mem  = MEM_TARGET;
        addr = own_target_main;
        data = own_target(1, changed);
      end
      default: begin
        mem  = MEM_ROOT;
        addr = own_default_table;
        data = root_word(root_half(1'b0, 8'd0, 7'd0, 1'b1, changed ? own_target_other : own_target_main),
                         root_half(1'b0, 8'd0, 7'd0, 1'b1, changed ? own_target_other : own_target_main));
      end
    endcase
  endtask

  // expected word of an owned lookup with one toggle applied (or none, toggle = -1)
  function automatic logic [256:0] own_expected(input logic [191:0] request, input int toggle);
    int target;
    if (request[REQ_TABLE_LSB +: 8] == own_default_table) begin
      target = (toggle == TOGGLE_DEFAULT_ROOT) ? 2 : 1;
    end else begin
      if (toggle == TOGGLE_CHAIN_ROOT || toggle == TOGGLE_LEVEL2 || toggle == TOGGLE_LEVEL5)
        target = 0;
      else if (toggle == TOGGLE_LEVEL8)
        target = 2;
      else
        target = 1;
    end
    return direct_result(request, own_target(target, toggle == TOGGLE_TARGET && target == 1), own_encap_data);
  endfunction

  task automatic own_tables_setup();
    logic [3:0]   mem;
    logic [7:0]   addr;
    logic [127:0] data;
    own_chain_table    = free_word(int'(MEM_ROOT));
    own_default_table  = free_word(int'(MEM_ROOT));
    for (int level = 1; level <= 8; level++)
      own_node[level] = free_word(level);
    own_target_default = free_word(int'(MEM_TARGET));
    own_target_main    = free_word(int'(MEM_TARGET));
    own_target_other   = free_word(int'(MEM_TARGET));
    own_encap          = free_word(int'(MEM_ENCAP));
    own_encap_data     = encap_pattern(8'h5E);

    table_write(MEM_ENCAP, own_encap, own_encap_data);
    table_write(MEM_TARGET, own_target_default, own_target(0, 1'b0));
    table_write(MEM_TARGET, own_target_main, own_target(1, 1'b0));
    table_write(MEM_TARGET, own_target_other, own_target(2, 1'b0));
    for (int level = 1; level <= 7; level++)
      table_write(4'(level), own_node[level], chain_node(1'b1, own_node[level + 1]));
    table_write(4'd8, own_node[8], chain_node(1'b1, own_target_main));
    own_toggle_word(TOGGLE_CHAIN_ROOT, 1'b0, mem, addr, data);
    table_write(mem, addr, data);
    own_toggle_word(TOGGLE_DEFAULT_ROOT, 1'b0, mem, addr, data);
    table_write(mem, addr, data);
  endtask

  // owned lookups in runs of four identical requests between case requests
  task automatic plan_add_own_groups(input int toggle, input int rounds, inout int case_next);
    logic [191:0] request;
    int           group;
    for (int r = 0; r < rounds; r++) begin
      for (int kind = 0; kind < 3; kind++) begin
        for (int k = 0; k < 2; k++) begin
          plan_add(case_requests[case_next + 1], case_expected[case_next + 1], case_next);
          case_next = (case_next + 1) % n_requests;
        end
        request = own_request(16'hB000 + 16'(r * 4 + kind), kind == 1,
                              kind == 2 ? own_default_table : own_chain_table);
        group = new_group();
        for (int copy = 0; copy < 4; copy++)
          plan_add_either(request, own_expected(request, -1), own_expected(request, toggle), group, 1'b0);
      end
    end
  endtask

  // ------------------------------------------------------- core reset
  // case requests from case_next on, wrapping round the case
  task automatic plan_add_case_from(inout int case_next, input int count);
    for (int k = 0; k < count; k++) begin
      plan_add(case_requests[case_next + 1], case_expected[case_next + 1], case_next);
      case_next = (case_next + 1) % n_requests;
    end
  endtask

  task automatic run_core_reset();
    int           case_next;
    int           pre_end;
    int           offset_ps;
    int           write_ns;
    int           event_next;
    logic [3:0]   mem;
    logic [7:0]   addr;
    logic [127:0] data;
    logic [31:0]  rdata;
    logic         err;
    logic         done;
    int           cut_errors;
    int           start;
    string        outcome;

    if (!events_neutral)
      stop_run("the core_reset case needs events that rewrite held words");
    set_pclk(2.0);
    load_tables();
    set_pclk(10.0);
    own_tables_setup();
    watchdog_cycles = cycle + 200_000;

    // length of an undisturbed table write command, for the reset offsets
    own_toggle_word(TOGGLE_TARGET, 1'b0, mem, addr, data);
    write_wdata(mem, data);
    u_apb.idle(1);
    start = u_apb.edges;
    reg_write(REG_WCMD, {20'd0, mem, addr});
    write_ns   = 10 * (u_apb.edges - start);
    cut_errors = 0;
    note($sformatf("a table write command takes %0d ns", write_ns));

    case_next  = 0;
    event_next = 1;
    for (int round = 0; round < 6; round++) begin
      // known contents, then traffic
      for (int t = 0; t < 6; t++) begin
        own_toggle_word(t, 1'b0, mem, addr, data);
        table_write(mem, addr, data);
      end
      set_source(SOURCE_FULL, 0, 0);
      set_sink(1'b1, 95, 0, 0, 0);
      set_sink(1'b0, 95, 0, 0, 0);
      plan_add_own_groups(-1, 2, case_next);
      plan_add_case_from(case_next, 2400);
      pre_end   = plan_count;
      src_limit = pre_end;
      wait_accepted(pre_end - 2300, 20_000, "traffic before the core reset");

      // the case's rewrites of held words, as tokens under traffic
      for (int k = 0; k < 3; k++) begin
        table_write(case_events[event_next][139:136], case_events[event_next][135:128],
                    case_events[event_next][127:0]);
        event_next = event_next % n_events + 1;
      end

      // After the reset: the first case request offered in its first cycle,
      // then identical owned lookups among the case pairs.
      case_next = 0;
      plan_add_case_from(case_next, 2);
      plan_add_own_groups(round, 3, case_next);
      plan_add_case_from(case_next, 150);

      // a table write token cut by the reset
      own_toggle_word(round, 1'b1, mem, addr, data);
      write_wdata(mem, data);
      u_apb.idle(1);
      core_reset_fall = 1.0e12;
      offset_ps = 1000 * write_ns - 36_000 + 5_000 * round;
      if (offset_ps < 1000)
        offset_ps = 1000 + 3000 * round;
      if (src_idx >= pre_end)
        fail("traffic ran out before the core reset");
      fork
        begin
          apb_access(1'b1, REG_WCMD, {20'd0, mem, addr}, 4'hF, rdata, err, done);
          checks = checks + 1;
          if (!done)
            fail("table write command cut by a core reset did not end");
          if (err === 1'b1)
            cut_errors = cut_errors + 1;

          // an access while the core stays in reset ends at once with an error
          while ($realtime < core_reset_fall + 40.0)
            u_apb.idle(1);
          if (rst_n === 1'b0) begin
            reg_expect_error(1'b0, REG_ID, 32'd0);
            if (rst_n !== 1'b0)
              fail("access during a core reset did not end before the reset did");
          end else begin
            fail("core reset ended before an access during it could be made");
          end
        end
        begin
          #(offset_ps * 1.0e-3);
          pulse_core_reset(cycles_for(160.0), pre_end, plan_count);
        end
      join
      wait_core_reset_done();
      wdata_known = 1'b0;
      check_reset_values("after a core reset");
      run_to(plan_count, 20_000, "traffic after the core reset");
      check_counters("after a core reset");
      if (err === 1'b1)
        outcome = "with pslverr";
      else
        outcome = "without error";
      note($sformatf("core reset %0d: %0.1f ns into a table write command that ended %s; %0d requests taken before the ports closed",
                     round, offset_ps * 1.0e-3, outcome, early_accepts));
    end
    note($sformatf("%0d of 6 table write commands cut by a core reset ended with pslverr", cut_errors));
  endtask

  // ------------------------------------------------------- APB reset
  task automatic run_apb_reset();
    int           base;
    int           count;
    logic [31:0]  rdata;
    logic         err;
    logic         done;
    logic [7:0]   table_id;
    logic [7:0]   target;
    logic [7:0]   entry;
    logic [63:0]  target_data;
    logic [127:0] encap_old;
    logic [127:0] encap_new;
    logic [191:0] request;
    bit           wcmd_done;

    load_tables();
    table_id    = free_word(int'(MEM_ROOT));
    target      = free_word(int'(MEM_TARGET));
    entry       = free_word(int'(MEM_ENCAP));
    encap_old   = encap_pattern(8'h0D);
    encap_new   = encap_pattern(8'hE7);
    target_data = target_word(1'b1, TYPE_NEXT_HOP, 8'd0, entry, 40'h33_0000_0033);
    table_write(MEM_ENCAP, entry, encap_old);
    table_write(MEM_TARGET, target, target_data);
    table_write(MEM_ROOT, table_id, root_word(root_half(1'b0, 8'd0, 7'd0, 1'b1, target),
                                              root_half(1'b0, 8'd0, 7'd0, 1'b1, target)));

    if (!events_neutral)
      stop_run("the apb_reset case needs events that rewrite held words");
    base = plan_count;
    plan_add_case_repeated(1600);
    count = plan_count - base;
    watchdog_cycles = cycle + 60 * count + 100_000;
    set_source(SOURCE_FULL, 0, 0);
    set_sink(1'b1, 80, 3, 20, 120);
    set_sink(1'b0, 80, 3, 20, 120);
    src_limit = plan_count;

    // reset in the middle of a counter read
    wait_accepted(base + count / 6, 60 * count, "traffic before an APB reset");
    u_apb.idle(1);
    fork
      apb_access(1'b0, REG_CNT_REQ, 32'd0, 4'h0, rdata, err, done);
      begin
        u_apb.idle(1);
        pulse_apb_reset(4);
      end
    join
    @(posedge pclk);
    reg_expect(REG_ID, ID_VALUE, "ID read in the first cycle after an APB reset");
    reg_write(REG_WDATA0 + 12, 32'hC0DE_0003);
    reg_expect(REG_WDATA0 + 12, 32'hC0DE_0003, "WDATA3 after an APB reset");
    reg_expect_error(1'b0, 16'h0048, 32'd0);
    reg_expect_error(1'b1, REG_PARAM, 32'd0);
    wdata_known = 1'b0;

    // The case's rewrites of held words under traffic, the third one with an
    // APB reset during its command. It may or may not be applied, which
    // changes no answer.
    wait_accepted(base + count / 3, 60 * count, "traffic before the table writes");
    for (int e = 1; e <= n_events; e++) begin
      if (e == 3) begin
        write_wdata(case_events[e][139:136], case_events[e][127:0]);
        fork
          apb_access(1'b1, REG_WCMD, {20'd0, case_events[e][139:128]}, 4'hF, rdata, err, done);
          begin
            u_apb.idle(2);
            pulse_apb_reset(3);
          end
        join
        @(posedge pclk);
        reg_write(REG_WDATA0 + 8, 32'hC0DE_0002);
        reg_expect(REG_WDATA0 + 8, 32'hC0DE_0002, "WDATA2 written in the first cycle after an APB reset");
        wdata_known = 1'b0;
      end
      table_write(case_events[e][139:136], case_events[e][135:128], case_events[e][127:0]);
    end

    // reset with the bus idle, then a write in the first cycle after it
    wait_accepted(base + count / 2, 60 * count, "traffic before a third APB reset");
    u_apb.idle(3);
    pulse_apb_reset(6);
    @(posedge pclk);
    reg_write(REG_WDATA0 + 4, 32'hC0DE_0001);
    reg_expect(REG_WDATA0 + 4, 32'hC0DE_0001, "WDATA1 written in the first cycle after an APB reset");
    wdata_known = 1'b0;
    check_counter_live(REG_CNT_REQ);
    run_to(base + count, 60 * count, "traffic with APB resets");
    set_sink(1'b1, 100, 0, 0, 0);
    set_sink(1'b0, 100, 0, 0, 0);
    check_counters("after traffic with APB resets");

    // An encapsulation write waits behind a stalled m_res and an APB reset
    // drops it. A configuration write after the reset must take effect.
    set_sink(1'b1, 0, 0, 0, 0);
    base = plan_count;
    for (int k = 0; k < 10; k++) begin
      request = own_request(16'hA000 + 16'(k), k[0], table_id);
      plan_add(request, direct_result(request, target_data, encap_old), -1);
    end
    src_limit = plan_count;
    wait_accepted(plan_count, 2000, "requests behind a stalled m_res");
    wait_cycles(60);
    write_wdata(MEM_ENCAP, encap_new);
    wcmd_done = 1'b0;
    fork
      begin
        apb_access(1'b1, REG_WCMD, {20'd0, MEM_ENCAP, entry}, 4'hF, rdata, err, done);
        wcmd_done = 1'b1;
      end
      begin
        u_apb.idle(20);
        checks = checks + 1;
        if (wcmd_done)
          fail("encapsulation write completed while a request admitted before it waited");
        pulse_apb_reset(4);
      end
    join
    checks = checks + 1;
    if (done)
      fail("the APB reset did not end the waiting access");
    @(posedge pclk);
    reg_write(REG_WDATA0 + 8, 32'h600D_CAFE);
    reg_expect(REG_WDATA0 + 8, 32'h600D_CAFE, "WDATA2 written after an APB reset dropped a waiting write");
    reg_expect(REG_WDATA0, encap_new[31:0], "WDATA0 kept through an APB reset");
    wdata_known = 1'b0;
    u_apb.idle(20);
    set_sink(1'b1, 100, 0, 0, 0);
    run_to(plan_count, 4000, "requests released after the APB reset");

    // the dropped write left the entry as it was
    for (int k = 0; k < 4; k++) begin
      request = own_request(16'hA100 + 16'(k), k[0], table_id);
      plan_add(request, direct_result(request, target_data, encap_old), -1);
    end
    run_to(plan_count, 4000, "requests after the dropped encapsulation write");

    // and a new write of it works
    table_write(MEM_ENCAP, entry, encap_new);
    for (int k = 0; k < 4; k++) begin
      request = own_request(16'hA200 + 16'(k), k[0], table_id);
      plan_add(request, direct_result(request, target_data, encap_new), -1);
    end
    run_to(plan_count, 4000, "requests after a new encapsulation write");
    check_counters("after the APB reset sequences");
  endtask

  // ------------------------------------------------- short core reset
  task automatic run_short_core_reset();
    int           base;
    int           trials;
    int           cut;
    int           start;
    int           normal_edges;
    logic [31:0]  rdata;
    logic [31:0]  rdata2;
    logic         err;
    logic         err2;
    logic         done;
    logic         done2;
    real          pulse_end;
    real          second_start;
    bit           first_busy;
    logic [7:0]   table_id;
    logic [7:0]   target;
    logic [7:0]   entry;
    logic [63:0]  target_data;
    logic [127:0] encap_old;
    logic [191:0] request;
    string        outcomes;

    load_tables();
    table_id    = free_word(int'(MEM_ROOT));
    target      = free_word(int'(MEM_TARGET));
    entry       = free_word(int'(MEM_ENCAP));
    encap_old   = encap_pattern(8'h3C);
    target_data = target_word(1'b1, TYPE_NEXT_HOP, 8'd0, entry, 40'h44_0000_0044);
    table_write(MEM_ENCAP, entry, encap_old);
    table_write(MEM_TARGET, target, target_data);
    table_write(MEM_ROOT, table_id, root_word(root_half(1'b0, 8'd0, 7'd0, 1'b1, target),
                                              root_half(1'b0, 8'd0, 7'd0, 1'b1, target)));
    watchdog_cycles = cycle + 200_000;

    // length of an undisturbed read
    u_apb.idle(1);
    start = u_apb.edges;
    reg_expect(REG_ID, ID_VALUE, "ID");
    normal_edges = u_apb.edges - start;

    // A core reset of four clk cycles, shorter than a pclk period, at offsets
    // across an access. The access must end, a read that ends without error
    // must return good data, and the next access must succeed.
    trials   = 0;
    cut      = 0;
    outcomes = "";
    for (int offset = 500; offset < 10_000 * normal_edges; offset += 1300) begin
      trials = trials + 1;
      u_apb.idle(1);
      first_busy   = 1'b1;
      pulse_end    = 1.0e9;
      second_start = 0.0;
      fork
        begin
          if (trials % 2 == 1)
            apb_access(1'b0, REG_ID, 32'd0, 4'h0, rdata, err, done);
          else
            apb_access(1'b1, REG_WDATA0 + 4, 32'h0BAD_0000 | 32'(trials), 4'hF, rdata, err, done);
          first_busy   = 1'b0;
          second_start = $realtime;
          apb_access(1'b0, REG_PARAM, 32'd0, 4'h0, rdata2, err2, done2);
        end
        begin
          #(offset * 1.0e-3);
          if (first_busy) begin
            pulse_core_reset(4, plan_count, plan_count);
            pulse_end = $realtime;
          end
        end
      join
      checks = checks + 3;
      if (!done)
        fail($sformatf("access with a short core reset %0d ps into it did not end", offset));
      if (done && err === 1'b1)
        cut = cut + 1;
      if (done && err === 1'b0 && trials % 2 == 1 && rdata !== ID_VALUE)
        fail($sformatf("ID read with a short core reset %0d ps into it returned %h without pslverr", offset, rdata));
      if (!done2)
        fail($sformatf("access after a short core reset at %0d ps did not end", offset));
      else if (pulse_end + 5.0 < second_start && err2 !== 1'b0)
        fail($sformatf("access in the first cycle after a short core reset at %0d ps ended with pslverr", offset));
      else if (err2 === 1'b0 && (rdata2 & ~32'hF) !== PARAM_FIXED)
        fail($sformatf("PARAM read after a short core reset at %0d ps returned %h", offset, rdata2));
      if (pulse_end > 1.0e8)
        outcomes = {outcomes, "-"};
      else if (err === 1'b1)
        outcomes = {outcomes, "E"};
      else
        outcomes = {outcomes, "k"};
      reg_expect(REG_ID, ID_VALUE, "ID after a short core reset");
      wait_core_reset_done();
    end
    note($sformatf("%0d accesses with a short core reset (E pslverr, k no error, - reset after the access): %s",
                   trials, outcomes));
    checks = checks + 1;
    if (cut == 0)
      fail("no access was ended with pslverr by a short core reset");
    wdata_known = 1'b0;

    // An access made while the core is held in reset ends at once with an error.
    fork
      pulse_core_reset(cycles_for(120.0), plan_count, plan_count);
      begin
        u_apb.idle(5);
        reg_expect_error(1'b1, REG_WDATA0, 32'hBAD0_BAD0);
        checks = checks + 1;
        if (rst_n !== 1'b0)
          fail("access during a long core reset did not end before the reset did");
      end
    join
    wait_core_reset_done();
    check_reset_values("after a write during a core reset");

    // Traffic with short core resets cutting a counter read and a table
    // write command. A command cut by a reset may still be performed, and
    // with the write data cleared if the core took it after the reset, so
    // the case's words are written again before traffic resumes.
    if (!events_neutral)
      stop_run("the short_core_reset case needs events that rewrite held words");
    for (int round = 0; round < 2; round++) begin
      base = plan_count;
      plan_add_case(0, n_requests);
      set_source(SOURCE_FULL, 0, 0);
      set_sink(1'b1, 90, 0, 0, 0);
      set_sink(1'b0, 90, 0, 0, 0);
      src_limit = base + n_requests;
      wait_accepted(base + n_requests / 3, 60 * n_requests, "traffic before a short core reset");
      base = plan_count;
      plan_add_case(0, n_requests);
      if (round == 1)
        write_wdata(case_events[1][139:136], case_events[1][127:0]);
      fork
        begin
          u_apb.idle(1);
          if (round == 0)
            apb_access(1'b0, REG_CNT_RES, 32'd0, 4'h0, rdata, err, done);
          else
            apb_access(1'b1, REG_WCMD, {20'd0, case_events[1][139:128]}, 4'hF, rdata, err, done);
          checks = checks + 1;
          if (!done)
            fail("access with a short core reset under traffic did not end");
          apb_access(1'b0, REG_ID, 32'd0, 4'h0, rdata2, err2, done2);
          checks = checks + 1;
          if (!done2 || err2 !== 1'b0 || rdata2 !== ID_VALUE)
            fail("ID read after a short core reset under traffic failed");
        end
        begin
          u_apb.idle(3);
          #(3.0);
          pulse_core_reset(4, base, round == 0 ? plan_count : base);
        end
      join
      wait_core_reset_done();
      if (round == 0)
        note($sformatf("counter read cut by a short core reset under traffic: pslverr %b", err));
      else
        note($sformatf("table write command cut by a short core reset under traffic: pslverr %b", err));
      if (round == 1) begin
        for (int e = 1; e <= n_events; e++)
          table_write(case_events[e][139:136], case_events[e][135:128], case_events[e][127:0]);
        src_limit = plan_count;
      end
      run_to(plan_count, 60 * n_requests, "traffic after a short core reset");
      check_counters("after a short core reset under traffic");
    end

    // A waiting encapsulation write cut by a short, then by a long core reset
    for (int round = 0; round < 2; round++) begin
      set_sink(1'b1, 0, 0, 0, 0);
      base = plan_count;
      for (int k = 0; k < 10; k++) begin
        request = own_request(16'hC000 + 16'(16 * round + k), k[0], table_id);
        plan_add(request, direct_result(request, target_data, encap_old), -1);
      end
      src_limit = plan_count;
      wait_accepted(plan_count, 2000, "requests behind a stalled m_res");
      wait_cycles(60);
      write_wdata(MEM_ENCAP, encap_pattern(8'h77));
      fork
        begin
          apb_access(1'b1, REG_WCMD, {20'd0, MEM_ENCAP, entry}, 4'hF, rdata, err, done);
          checks = checks + 1;
          if (!done)
            fail("encapsulation write cut by a core reset did not end");
          else if (err !== 1'b1)
            fail("encapsulation write cut by a core reset ended without pslverr");
        end
        begin
          u_apb.idle(20);
          pulse_core_reset(round == 0 ? 4 : cycles_for(110.0), plan_count, plan_count);
        end
      join
      wait_core_reset_done();
      wdata_known = 1'b0;
      reg_expect(REG_ID, ID_VALUE, "ID after a cut encapsulation write");
      set_sink(1'b1, 100, 0, 0, 0);
      wait_cycles(100);
      if (out_idx != plan_count)
        fail("words of requests discarded by a core reset are still expected");

      // either entry may be there, but both replicas of every later lookup agree
      base = plan_count;
      for (int k = 0; k < 4; k++) begin
        request = own_request(16'hC100 + 16'(16 * round + k), k[0], table_id);
        plan_add_either(request, direct_result(request, target_data, encap_old),
                        direct_result(request, target_data, encap_pattern(8'h77)), 0, 1'b0);
      end
      run_to(plan_count, 4000, "requests after a cut encapsulation write");
      table_write(MEM_ENCAP, entry, encap_old);
    end
    check_counters("after the short core reset sequences");
  endtask

  // -------------------------------------------------------- walk pairs
  // Pipe 1 takes a new request only when pipe 0 is busy with a recirculated
  // pass or two requests are offered at once. Each case request is sent twice
  // in a row and followed by two requests of three passes or more, which keep
  // both queues busy. The case is sent twice, the second time shifted by one
  // long request, so that pipe 1 also takes the walks of the case.
  task automatic plan_add_long(inout int case_next);
    int tried;
    tried = 0;
    while (passes_of(case_expected[case_next + 1]) < 3 && tried < n_requests) begin
      case_next = (case_next + 1) % n_requests;
      tried     = tried + 1;
    end
    if (tried == n_requests)
      stop_run("the case holds no request of three passes or more");
    plan_add(case_requests[case_next + 1], case_expected[case_next + 1], case_next);
    case_next = (case_next + 1) % n_requests;
  endtask

  task automatic run_walk_pairs();
    int base;
    int count;
    int long_next;
    set_pclk(2.0);
    load_tables();
    set_pclk(10.0);

    base      = plan_count;
    long_next = 0;
    for (int k = 0; k < 8; k++)
      plan_add_long(long_next);
    for (int round = 0; round < 2; round++) begin
      if (round == 1)
        plan_add_long(long_next);
      for (int i = 0; i < n_requests; i++) begin
        plan_add(case_requests[i + 1], case_expected[i + 1], i);
        plan_add(case_requests[i + 1], case_expected[i + 1], i);
        plan_add_long(long_next);
        plan_add_long(long_next);
      end
    end
    count = plan_count - base;
    watchdog_cycles = cycle + 60 * count + 50_000;
    set_source(SOURCE_FULL, 0, 0);
    set_sink(1'b1, 100, 0, 0, 0);
    set_sink(1'b0, 100, 0, 0, 0);
    run_to(plan_count, 60 * count, "walk pairs");
    check_counters("after the walk pairs");
  endtask

  // ------------------------------------------------------ trie depth
  // Key bits past position 127 read as 0, and a level may start as far as
  // position 603 (start_pos 127 and seven nodes of skip 64 and stride 4).
  // Table 7 (IPv4) and table 8 (IPv6) reach their fourth level at position
  // 256, and table 11 (IPv6) walks all eight levels to 603.
  logic [256:0] last_word = '0;

  always @(posedge clk) begin : last_word_probe
    if (m_res_tvalid === 1'b1 && m_res_tready === 1'b1)
      last_word = {STREAM_RES, m_res_tdata};
    else if (m_exc_tvalid === 1'b1 && m_exc_tready === 1'b1)
      last_word = {STREAM_EXC, 192'd0, m_exc_tdata};
  end

  task automatic depth_lookup(input logic [15:0]  handle,
                              input logic         v6,
                              input logic [7:0]   table_id,
                              input logic [127:0] dest,
                              input logic [63:0]  target,
                              input logic [127:0] encap,
                              inout string        outcomes);
    logic [191:0] request;
    target_t      entry;
    entry   = target;
    request = request_word(handle, v6, table_id, 32'hDEE9_0000 | 32'(handle), dest);
    plan_add(request, direct_result(request, target, encap), -1);
    run_to(plan_count, 2000, "deep trie lookup");
    @(negedge clk);
    outcomes = {outcomes, $sformatf("\n        table %0d dest %h: next hop %h, expected %h",
                                    table_id, dest, last_word[RES_NHOP_LSB +: 40], entry.next_hop)};
  endtask

  task automatic run_trie_depth();
    logic [127:0] encap;
    logic [63:0]  target_default;
    logic [63:0]  target_v4;
    logic [63:0]  target_v6;
    logic [63:0]  target_deep;
    string        outcomes;

    set_pclk(2.0);
    encap          = encap_pattern(8'h05);
    target_default = target_word(1'b1, TYPE_NEXT_HOP, 8'd0, 8'd5, 40'h00_0000_0DEF);
    target_v4      = target_word(1'b1, TYPE_NEXT_HOP, 8'd0, 8'd5, 40'h00_0000_2106);
    target_v6      = target_word(1'b1, TYPE_NEXT_HOP, 8'd0, 8'd5, 40'h00_0000_6106);
    target_deep    = target_word(1'b1, TYPE_NEXT_HOP, 8'd0, 8'd5, 40'h00_0000_8603);
    table_write(MEM_ENCAP,  8'd5,   encap);
    table_write(MEM_TARGET, 8'd200, target_default);
    table_write(MEM_TARGET, 8'd216, target_v4);
    table_write(MEM_TARGET, 8'd218, target_v6);
    table_write(MEM_TARGET, 8'd219, target_deep);

    // table 7, IPv4: levels at 100, 164, 228 and 256
    table_write(MEM_ROOT, 8'd7, root_word(root_half(1'b1, 8'd36, 7'd100, 1'b1, 8'd200),
                                          root_half(1'b0, 8'd0, 7'd0, 1'b0, 8'd0)));
    table_write(4'd1, 8'd36, trie_node(7'd64, 64'd0, 3'd0, 15'h0000, 8'd0,   16'h0001, 8'd66));
    table_write(4'd2, 8'd66, trie_node(7'd64, 64'd0, 3'd0, 15'h0000, 8'd0,   16'h0001, 8'd67));
    table_write(4'd3, 8'd67, trie_node(7'd28, 64'd0, 3'd0, 15'h0000, 8'd0,   16'h0001, 8'd65));
    table_write(4'd4, 8'd65, trie_node(7'd8,  64'd0, 3'd1, 15'h0001, 8'd216, 16'h0000, 8'd0));

    // table 8, IPv6: levels at 127, 128, 192 and 256
    table_write(MEM_ROOT, 8'd8, root_word(root_half(1'b0, 8'd0, 7'd0, 1'b0, 8'd0),
                                          root_half(1'b1, 8'd37, 7'd127, 1'b1, 8'd200)));
    table_write(4'd1, 8'd37, trie_node(7'd1,  64'h8000_0000_0000_0000, 3'd0, 15'h0000, 8'd0, 16'h0001, 8'd68));
    table_write(4'd2, 8'd68, trie_node(7'd64, 64'd0, 3'd0, 15'h0000, 8'd0,   16'h0001, 8'd69));
    table_write(4'd3, 8'd69, trie_node(7'd64, 64'd0, 3'd0, 15'h0000, 8'd0,   16'h0001, 8'd70));
    table_write(4'd4, 8'd70, trie_node(7'd8,  64'd0, 3'd1, 15'h0001, 8'd218, 16'h0000, 8'd0));

    // table 11, IPv6: eight levels from 127, the last at 603
    table_write(MEM_ROOT, 8'd11, root_word(root_half(1'b0, 8'd0, 7'd0, 1'b0, 8'd0),
                                           root_half(1'b1, 8'd71, 7'd127, 1'b1, 8'd200)));
    for (int level = 1; level <= 7; level++)
      table_write(4'(level), 8'd71, trie_node(7'd64, 64'd0, 3'd4, 15'h0000, 8'd0, 16'h0001, 8'd71));
    table_write(4'd8, 8'd71, trie_node(7'd64, 64'd0, 3'd4, 15'h0000, 8'd0, 16'h0001, 8'd219));
    set_pclk(10.0);

    // The second, fourth and sixth lookups read the same key bits whether or
    // not a position wraps at 256.
    outcomes = "";
    depth_lookup(16'hD001, 1'b0, 8'd7,  {96'd0, 32'hFFFF_FFFF}, target_v4,      encap, outcomes);
    depth_lookup(16'hD002, 1'b0, 8'd7,  {96'd0, 32'h0000_0000}, target_v4,      encap, outcomes);
    depth_lookup(16'hD003, 1'b1, 8'd8,  ~128'd0,                target_v6,      encap, outcomes);
    depth_lookup(16'hD004, 1'b1, 8'd8,  128'd1,                 target_v6,      encap, outcomes);
    depth_lookup(16'hD005, 1'b1, 8'd11, ~128'd1,                target_deep,    encap, outcomes);
    depth_lookup(16'hD006, 1'b1, 8'd11, ~128'd0,                target_default, encap, outcomes);
    note({"deep trie lookups:", outcomes});
    check_counters("after the deep trie lookups");
  endtask

  // ------------------------------------------------ core reset at any phase
  // The core is in reset from the second rising clk edge after rst_n falls
  // to the third after it rises.
  real reset_enter_time  = 0.0;
  real reset_leave_time  = 0.0;
  real ack_rise_at_enter = -1.0;
  real ack_fall_at_enter = -1.0;
  int  watch_reported    = 0;
  int  undecided         = 0;

  always @(negedge clk) begin : response_watch_report
    if (watch_faults != watch_reported) begin
      watch_reported = watch_faults;
      fail(watch_text);
    end
  end

  function automatic bit near_clk_edge(input int time_ps);
    int period_ps;
    int phase;
    period_ps = int'(2000.0 * clk_half);
    phase     = (time_ps - period_ps / 2) % period_ps;
    return phase < 20 || phase > period_ps - 20;
  endfunction

  // rst_n falls at fall_ns, moved by up to a few tens of picoseconds so that
  // neither edge of the pulse meets a rising clk edge, where the testbench
  // and the design could sample different values.
  task automatic core_pulse_at(input real fall_ns, input real low_ns);
    int fall_ps;
    int low_ps;
    fall_ps = int'(fall_ns * 1000.0);
    low_ps  = int'(low_ns * 1000.0);
    while (near_clk_edge(fall_ps) || near_clk_edge(fall_ps + low_ps))
      fall_ps = fall_ps + 10;
    resume_idx        = plan_count;
    rebase_armed      = 1'b1;
    wdata_known       = 1'b0;
    core_resets       = core_resets + 1;
    src_limit         = plan_count;
    reset_enter_time  = 1.0e12;
    reset_leave_time  = 1.0e12;
    if (fall_ps * 1.0e-3 > $realtime)
      #(fall_ps * 1.0e-3 - $realtime);
    rst_n = 1'b0;
    core_reset_fall = $realtime;
    fork
      begin
        repeat (2) @(posedge clk);
        reset_enter_time  = $realtime;
        // the watch records a change at this edge on the falling edge after it
        @(negedge clk);
        #0.01;
        ack_rise_at_enter = ack_rise_time;
        ack_fall_at_enter = ack_fall_time;
      end
      begin
        #(low_ps * 1.0e-3);
        rst_n = 1'b1;
      end
    join
    repeat (3) @(posedge clk);
    reset_leave_time = $realtime;
  endtask

  // Outcome of an access whose access phase began at begin_time, against the
  // last core reset. The effect is 0 for none seen, 1 for the written value
  // and 2 for a word that software never wrote. A write data register is
  // cleared by the reset, so a written value seen after it was written after
  // it.
  function automatic string judge_access(input string what,
                                         input real   begin_time,
                                         input real   end_time,
                                         input logic  done,
                                         input logic  err,
                                         input int    effect,
                                         input bit    cleared);
    bit after_ack;
    string where;
    where     = $sformatf("%s, access phase at %0.3f ns, core in reset %0.3f to %0.3f ns",
                          what, begin_time, reset_enter_time, reset_leave_time);
    after_ack = watch_present && ack_rise_at_enter >= begin_time && ack_fall_at_enter > ack_rise_at_enter;
    checks    = checks + 1;
    if (!done) begin
      fail({where, ": access did not end"});
      return "H";
    end
    if (effect == 2) begin
      fail({where, ": a word that software never wrote was found"});
      return "Z";
    end
    if (reset_enter_time > end_time) begin
      if (err !== 1'b0 || effect != (cleared ? 0 : 1)) begin
        fail($sformatf("%s: ended before the reset with pslverr %b and effect %0d", where, err, effect));
        return "L";
      end
      return "-";
    end
    if (begin_time >= reset_leave_time) begin
      note({where, ": began after the core left reset, not judged"});
      return "+";
    end
    if (begin_time >= reset_enter_time) begin
      if (err !== 1'b1) begin
        fail({where, ": began during the core reset and ended without pslverr"});
        return "K";
      end
      if (effect != 0) begin
        fail({where, ": began during the core reset and took effect"});
        return "W";
      end
      return "E";
    end
    if (cleared && effect != 0) begin
      fail({where, ": performed after the core reset"});
      return "W";
    end
    if (err === 1'b1)
      return effect == 0 ? "E" : "e";
    if (watch_present && !after_ack) begin
      fail({where, ": cut by the core reset and ended without pslverr"});
      return "K";
    end
    if (!cleared && effect != 1) begin
      fail({where, ": ended without pslverr and without effect"});
      return "N";
    end
    if (!watch_present) begin
      undecided = undecided + 1;
      return "u";
    end
    return "a";
  endfunction

  // ------------------------------------------------- APB reset cut
  // Table 0x30 defaults to target 0x40, which reads encapsulation entry 8.
  // Software writes target 0x40 with next hop 0x5000 in place of 0x4000, or
  // entry 8 with a new pattern.
  localparam logic [7:0] CUT_TABLE  = 8'h30;
  localparam logic [7:0] CUT_TARGET = 8'h40;
  localparam logic [7:0] CUT_ENCAP  = 8'd8;

  function automatic logic [63:0] cut_target(input bit written);
    return target_word(1'b1, TYPE_NEXT_HOP, 8'd0, CUT_ENCAP, written ? 40'h00_0000_5000 : 40'h00_0000_4000);
  endfunction

  function automatic logic [127:0] cut_encap(input bit written);
    return written ? encap_pattern(8'hE8) : encap_pattern(8'h08);
  endfunction

  function automatic logic [127:0] cut_data(input logic [3:0] mem);
    return (mem == MEM_TARGET) ? {64'd0, cut_target(1'b1)} : cut_encap(1'b1);
  endfunction

  function automatic logic [7:0] cut_addr(input logic [3:0] mem);
    return (mem == MEM_TARGET) ? CUT_TARGET : CUT_ENCAP;
  endfunction

  task automatic cut_tables_setup();
    table_write(MEM_ENCAP, CUT_ENCAP, cut_encap(1'b0));
    table_write(MEM_TARGET, CUT_TARGET, cut_target(1'b0));
    table_write(MEM_ROOT, CUT_TABLE, root_word(root_half(1'b0, 8'd0, 7'd0, 1'b1, CUT_TARGET),
                                               root_half(1'b0, 8'd0, 7'd0, 1'b1, CUT_TARGET)));
  endtask

  // a lookup through the entry: 0 as before, 1 as written, 2 anything else
  task automatic cut_lookup(input logic [3:0] mem, output int effect);
    logic [191:0] request;
    logic [256:0] unchanged;
    logic [256:0] written;
    request   = own_request(16'hC000 | 16'(plan_count), plan_count[0], CUT_TABLE);
    unchanged = direct_result(request, cut_target(1'b0), cut_encap(1'b0));
    written   = (mem == MEM_TARGET) ? direct_result(request, cut_target(1'b1), cut_encap(1'b0))
                                    : direct_result(request, cut_target(1'b0), cut_encap(1'b1));
    plan_add_either(request, unchanged, written, 0, 1'b0);
    run_to(plan_count, 2000, "lookup after a core reset");
    @(negedge clk);
    effect = (last_word === unchanged) ? 0 : (last_word === written) ? 1 : 2;
    if (effect != 0)
      table_write(mem, cut_addr(mem), (mem == MEM_TARGET) ? {64'd0, cut_target(1'b0)} : cut_encap(1'b0));
  endtask

  // write data, then the table write command back to back with no setup
  // phase, and rst_n falling offset_ns into its access phase
  task automatic cut_trial(input logic [3:0] mem, input real offset_ns, input real low_ns,
                           inout string outcomes);
    logic [127:0] data;
    logic [31:0]  rdata;
    logic         err;
    logic         done;
    int           words;
    int           effect;
    real          begin_time;
    real          end_time;
    data  = cut_data(mem);
    words = (mem == MEM_TARGET) ? 2 : 4;
    u_apb.idle(1);
    for (int w = 0; w < words - 1; w++)
      reg_write(REG_WDATA0 + 16'(4 * w), data[32 * w +: 32]);
    apb_access(1'b1, REG_WDATA0 + 16'(4 * (words - 1)), data[32 * (words - 1) +: 32], 4'hF,
               rdata, err, done, 1'b1, 1'b1);
    checks = checks + 1;
    if (!done || err !== 1'b0)
      fail("write data ahead of a cut table write command failed");
    begin_time = $realtime;
    end_time   = 0.0;
    fork
      begin
        apb_access(1'b1, REG_WCMD, {20'd0, mem, cut_addr(mem)}, 4'hF, rdata, err, done, 1'b0);
        end_time = $realtime;
      end
      core_pulse_at(begin_time + offset_ns, low_ns);
    join
    wait_core_reset_done();
    cut_lookup(mem, effect);
    outcomes = {outcomes, judge_access($sformatf("WCMD of memory %0d, rst_n low %0.2f ns from %0.2f ns into it",
                                                 mem, low_ns, offset_ns),
                                       begin_time, end_time, done, err, effect, 1'b0)};
  endtask

  // A write whose access phase begins delay_ns after rst_n falls: WDATA2
  // (kind 0), or a table write command of memory 9 (kind 1) or 10 (kind 2).
  task automatic within_trial(input int kind, input real delay_ns, input real low_ns,
                              inout string outcomes);
    logic [127:0] data;
    logic [3:0]   mem;
    logic [31:0]  value;
    logic [31:0]  rdata;
    logic         err;
    logic         done;
    int           lead;
    int           effect;
    real          begin_time;
    real          end_time;
    string        what;
    mem   = (kind == 1) ? MEM_TARGET : MEM_ENCAP;
    data  = cut_data(mem);
    value = 32'h2A2A_0000 | 32'(core_resets);
    if (kind != 0)
      for (int w = 0; w < ((kind == 1) ? 2 : 4); w++)
        reg_write(REG_WDATA0 + 16'(4 * w), data[32 * w +: 32]);
    u_apb.idle(1);
    lead       = int'(delay_ns / (2.0 * pclk_half) - 0.5) + 1;
    begin_time = $realtime + (lead + 1) * 2.0 * pclk_half;
    end_time   = 0.0;
    fork
      begin
        u_apb.idle(lead);
        if (kind == 0)
          apb_access(1'b1, REG_WDATA0 + 16'd8, value, 4'hF, rdata, err, done);
        else
          apb_access(1'b1, REG_WCMD, {20'd0, mem, cut_addr(mem)}, 4'hF, rdata, err, done);
        end_time = $realtime;
      end
      core_pulse_at(begin_time - delay_ns, low_ns);
    join
    wait_core_reset_done();
    if (kind == 0) begin
      reg_read(REG_WDATA0 + 16'd8, rdata);
      effect = (rdata === 32'd0) ? 0 : (rdata === value) ? 1 : 2;
      what   = "WDATA2 write";
    end else begin
      cut_lookup(mem, effect);
      what   = $sformatf("WCMD of memory %0d", mem);
    end
    outcomes = {outcomes, judge_access($sformatf("%s beginning %0.2f ns after rst_n fell for %0.2f ns",
                                                 what, delay_ns, low_ns),
                                       begin_time, end_time, done, err, effect, kind == 0)};
  endtask

  task automatic run_apb_reset_cut();
    string outcomes;
    string kind_name [3];
    real   low_ns;
    set_pclk(2.0);
    cut_tables_setup();
    set_pclk(10.0);
    watchdog_cycles = cycle + 1_200_000;
    undecided       = 0;
    kind_name       = '{"WDATA2", "WCMD 9", "WCMD 10"};
    note("outcomes: E pslverr and no effect, e pslverr and written, a no pslverr after the acknowledge fell, u no pslverr without the response watch, - reset after the access; faults: K no pslverr, W took effect, Z word never written, N no effect, L error before the reset, H access not ended");

    // a reset shorter than a pclk period just after the command's access phase began
    for (int m = 0; m < 2; m++) begin
      outcomes = "";
      cut_trial(m == 0 ? MEM_TARGET : MEM_ENCAP, 0.45, 2.5, outcomes);
      note($sformatf("WCMD of memory %0d, rst_n low 2.5 ns from 0.45 ns into it: %s", m == 0 ? 9 : 10, outcomes));
    end

    // a reset of one pclk period with the access phase beginning 1.6 ns into it
    for (int kind = 0; kind < 3; kind++) begin
      outcomes = "";
      within_trial(kind, 1.6, 10.4, outcomes);
      note($sformatf("%s beginning 1.6 ns after rst_n fell for 10.4 ns: %s", kind_name[kind], outcomes));
    end

    // resets of two to six clk cycles across the first two pclk cycles of the command
    for (int m = 0; m < 2; m++) begin
      for (int length = 2; length <= 6; length++) begin
        outcomes = "";
        for (int step = 0; step < 34; step++)
          cut_trial(m == 0 ? MEM_TARGET : MEM_ENCAP, 0.05 + 0.6 * step, length * 2.0 * clk_half, outcomes);
        note($sformatf("WCMD of memory %0d, rst_n low %0d cycles from 0.05 ns into it in steps of 0.6 ns: %s",
                       m == 0 ? 9 : 10, length, outcomes));
      end
    end

    // accesses beginning across resets of one to three pclk periods
    for (int periods = 1; periods <= 3; periods++) begin
      low_ns = periods * 10.0 + 0.4;
      for (int kind = 0; kind < 3; kind++) begin
        outcomes = "";
        for (int step = 0; 0.3 + 1.0 * step <= low_ns + 1.4; step++)
          within_trial(kind, 0.3 + 1.0 * step, low_ns, outcomes);
        note($sformatf("%s beginning 0.3 ns after rst_n fell for %0.1f ns, in steps of 1.0 ns: %s",
                       kind_name[kind], low_ns, outcomes));
      end
    end
    if (undecided != 0)
      note($sformatf("%0d accesses ended without pslverr after the reset began, not judged without the response watch",
                     undecided));
    check_counters("after the cut accesses");
  endtask

  // ------------------------------------------------ APB response hold
  // Reads of every register with core resets at offsets into them. The
  // response watch checks the clk side of the crossing, and each read that
  // ends without pslverr must return the value before the reset if it began
  // before, or the value after it.
  // a result after two passes and an exception, so that every counter moves
  task automatic response_traffic();
    logic [191:0] request;
    request = own_request(16'hE000 | 16'(plan_count), 1'b0, CUT_TABLE + 8'd1);
    plan_add(request, {STREAM_RES, 16'd0, request[REQ_HANDLE_LSB +: 16], request[REQ_FLOW_LSB +: 32],
                       2'd0, 3'd2, TYPE_NEXT_HOP, CUT_TABLE, CUT_ENCAP, 40'h00_0000_4000,
                       cut_encap(1'b0)}, -1);
    request = own_request(16'hE100 | 16'(plan_count), 1'b1, CUT_TABLE + 8'd2);
    plan_add(request, exception_result(request, REASON_NO_ROUTE, CUT_TABLE + 8'd2, 3'd1), -1);
    run_to(plan_count, 2000, "requests ahead of a cut read");
    wait_cycles(8);
  endtask

  task automatic run_apb_response_hold();
    logic [15:0] addr_list [11];
    logic [31:0] value_before;
    logic [31:0] value_after;
    logic [31:0] expected;
    logic [31:0] param;
    logic [31:0] rdata;
    logic        err;
    logic        done;
    logic [15:0] addr;
    int          trial;
    int          faults_before;
    real         begin_time;
    real         end_time;
    real         low_ns;
    real         offset;
    string       outcomes;
    string       result;

    set_pclk(2.0);
    cut_tables_setup();
    table_write(MEM_TARGET, CUT_TARGET + 8'd1, target_word(1'b1, TYPE_PEERING, CUT_TABLE, 8'd0, 40'd0));
    table_write(MEM_ROOT, CUT_TABLE + 8'd1, root_word(root_half(1'b0, 8'd0, 7'd0, 1'b1, CUT_TARGET + 8'd1),
                                                      root_half(1'b0, 8'd0, 7'd0, 1'b1, CUT_TARGET + 8'd1)));
    table_write(MEM_ROOT, CUT_TABLE + 8'd2, root_word(root_half(1'b0, 8'd0, 7'd0, 1'b0, 8'd0),
                                                      root_half(1'b0, 8'd0, 7'd0, 1'b0, 8'd0)));
    set_pclk(10.0);
    reg_read(REG_PARAM, param);
    watchdog_cycles = cycle + 600_000;
    undecided       = 0;
    addr_list = '{REG_ID, REG_PARAM, REG_WDATA0, REG_WDATA0 + 16'd4, REG_WDATA0 + 16'd8, REG_WDATA0 + 16'd12,
                  REG_WCMD, REG_CNT_REQ, REG_CNT_RES, REG_CNT_EXC, REG_CNT_RECIRC};
    if (watch_present)
      watch_enabled = 1'b1;
    else
      note("the response watch is not compiled in, so only pslverr and read data are checked");
    note("outcomes: E pslverr, a value read after the acknowledge fell, u no pslverr without the response watch, - reset after the read; faults: D wrong value, K no pslverr, L pslverr before the reset, H read not ended, ! response watch fault");

    trial = 0;
    for (int length = 0; length < 2; length++) begin
      low_ns   = (length == 0) ? 8.0 * clk_half : 25.3;
      outcomes = "";
      for (int step = 0; step < 90; step++) begin
        offset = -2.0 + 0.7 * step;
        addr   = addr_list[trial % 11];
        trial  = trial + 1;

        // register value before the reset, and after it
        value_before = 32'd0;
        value_after  = 32'd0;
        if (addr == REG_ID) begin
          value_before = ID_VALUE;
          value_after  = ID_VALUE;
        end else if (addr == REG_PARAM) begin
          value_before = param;
          value_after  = param;
        end else if (addr == REG_WCMD) begin
          table_write(MEM_TARGET, CUT_TARGET, cut_target(1'b0));
          value_before = {20'd0, MEM_TARGET, CUT_TARGET};
        end else if (addr >= REG_CNT_REQ) begin
          response_traffic();
          value_before = 32'(count_of(addr));
        end else begin
          value_before = 32'hB0D0_0000 | 32'(trial);
          reg_write(addr, value_before);
        end

        u_apb.idle(1);
        begin_time    = $realtime + 2.0 * pclk_half;
        end_time      = 0.0;
        faults_before = watch_faults;
        fork
          begin
            apb_access(1'b0, addr, 32'd0, 4'h0, rdata, err, done);
            end_time = $realtime;
          end
          core_pulse_at(begin_time + offset, low_ns);
        join
        wait_core_reset_done();
        wdata_known = 1'b0;

        expected = (begin_time < reset_enter_time) ? value_before : value_after;
        checks   = checks + 1;
        if (done && err === 1'b0 && rdata !== expected) begin
          fail($sformatf("read of %h with rst_n low %0.2f ns from %0.2f ns into it returned %h, expected %h",
                         addr, low_ns, offset, rdata, expected));
          result = "D";
        end else begin
          result = judge_access($sformatf("read of %h, rst_n low %0.2f ns from %0.2f ns into it",
                                          addr, low_ns, offset),
                                begin_time, end_time, done, err, 0, 1'b1);
        end
        if (watch_faults != faults_before)
          result = {result, "!"};
        outcomes = {outcomes, result};
      end
      note($sformatf("reads with rst_n low %0.2f ns from -2.0 ns into the access phase in steps of 0.7 ns: %s",
                     low_ns, outcomes));
    end
    watch_enabled = 1'b0;
    if (undecided != 0)
      note($sformatf("%0d reads ended without pslverr after the reset began, not judged without the response watch",
                     undecided));
    reg_expect(REG_ID, ID_VALUE, "ID after the cut reads");
  endtask

  // ------------------------------------------------ resets near an access
  // An access that begins within this many pclk cycles and as many clk
  // cycles after the core leaves reset may be refused.
  localparam int FIRST_TRANSFER_CYCLES = 4;

  localparam int RESET_LOG_N = 32;

  localparam int ACCESS_READ     = 0;
  localparam int ACCESS_REGISTER = 1;
  localparam int ACCESS_COMMAND  = 2;

  localparam int EFFECT_NONE   = 0;
  localparam int EFFECT_AFTER  = 1;
  localparam int EFFECT_WRONG  = 2;
  localparam int EFFECT_BEFORE = 3;

  // Core reset intervals, from the second rising clk edge after rst_n falls
  // to the third after it rises, with the acknowledge times that the
  // response watch had seen when the core entered reset
  real        reset_log_enter    [RESET_LOG_N];
  real        reset_log_leave    [RESET_LOG_N];
  real        reset_log_ack_rise [RESET_LOG_N];
  real        reset_log_ack_fall [RESET_LOG_N];
  int         reset_log_count    = 1;
  int         reset_log_pending  = -1;
  logic [1:0] reset_log_hist     = 2'b00;
  bit         reset_log_in       = 1'b1;

  initial begin
    for (int i = 0; i < RESET_LOG_N; i++) begin
      reset_log_enter[i]    = 0.0;
      reset_log_leave[i]    = (i == 0) ? 1.0e12 : 0.0;
      reset_log_ack_rise[i] = -1.0;
      reset_log_ack_fall[i] = -1.0;
    end
  end

  always @(posedge clk) begin : reset_log
    bit in_reset;
    int slot;
    in_reset = (reset_log_hist !== 2'b11);
    if (in_reset && !reset_log_in) begin
      slot = reset_log_count % RESET_LOG_N;
      reset_log_enter[slot]    = $realtime;
      reset_log_leave[slot]    = 1.0e12;
      reset_log_ack_rise[slot] = -1.0;
      reset_log_ack_fall[slot] = -1.0;
      reset_log_count          = reset_log_count + 1;
      reset_log_pending        = slot;
    end else if (!in_reset && reset_log_in) begin
      reset_log_leave[(reset_log_count - 1) % RESET_LOG_N] = $realtime;
    end
    reset_log_in   = in_reset;
    reset_log_hist = {reset_log_hist[0], rst_n | resets_blocked};
  end

  // The watch records a change at a rising edge on the falling edge after it.
  always @(negedge clk) begin : reset_log_ack
    if (reset_log_pending >= 0) begin
      #0.01;
      reset_log_ack_rise[reset_log_pending] = ack_rise_time;
      reset_log_ack_fall[reset_log_pending] = ack_fall_time;
      reset_log_pending = -1;
    end
  end

  function automatic int reset_log_slot(input int back);
    return (reset_log_count - 1 - back) % RESET_LOG_N;
  endfunction

  function automatic int reset_log_entries();
    return (reset_log_count < RESET_LOG_N) ? reset_log_count : RESET_LOG_N;
  endfunction

  function automatic string reset_log_text(input real from_time, input real to_time);
    string text;
    int    slot;
    text = "";
    for (int back = reset_log_entries() - 1; back >= 0; back--) begin
      slot = reset_log_slot(back);
      if (reset_log_enter[slot] <= to_time && reset_log_leave[slot] >= from_time) begin
        if (text != "")
          text = {text, ", "};
        text = {text, $sformatf("%0.3f to %0.3f ns", reset_log_enter[slot], reset_log_leave[slot])};
      end
    end
    return (text == "") ? "none" : text;
  endfunction

  // Outcomes that the rules allow to an access whose access phase began at
  // begin_time, with no tolerance at the reset boundaries. Without the
  // response watch, the acknowledge is taken as still high when a reset
  // entered less than a pclk and two clk periods after the access phase
  // began (a synchronizer of two flops each way) or more than four pclk
  // cycles before pready.
  function automatic bit crossing_allowed(input real  begin_time,
                                          input real  end_time,
                                          input int   access,
                                          input logic err,
                                          input int   effect);
    real clk_ns;
    real pclk_ns;
    real window;
    real prev_leave;
    real first_enter;
    int  first_slot;
    int  slot;
    bit  during;
    bit  met;
    bit  performable;
    bit  open_at_reset;
    clk_ns      = 2.0 * clk_half;
    pclk_ns     = 2.0 * pclk_half;
    window      = FIRST_TRANSFER_CYCLES * (pclk_ns + clk_ns);
    prev_leave  = -1.0e12;
    first_enter = 1.0e12;
    first_slot  = 0;
    during      = 1'b0;
    met         = 1'b0;
    for (int back = 0; back < reset_log_entries(); back++) begin
      slot = reset_log_slot(back);
      if (reset_log_enter[slot] <= begin_time) begin
        if (reset_log_leave[slot] > begin_time)
          during = 1'b1;
        else if (reset_log_leave[slot] > prev_leave)
          prev_leave = reset_log_leave[slot];
      end else if (reset_log_enter[slot] <= end_time && reset_log_enter[slot] < first_enter) begin
        met         = 1'b1;
        first_enter = reset_log_enter[slot];
        first_slot  = slot;
      end
    end

    if (effect == EFFECT_WRONG || (err !== 1'b0 && err !== 1'b1))
      return 1'b0;
    if (during)
      return err === 1'b1 && effect == EFFECT_NONE;
    if (!met) begin
      if (err === 1'b0)
        return effect == EFFECT_AFTER;
      return effect == EFFECT_NONE && begin_time - prev_leave <= window;
    end

    // The core takes a request at the earliest on the third clk edge after
    // the access phase began, so only then can it perform it before a reset.
    performable = first_enter > begin_time + 2.0 * clk_ns;
    if (err === 1'b1)
      return effect == EFFECT_NONE || (effect == EFFECT_BEFORE && performable);
    if (watch_present)
      open_at_reset = !(reset_log_ack_rise[first_slot] >= begin_time &&
                        reset_log_ack_fall[first_slot] > reset_log_ack_rise[first_slot]);
    else
      open_at_reset = first_enter < begin_time + pclk_ns + 2.0 * clk_ns ||
                      first_enter < end_time - 4.0 * pclk_ns;
    if (!performable || open_at_reset)
      return 1'b0;
    return (access == ACCESS_READ) ? effect == EFFECT_AFTER : effect != EFFECT_AFTER;
  endfunction

  // An access phase that begins within a clk period of a reset boundary may
  // also be refused, or performed with its effect.
  function automatic string crossing_judge(input string what,
                                           input real   begin_time,
                                           input real   end_time,
                                           input logic  done,
                                           input logic  err,
                                           input int    access,
                                           input int    effect);
    real   clk_ns;
    bit    near;
    bit    later;
    bit    ok;
    int    slot;
    string letter;
    string effect_text;
    clk_ns = 2.0 * clk_half;
    near   = 1'b0;
    later  = 1'b0;
    checks = checks + 1;
    for (int back = 0; back < reset_log_entries(); back++) begin
      slot = reset_log_slot(back);
      if (reset_log_enter[slot] <= end_time) begin
        if ((reset_log_enter[slot] - begin_time <= clk_ns && begin_time - reset_log_enter[slot] <= clk_ns) ||
            (reset_log_leave[slot] - begin_time <= clk_ns && begin_time - reset_log_leave[slot] <= clk_ns))
          near = 1'b1;
        if (reset_log_enter[slot] > begin_time + clk_ns)
          later = 1'b1;
      end
    end
    if (!done) begin
      fail($sformatf("%s, access phase at %0.3f ns: access did not end", what, begin_time));
      return "H";
    end

    ok = crossing_allowed(begin_time, end_time, access, err, effect) ||
         crossing_allowed(begin_time + clk_ns, end_time, access, err, effect) ||
         (near && !later && ((err === 1'b1 && effect == EFFECT_NONE) ||
                             (err === 1'b0 && effect == EFFECT_AFTER)));
    case (effect)
      EFFECT_NONE:   begin letter = (err === 1'b1) ? "e" : "n"; effect_text = "no effect";                 end
      EFFECT_AFTER:  begin letter = (err === 1'b1) ? "w" : "p"; effect_text = "its effect";                end
      EFFECT_BEFORE: begin letter = "b";                        effect_text = "the table entry written"; end
      default:       begin letter = "z";                        effect_text = "a value never written";   end
    endcase
    if (!ok) begin
      fail($sformatf("%s, access phase at %0.3f ns, ended at %0.3f ns with pslverr %b and %s; core in reset %s",
                     what, begin_time, end_time, err, effect_text,
                     reset_log_text(begin_time - 2.0 * pclk_half, end_time)));
      letter = letter.toupper();
    end
    return letter;
  endfunction

  // A table that the case leaves free defaults to a target with next hop
  // 0x4444.
  logic [7:0]   cross_table;
  logic [7:0]   cross_target;
  logic [7:0]   cross_encap;
  logic [63:0]  cross_entry;
  logic [127:0] cross_encap_data;
  bit           cross_ready = 1'b0;

  task automatic crossing_lookup(output int state);
    logic [191:0] request;
    logic [256:0] valid_word;
    logic [256:0] invalid_word;
    request      = own_request(16'hF000 | 16'(plan_count), plan_count[0], cross_table);
    valid_word   = direct_result(request, cross_entry, cross_encap_data);
    invalid_word = exception_result(request, REASON_NO_ROUTE, cross_table, 3'd1);
    plan_add_either(request, valid_word, invalid_word, 0, 1'b0);
    run_to(plan_count, 2000, "lookup of the target after a reset");
    @(negedge clk);
    state = (last_word === valid_word) ? 0 : (last_word === invalid_word) ? 1 : 2;
  endtask

  task automatic crossing_setup();
    int state;
    if (!cross_ready) begin
      cross_table      = free_word(int'(MEM_ROOT));
      cross_target     = free_word(int'(MEM_TARGET));
      cross_encap      = free_word(int'(MEM_ENCAP));
      cross_entry      = target_word(1'b1, TYPE_NEXT_HOP, 8'd0, cross_encap, 40'h00_0000_4444);
      cross_encap_data = encap_pattern(8'h44);
      table_write(MEM_ENCAP, cross_encap, cross_encap_data);
      table_write(MEM_TARGET, cross_target, {64'd0, cross_entry});
      table_write(MEM_ROOT, cross_table, root_word(root_half(1'b0, 8'd0, 7'd0, 1'b1, cross_target),
                                                   root_half(1'b0, 8'd0, 7'd0, 1'b1, cross_target)));
      cross_ready = 1'b1;
      note($sformatf("table %h defaults to target %h with next hop 4444", cross_table, cross_target));
    end
    crossing_lookup(state);
    if (state != 0)
      fail("target of the reset trials not valid before them");
  endtask

  // Once the resets are over, a WDATA3 write that begins in the first pclk
  // cycle after the refusal window must be performed. Read-backs of WDATA2
  // and WCMD and a lookup of the target then show what the access did. A
  // command performed after a reset writes the target with WDATA as reset,
  // which is not valid.
  task automatic crossing_readback(input  int          access,
                                   input  logic [31:0] value,
                                   output int          effect,
                                   inout  string       probes);
    real         window;
    real         leave;
    real         begin_time;
    real         end_time;
    logic [31:0] probe_value;
    logic [31:0] probe_data;
    logic [31:0] data2;
    logic [31:0] command;
    logic [31:0] rdata;
    logic        err;
    logic        done;
    int          probe_effect;
    int          state;

    while (rst_n !== 1'b1 || rst_hist !== 3'b111)
      @(posedge clk);
    @(posedge clk);
    rebase_armed = 1'b0;
    wdata_known  = 1'b0;

    window = FIRST_TRANSFER_CYCLES * 2.0 * (pclk_half + clk_half);
    leave  = reset_log_leave[reset_log_slot(0)];
    u_apb.idle(1);
    while ($realtime + 2.0 * pclk_half <= leave + window)
      u_apb.idle(1);
    probe_value = 32'hC3C3_0000 | 32'(core_resets);
    begin_time  = $realtime + 2.0 * pclk_half;
    apb_access(1'b1, REG_WDATA0 + 16'd12, probe_value, 4'hF, rdata, err, done);
    end_time    = $realtime;
    reg_read(REG_WDATA0 + 16'd12, probe_data);
    probe_effect = (probe_data === probe_value) ? EFFECT_AFTER : (probe_data === 32'd0) ? EFFECT_NONE : EFFECT_WRONG;
    probes = {probes, crossing_judge("WDATA3 write after the refusal window", begin_time, end_time, done, err,
                                     ACCESS_REGISTER, probe_effect)};

    reg_read(REG_WDATA0 + 16'd8, data2);
    reg_read(REG_WCMD, command);
    crossing_lookup(state);
    if (access == ACCESS_REGISTER) begin
      if (command !== 32'd0 || state != 0)
        effect = EFFECT_WRONG;
      else
        effect = (data2 === value) ? EFFECT_AFTER : (data2 === 32'd0) ? EFFECT_NONE : EFFECT_WRONG;
    end else begin
      if (data2 !== 32'd0)
        effect = EFFECT_WRONG;
      else if (command === {20'd0, MEM_TARGET, cross_target} && state == 1)
        effect = EFFECT_AFTER;
      else if (command === 32'd0 && state == 1)
        effect = EFFECT_BEFORE;
      else if (command === 32'd0 && state == 0)
        effect = EFFECT_NONE;
      else
        effect = EFFECT_WRONG;
    end

    if (state != 0) begin
      table_write(MEM_TARGET, cross_target, {64'd0, cross_entry});
      crossing_lookup(state);
      if (state != 0)
        fail("target of the reset trials not restored");
    end
  endtask

  // ------------------------------------------------- two core resets
  real pair_delay_min = 1.0e12;
  real pair_delay_max = -1.0e12;

  // A first core reset, in half the trials met by an ID read, then a WDATA2
  // write or a WCMD of memory 9 whose access phase begins delay pclk cycles
  // after the core left it, and a second reset falling second_offset ns
  // from that access phase.
  task automatic pair_trial(input  int    access,
                            input  real   second_offset,
                            input  int    delay,
                            input  real   first_low,
                            input  int    second_cycles,
                            input  bit    meeting,
                            input  real   meeting_offset,
                            inout  string outcomes,
                            inout  string meetings,
                            inout  string probes);
    real         pclk_ns;
    real         clk_ns;
    real         start;
    real         first_fall;
    real         first_leave;
    real         target_time;
    real         main_begin;
    real         main_end;
    real         meet_begin;
    real         meet_end;
    logic [31:0] value;
    logic [31:0] rdata;
    logic [31:0] meet_data;
    logic        err;
    logic        done;
    logic        meet_err;
    logic        meet_done;
    int          effect;
    string       what;
    string       met_text;

    pclk_ns = 2.0 * pclk_half;
    clk_ns  = 2.0 * clk_half;
    value   = 32'h5A5A_0000 | 32'(core_resets);
    u_apb.idle(1);
    start       = $realtime;
    meet_begin  = start + 3.0 * pclk_ns;
    first_fall  = meeting ? meet_begin + meeting_offset : start + 1.0;
    first_leave = first_fall + first_low + 2.5 * clk_ns;

    // The second reset falls after the core has left the first.
    target_time = first_leave + delay * pclk_ns;
    if (target_time + second_offset < first_leave + 1.5 * clk_ns)
      target_time = first_leave + 1.5 * clk_ns - second_offset;
    main_begin = start + pclk_ns * $ceil((target_time - start) / pclk_ns);
    meet_end   = 0.0;
    meet_done  = 1'b0;
    meet_err   = 1'b0;
    meet_data  = '0;
    main_end   = 0.0;
    fork
      core_pulse_at(first_fall, first_low);
      begin
        if (meeting) begin
          u_apb.idle(2);
          apb_access(1'b0, REG_ID, 32'd0, 4'h0, meet_data, meet_err, meet_done);
          meet_end = $realtime;
        end
        if ($realtime + pclk_ns > main_begin - 0.001)
          main_begin = $realtime + pclk_ns;
        else
          u_apb.idle(int'((main_begin - pclk_ns - $realtime) / pclk_ns));
        main_begin = $realtime + pclk_ns;
        fork
          begin
            if (access == ACCESS_REGISTER)
              apb_access(1'b1, REG_WDATA0 + 16'd8, value, 4'hF, rdata, err, done);
            else
              apb_access(1'b1, REG_WCMD, {20'd0, MEM_TARGET, cross_target}, 4'hF, rdata, err, done);
            main_end = $realtime;
          end
          core_pulse_at(main_begin + second_offset, second_cycles * clk_ns);
        join
      end
    join

    crossing_readback(access, value, effect, probes);
    first_leave = reset_log_leave[reset_log_slot(1)];
    if (main_begin - first_leave < pair_delay_min)
      pair_delay_min = main_begin - first_leave;
    if (main_begin - first_leave > pair_delay_max)
      pair_delay_max = main_begin - first_leave;
    if (meeting)
      meetings = {meetings, crossing_judge("ID read meeting the first core reset", meet_begin, meet_end,
                                           meet_done, meet_err, ACCESS_READ,
                                           (meet_err === 1'b0) ? ((meet_data === ID_VALUE) ? EFFECT_AFTER
                                                                                            : EFFECT_WRONG)
                                                               : EFFECT_NONE)};
    what = "WCMD of memory 9";
    if (access == ACCESS_REGISTER)
      what = "WDATA2 write";
    met_text = "";
    if (meeting)
      met_text = " met by a read";
    outcomes = {outcomes, crossing_judge($sformatf("%s %0.2f ns after the core left a reset of %0.2f ns%s, second reset of %0d clk cycles falling %0.3f ns from the access phase",
                                                   what, main_begin - first_leave, first_low, met_text,
                                                   second_cycles, second_offset),
                                         main_begin, main_end, done, err, access, effect)};
  endtask

  task automatic run_core_reset_pair();
    string register_outcomes;
    string command_outcomes;
    string meetings;
    string probes;
    real   pclk_ns;
    real   clk_ns;
    real   step_ns;
    real   first_low;
    real   meeting_offset;
    int    steps;

    set_pclk(2.0);
    crossing_setup();
    set_pclk(10.0);
    pclk_ns = 2.0 * pclk_half;
    clk_ns  = 2.0 * clk_half;
    step_ns = clk_ns / 4.0;
    steps   = int'($floor(1.5 * pclk_ns / step_ns)) + 1;
    watchdog_cycles = cycle + 800 * steps * 2 + 50_000;
    watch_enabled   = watch_present;
    register_outcomes = "";
    command_outcomes  = "";
    meetings          = "";
    probes   = "";
    note("outcomes: e pslverr and no effect, p performed, b table written before the reset, n no pslverr and no effect (allowed only if the acknowledge fell before the reset), w pslverr and its effect, z a value never written; upper case is a fault");

    // Delay, second reset length and the read alternate along the sweep,
    // and the first reset length and the read's offset are drawn.
    for (int step = 0; step < steps; step++) begin
      for (int kind = 0; kind < 2; kind++) begin
        first_low      = 2.0 * clk_ns + (2.0 * pclk_ns - 2.0 * clk_ns) * (main_rand() % 1000) / 999.0;
        meeting_offset = -(first_low + 1.5 * clk_ns) + (first_low + 1.5 * clk_ns + 2.0 * pclk_ns) * (main_rand() % 1000) / 999.0;
        if (kind == 0)
          pair_trial(ACCESS_REGISTER, -pclk_ns + step * step_ns, (3 * step) % 10, first_low,
                     2 + step % 5, step % 2 == 1, meeting_offset, register_outcomes, meetings, probes);
        else
          pair_trial(ACCESS_COMMAND, -pclk_ns + step * step_ns, (3 * step + 5) % 10, first_low,
                     2 + (step + 2) % 5, step % 2 == 0, meeting_offset, command_outcomes, meetings, probes);
      end
    end
    note($sformatf("access phases %0.2f to %0.2f ns after the core left the first reset",
                   pair_delay_min, pair_delay_max));
    note($sformatf("WDATA2 writes with a second reset falling from %0.1f to %0.1f ns from the access phase in steps of %0.3f ns: %s",
                   -pclk_ns, pclk_ns / 2.0, step_ns, register_outcomes));
    note($sformatf("WCMD of memory 9 in the same trials: %s", command_outcomes));
    note($sformatf("ID reads meeting the first reset: %s", meetings));
    note($sformatf("WDATA3 writes after the refusal window: %s", probes));
    watch_enabled = 1'b0;
    check_counters("after the core reset pairs");
  endtask

  // -------------------------------------- APB reset inside a core reset
  // rst_n falls 1 ns after a pclk edge, presetn is low for three pclk
  // periods from the next falling pclk edge, and rst_n rises rise_offset ns
  // from presetn. The access phase begins at the first pclk edge after
  // presetn rises, with WDATA0 and WDATA1 holding the target's entry.
  task automatic apb_inside_trial(input  int    access,
                                  input  real   rise_offset,
                                  inout  string outcomes,
                                  inout  string probes);
    real         pclk_ns;
    real         start;
    real         begin_time;
    real         end_time;
    logic [31:0] value;
    logic [31:0] rdata;
    logic        err;
    logic        done;
    int          effect;
    string       what;

    pclk_ns = 2.0 * pclk_half;
    value   = 32'hA5A5_0000 | 32'(core_resets);
    write_wdata(MEM_TARGET, {64'd0, cross_entry});
    u_apb.idle(1);
    start      = $realtime;
    begin_time = start + 4.0 * pclk_ns;
    end_time   = 0.0;
    fork
      core_pulse_at(start + 1.0, 3.5 * pclk_ns + rise_offset - 1.0);
      pulse_apb_reset(3);
      begin
        u_apb.idle(3);
        if (access == ACCESS_REGISTER)
          apb_access(1'b1, REG_WDATA0 + 16'd8, value, 4'hF, rdata, err, done);
        else
          apb_access(1'b1, REG_WCMD, {20'd0, MEM_TARGET, cross_target}, 4'hF, rdata, err, done);
        end_time = $realtime;
      end
    join

    crossing_readback(access, value, effect, probes);
    what = "WCMD of memory 9";
    if (access == ACCESS_REGISTER)
      what = "WDATA2 write";
    outcomes = {outcomes, crossing_judge($sformatf("%s after an APB reset, rst_n rising %0.3f ns from presetn",
                                                   what, rise_offset),
                                         begin_time, end_time, done, err, access, effect)};
  endtask

  task automatic run_apb_reset_in_core_reset();
    string outcomes;
    string probes;
    real   pclk_ns;
    real   step_ns;
    int    steps;

    set_pclk(2.0);
    crossing_setup();
    set_pclk(10.0);
    pclk_ns = 2.0 * pclk_half;
    step_ns = 0.3;
    steps   = int'($floor(5.0 * pclk_ns / step_ns)) + 1;
    watchdog_cycles = cycle + 800 * steps + 50_000;
    watch_enabled   = watch_present;
    outcomes = "";
    probes   = "";
    note("outcomes: e pslverr and no effect, p performed, b table written before the reset, w pslverr and its effect, z a value never written; upper case is a fault");
    for (int step = 0; step < steps; step++)
      apb_inside_trial((step % 2 == 0) ? ACCESS_REGISTER : ACCESS_COMMAND, -pclk_ns + step * step_ns,
                       outcomes, probes);
    note($sformatf("WDATA2 write (even) and WCMD of memory 9 (odd) beginning after an APB reset of three pclk periods, rst_n rising from %0.1f ns from presetn in steps of %0.1f ns: %s",
                   -pclk_ns, step_ns, outcomes));
    note($sformatf("WDATA3 writes after the refusal window: %s", probes));
    watch_enabled = 1'b0;
    check_counters("after the APB resets inside core resets");
  endtask

  // --------------------------------------------------------- test mode
  // With test_mode high and scan_en low the reset pins are blocked at their
  // synchronizers, so pulses on rst_n and presetn must change nothing.
  task automatic run_test_mode();
    int          base;
    int          count;
    int          pulse_cycles;
    int          accepted_low;
    int          words_low;
    logic [31:0] rdata;
    logic        err;
    logic        done;

    set_pclk(2.0);
    load_tables();
    set_pclk(10.0);
    reg_write(REG_WDATA0 + 12, 32'h7E57_0003);
    wdata_known = 1'b0;

    base = plan_count;
    plan_add_case_repeated(1500);
    count = plan_count - base;
    watchdog_cycles = cycle + 60 * count + 100_000;
    set_source(SOURCE_FULL, 0, 0);
    set_sink(1'b1, 90, 0, 0, 0);
    set_sink(1'b0, 90, 0, 0, 0);
    src_limit = plan_count;

    @(negedge clk);
    test_mode           = 1'b1;
    resets_blocked      = 1'b1;
    u_apb.reset_blocked = 1'b1;

    // rst_n pulsed under traffic, with an APB read while it is low
    wait_accepted(base + count / 3, 60 * count, "traffic before rst_n is pulsed in test mode");
    pulse_cycles = cycles_for(300.0);
    fork
      begin
        @(negedge clk);
        rst_n        = 1'b0;
        accepted_low = src_idx;
        words_low    = out_idx;
        repeat (pulse_cycles) @(negedge clk);
        rst_n        = 1'b1;
        accepted_low = src_idx - accepted_low;
        words_low    = out_idx - words_low;
      end
      begin
        u_apb.idle(3);
        reg_expect(REG_WDATA0 + 12, 32'h7E57_0003, "WDATA3 read while rst_n is low in test mode");
        checks = checks + 1;
        if (rst_n !== 1'b0)
          fail("read while rst_n is low in test mode did not end before rst_n rose");
      end
    join
    note($sformatf("rst_n low for %0d cycles in test mode: %0d requests accepted, %0d words received",
                   pulse_cycles, accepted_low, words_low));
    checks = checks + 1;
    if (2 * accepted_low < pulse_cycles || 2 * words_low < pulse_cycles)
      fail("traffic slowed while rst_n was low in test mode");
    run_to(plan_count, 60 * count, "traffic after rst_n was pulsed in test mode");
    check_counters("after rst_n was pulsed in test mode");
    reg_expect(REG_WDATA0 + 12, 32'h7E57_0003, "WDATA3 after rst_n was pulsed in test mode");

    // presetn pulsed across one access and through three more
    u_apb.idle(1);
    fork
      begin
        u_apb.idle(1);
        @(negedge pclk);
        presetn = 1'b0;
        repeat (60) @(negedge pclk);
        presetn = 1'b1;
      end
      begin
        apb_access(1'b0, REG_CNT_REQ, 32'd0, 4'h0, rdata, err, done);
        checks = checks + 1;
        if (!done || err !== 1'b0 || rdata !== 32'(req_count))
          fail($sformatf("CNT_REQ read across a presetn pulse in test mode: done %b pslverr %b data %0d, expected %0d",
                         done, err, rdata, req_count));
        reg_write(REG_WDATA0 + 4, 32'h7E57_0001);
        reg_expect(REG_WDATA0 + 4, 32'h7E57_0001, "WDATA1 written while presetn is low in test mode");
        reg_expect(REG_ID, ID_VALUE, "ID read while presetn is low in test mode");
        checks = checks + 1;
        if (presetn !== 1'b0)
          fail("accesses while presetn is low in test mode did not end before presetn rose");
      end
    join
    wdata_known = 1'b0;

    // out of test mode both pins reset again
    @(negedge clk);
    test_mode           = 1'b0;
    resets_blocked      = 1'b0;
    u_apb.reset_blocked = 1'b0;
    u_apb.idle(2);
    pulse_apb_reset(4);
    @(posedge pclk);
    reg_expect(REG_ID, ID_VALUE, "ID read after an APB reset that follows test mode");
    pulse_core_reset(cycles_for(100.0), plan_count, plan_count);
    wait_core_reset_done();
    check_reset_values("after a core reset that follows test mode");
    plan_add_case(0, 40);
    run_to(plan_count, 20_000, "traffic after test mode");
    check_counters("after test mode");
  endtask

  // ====================================================================
  // Main sequence
  // ====================================================================
  function automatic string case_for(input string test);
    case (test)
      "trie_depth", "apb_reset_cut", "apb_response_hold", "core_reset_pair", "apb_reset_in_core_reset",
      "depth_and_crossing", "pairs_and_crossing": return "walks";
      "workload_mix13", "workload_mix14", "latency", "exceptions", "walks",
      "table_writes", "core_reset", "apb_reset", "short_core_reset": return test;
      "walk_pairs", "test_mode": return "walks";
      default: return "";
    endcase
  endfunction

  initial begin
    rst_n        = 1'b0;
    presetn      = 1'b0;
    s_req_tvalid = 1'b0;
    s_req_tdata  = '0;
    m_res_tready = 1'b0;
    m_exc_tready = 1'b0;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
    for (int w = 0; w < 4; w++)
      wdata_shadow[w] = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if ($value$plusargs("seed=%d", seed)) begin
      main_state = 32'h1234_5678 ^ (32'h9E37_79B9 * seed);
      core_state = 32'h8765_4321 ^ (32'h85EB_CA6B * seed);
    end
    if (case_for(test_name) == "")
      stop_run($sformatf("unknown test '%s'", test_name));
    $display("NOTE  test %s, clk period %0.3f ns, seed %0d", test_name, 2.0 * clk_half, seed);
    load_case(case_for(test_name));

    // both resets, then both released. The core reset meets the APB reset,
    // so an access that begins until eight pclk cycles and twelve clk
    // cycles after the APB side leaves reset (three pclk edges after presetn
    // rises) may be refused (interface, First transfer after a reset). The
    // first access begins after that window and at least 20 clk cycles
    // after rst_n rises.
    repeat (12) @(posedge clk);
    repeat (3) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3 + 8) @(posedge pclk);
    repeat (20) @(posedge clk);
    u_apb.idle(1);
    checking     = 1'b1;
    apb_checking = 1'b1;
    if (s_req_tready !== 1'b1)
      fail("s_req_tready low after reset");

    case (test_name)
      "trie_depth":        run_trie_depth();
      "apb_reset_cut":     run_apb_reset_cut();
      "apb_response_hold": run_apb_response_hold();
      "core_reset_pair":         run_core_reset_pair();
      "apb_reset_in_core_reset": run_apb_reset_in_core_reset();
      // The bench list holds at most twelve runs, and a respin adds one, so
      // the sign-off takes the walk pairs and the crossing runs as one run.
      "depth_and_crossing": begin
        run_trie_depth();
        run_apb_reset_cut();
        run_apb_response_hold();
      end
      "pairs_and_crossing": begin
        run_walk_pairs();
        run_trie_depth();
        run_apb_reset_cut();
        run_apb_response_hold();
      end
      "workload_mix13",
      "workload_mix14":   run_workload();
      "latency":          run_latency();
      "exceptions":       run_exceptions();
      "walks":            run_walks();
      "table_writes":     run_table_writes();
      "core_reset":       run_core_reset();
      // The reset pairs run with the reset runs, beside the longest run of
      // the gate-level list.
      "apb_reset": begin
        run_apb_reset();
        run_apb_reset_in_core_reset();
      end
      "short_core_reset": begin
        run_short_core_reset();
        run_core_reset_pair();
      end
      "walk_pairs":       run_walk_pairs();
      "test_mode":        run_test_mode();
      default:            fail("no run");
    endcase

    wait_cycles(20);
    if (m_res_tvalid !== 1'b0 || m_exc_tvalid !== 1'b0)
      fail("words left over at the end of the run");
    finish_run();
  end

endmodule
