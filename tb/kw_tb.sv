// Kwango-MoE top-level testbench

module kw_tb;
  import kw_tb_pkg::*;

  // clocks and resets
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic prst_n = 0;
  real period_ns = 1.176;
  real pclk_period_ns = 10.0;

  // ports
  logic src_in_valid = 0;
  logic src_in_ready;
  logic [255:0] src_in_data = '0;
  logic src_out_valid;
  logic src_out_ready = 0;
  logic [255:0] src_out_data;
  logic xbar_tx_valid;
  logic [255:0] xbar_tx_data;
  logic [2:0] xbar_tx_dest;
  logic [4:0] xbar_tx_tag;
  logic [2:0] xbar_tx_flit;
  logic xbar_tx_combine;
  logic xbar_tx_credit;
  logic xbar_rx_valid;
  logic [255:0] xbar_rx_data;
  logic [2:0] xbar_rx_expert;
  logic [4:0] xbar_rx_tag;
  logic [2:0] xbar_rx_flit;
  logic xbar_rx_combine;
  logic xbar_rx_credit;
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic pmu_cmb_req;
  logic pmu_cmb_ack;
  logic irq;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  kwango_moe dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .prst_n(prst_n),
    .src_in_valid(src_in_valid),
    .src_in_ready(src_in_ready),
    .src_in_data(src_in_data),
    .src_out_valid(src_out_valid),
    .src_out_ready(src_out_ready),
    .src_out_data(src_out_data),
    .xbar_tx_valid(xbar_tx_valid),
    .xbar_tx_data(xbar_tx_data),
    .xbar_tx_dest(xbar_tx_dest),
    .xbar_tx_tag(xbar_tx_tag),
    .xbar_tx_flit(xbar_tx_flit),
    .xbar_tx_combine(xbar_tx_combine),
    .xbar_tx_credit(xbar_tx_credit),
    .xbar_rx_valid(xbar_rx_valid),
    .xbar_rx_data(xbar_rx_data),
    .xbar_rx_expert(xbar_rx_expert),
    .xbar_rx_tag(xbar_rx_tag),
    .xbar_rx_flit(xbar_rx_flit),
    .xbar_rx_combine(xbar_rx_combine),
    .xbar_rx_credit(xbar_rx_credit),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .pmu_cmb_req(pmu_cmb_req),
    .pmu_cmb_ack(pmu_cmb_ack),
    .irq(irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  kw_apb_driver apb (
    .pclk(pclk),
    .prst_n(prst_n),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  kw_xbar_model xbar (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .xbar_tx_valid(xbar_tx_valid),
    .xbar_tx_data(xbar_tx_data),
    .xbar_tx_dest(xbar_tx_dest),
    .xbar_tx_tag(xbar_tx_tag),
    .xbar_tx_flit(xbar_tx_flit),
    .xbar_tx_combine(xbar_tx_combine),
    .xbar_tx_credit(xbar_tx_credit),
    .xbar_rx_valid(xbar_rx_valid),
    .xbar_rx_data(xbar_rx_data),
    .xbar_rx_expert(xbar_rx_expert),
    .xbar_rx_tag(xbar_rx_tag),
    .xbar_rx_flit(xbar_rx_flit),
    .xbar_rx_combine(xbar_rx_combine),
    .xbar_rx_credit(xbar_rx_credit)
  );

  kw_regulator_model regulator (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .pmu_cmb_req(pmu_cmb_req),
    .pmu_cmb_ack(pmu_cmb_ack)
  );

  kw_scoreboard scoreboard (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .src_out_valid(src_out_valid),
    .src_out_ready(src_out_ready),
    .src_out_data(src_out_data)
  );

  // run settings
  string test_name = "workload";
  int seed = 1;
  longint max_cycles = 400000;
  bit [31:0] ctrl_value = 32'h1;
  kw_token last_use[32];

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    seed_random(seed);
  end

  // generate the clocks, pclk at an unrelated phase
  initial begin
    #0.1;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.3;
    forever begin
      #(pclk_period_ns / 2.0);
      pclk = ~pclk;
    end
  end

  always @(negedge clk)
    cycle++;

  // stop a run that hangs
  always @(posedge clk) begin
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, max_cycles));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // forget the tokens in flight at rst_n
  always @(negedge rst_n) begin
    reset_expectations();
    foreach (last_use[t])
      last_use[t] = null;
    xbar.credit_limit = 16;
    ctrl_value = 32'h1;
  end

  // source driver
  kw_token source_queue[$];
  kw_token source_token;
  kw_token source_previous;
  int source_position;
  int source_gap_percent;

  always @(posedge clk) begin
    if (!rst_n) begin
      src_in_valid <= 0;
      source_token = null;
      source_previous = null;
      source_position = 0;
    end else begin
      if (src_in_valid && src_in_ready && source_token != null) begin
        if (source_position == 0) begin
          header_accepted(source_token);
          source_previous = last_use[source_token.tag];
          last_use[source_token.tag] = source_token;
        end
        if (source_position == 2)
          check_slot_free(source_token, source_previous);
        source_position++;
        if (source_position == 9) begin
          source_token = null;
          source_position = 0;
        end
      end

      // hold a flit until it is taken
      if (!(src_in_valid && !src_in_ready)) begin
        if (source_token == null && source_queue.size() > 0) begin
          source_token = source_queue.pop_front();
          source_position = 0;
        end
        if (source_token != null && !chance(source_gap_percent)) begin
          src_in_valid <= 1;
          src_in_data <= (source_position == 0) ? source_token.header : source_token.data[source_position - 1];
        end else begin
          src_in_valid <= 0;
        end
      end
    end
  end

  // A header whose buffer slot is occupied is taken in with at most its first
  // data flit, so its second data flit must wait for the previous use's last copy.
  function automatic void check_slot_free(kw_token token, kw_token previous);
    if (previous != null && previous.flits_seen < 8 * previous.copies())
      fail($sformatf("data flit 1 of tag %0d (token %0d) taken in before the previous use (token %0d) sent its last copy, %0d of %0d flits out",
                     token.tag, token.serial, previous.serial, previous.flits_seen, 8 * previous.copies()));
  endfunction

  function automatic bit source_idle();
    return source_queue.size() == 0 && source_token == null;
  endfunction

  // count the cycles in which nothing is left to check
  int idle_cycles;

  always @(posedge clk) begin
    if (source_idle() && dispatch_queue.size() == 0 && results_pending() == 0 && xbar.quiet() &&
        xbar.rx_credits == RX_DEPTH && !src_out_valid)
      idle_cycles++;
    else
      idle_cycles = 0;
  end

  function automatic void report_busy(string what, int timeout);
    fail($sformatf("%s: not idle after %0d cycles: %0d tokens queued, %0d flits to dispatch, %0d results due, %0d returns held, %0d injected, %0d dispatch credits out, %0d return credits held",
                   what, timeout, source_queue.size(), dispatch_queue.size(), results_pending(),
                   xbar.pending.size(), xbar.inject.size(), xbar.outstanding, xbar.rx_credits));
  endfunction

  // result sink
  int sink_stall_percent;
  bit sink_block;

  always @(posedge clk)
    src_out_ready <= !sink_block && !chance(sink_stall_percent);

  // Check that no port takes a transfer while rst_n holds it. The ports must be
  // quiet from the third clk edge after rst_n falls, so the first sample taken
  // with them quiet is at the fourth edge.
  localparam int QUIET_SAMPLE_EDGE = 4;
  int low_edges;
  int high_edges;

  always @(posedge clk) begin
    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
      if (low_edges >= QUIET_SAMPLE_EDGE)
        check_ports_quiet($sformatf("at clk edge %0d after rst_n fell", low_edges));
    end else if (low_edges > 0) begin
      high_edges++;
      if (low_edges >= QUIET_SAMPLE_EDGE)
        check_ports_quiet($sformatf("at clk edge %0d after rst_n rose", high_edges));
      if (high_edges >= 2)
        low_edges = 0;
    end
  end

  function automatic void check_ports_quiet(string when);
    if (src_in_ready || src_out_valid || xbar_tx_valid || xbar_rx_credit)
      fail($sformatf("port active %s: src_in_ready %0b src_out_valid %0b xbar_tx_valid %0b xbar_rx_credit %0b", when,
                     src_in_ready, src_out_valid, xbar_tx_valid, xbar_rx_credit));
  endfunction

  // per-cycle history for the workload figures
  bit recording;
  bit history_tx[$];
  bit history_rx[$];
  bit history_offered[$];
  realtime history_time[$];

  always @(posedge clk) begin
    if (recording) begin
      history_tx.push_back(xbar_tx_valid);
      history_rx.push_back(xbar_rx_valid);
      history_offered.push_back(xbar.offered);
      history_time.push_back($realtime);
    end
  end

  // ------------------------------------------------------------------
  // helpers

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic pclocks(int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] value);
    apb.write(address, value);
    if (address[11:2] == REG_IRQ_STATUS[11:2])
      exp_irq &= ~value[4:0];
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] value);
    apb.read(address, value);
  endtask

  task automatic reg_expect(bit [11:0] address, bit [31:0] mask, bit [31:0] value, string name);
    apb.compare(address, mask, value, name);
  endtask

  function automatic real engine_reset_ns();
    return (16.0 * period_ns > 80.0) ? 16.0 * period_ns : 80.0;
  endfunction

  // assert the resets at a random phase and hold them for the given lengths
  task automatic apply_reset(bit engine, bit apb_side, real engine_ns, real apb_ns);
    #(real'(rand_range(0, 999)) * 0.001 * period_ns);
    if (engine)
      rst_n = 0;
    if (apb_side)
      prst_n = 0;
    fork
      begin
        if (engine) begin
          #(engine_ns);
          rst_n = 1;
        end
      end
      begin
        if (apb_side) begin
          #(apb_ns);
          prst_n = 1;
        end
      end
    join
  endtask

  // both resets, then wait until APB accesses complete normally
  task automatic full_reset();
    apply_reset(1, 1, engine_reset_ns(), 40.0);
    pclocks(8);
    clocks(4);
  endtask

  task automatic start_run();
    bit [31:0] value;
    rst_n = 0;
    prst_n = 0;
    #(120.0);
    prst_n = 1;
    rst_n = 1;
    pclocks(8);
    reg_read(REG_CAPABILITY, value);
    if (value[7:0] < 4 || value[7:0] > 8) begin
      fail($sformatf("CAPABILITY lanes field %0d is outside 4 to 8", value[7:0]));
      lanes = 8;
    end else begin
      lanes = int'(value[7:0]);
    end
    note($sformatf("test %s, seed %0d, period %0.3f ns, %0d lanes", test_name, seed, period_ns, lanes));
  endtask

  task automatic send(kw_token token);
    source_queue.push_back(token);
  endtask

  task automatic wait_dispatched(int timeout);
    int waited = 0;
    while (!(source_idle() && dispatch_queue.size() == 0) && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= timeout)
      fail($sformatf("tokens not dispatched after %0d cycles (%0d queued, %0d flits expected)", timeout,
                     source_queue.size(), dispatch_queue.size()));
    clocks(2);
  endtask

  task automatic wait_idle(int timeout, string what);
    longint start;
    start = cycle;
    idle_cycles = 0;
    while (idle_cycles < 24 && cycle - start < timeout)
      @(posedge clk);
    if (idle_cycles < 24)
      report_busy(what, timeout);
  endtask

  task automatic check_counters(string when);
    reg_expect(REG_CNT_TOKENS, '1, 32'(exp_tokens), {"CNT_TOKENS ", when});
    reg_expect(REG_CNT_RESULTS, '1, 32'(exp_results), {"CNT_RESULTS ", when});
    reg_expect(REG_CNT_HDR_ERROR, 32'hFFFF, 32'(exp_hdr_error), {"CNT_HDR_ERROR ", when});
    reg_expect(REG_CNT_RX_OFF, 32'hFFFF, 32'(exp_rx_off), {"CNT_RX_OFF ", when});
    reg_expect(REG_CNT_RX_UNMATCHED, 32'hFFFF, 32'(exp_rx_unmatched), {"CNT_RX_UNMATCHED ", when});
  endtask

  task automatic wait_power_state(int state, int timeout_polls, output int seen);
    bit [31:0] status;
    int polls = 0;
    do begin
      reg_read(REG_PWR_STATUS, status);
      polls++;
    end while (int'(status[2:0]) != state && polls < timeout_polls);
    seen = int'(status[2:0]);
    if (seen != state)
      fail($sformatf("PWR_STATUS state %0d after %0d polls, expected %0d", seen, polls, state));
    if (status[4] != (state == 3))
      fail($sformatf("PWR_STATUS on bit %0b in state %0d", status[4], seen));
  endtask

  task automatic power_request(bit on);
    cmb_state = CMB_UNKNOWN;
    ctrl_value[1] = on;
    reg_write(REG_CTRL, ctrl_value);
  endtask

  task automatic power_on();
    int seen;
    power_request(1);
    wait_power_state(3, 400, seen);
    cmb_state = CMB_ON;
    exp_irq[3] = 1;
  endtask

  task automatic power_off();
    int seen;
    power_request(0);
    wait_power_state(0, 600, seen);
    cmb_state = CMB_OFF;
    exp_irq[4] = 1;
  endtask

  // load the dispatch credit counter while the block is idle
  task automatic set_credits(int count);
    int waited = 0;
    while (!(source_idle() && dispatch_queue.size() == 0 && xbar.outstanding == 0) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    clocks(4);
    ctrl_value[0] = 0;
    reg_write(REG_CTRL, ctrl_value);
    reg_write(REG_XBAR_CREDITS, 32'(count));
    xbar.credit_limit = count;
    ctrl_value[0] = 1;
    reg_write(REG_CTRL, ctrl_value);
  endtask

  task automatic finish_run();
    if (soft_mode)
      fail("run ended in negative-check mode");
    note($sformatf("%0d tokens accepted, %0d flits dispatched, %0d returns sent, %0d matched, %0d results checked",
                   accepted.size(), dispatched_flits, xbar.returns_sent, matched_returns, result_count));
    note($sformatf("APB access length %0d to %0d pclk cycles", apb.min_cycles, apb.max_cycles));
    if (factory_tokens > 20 && nonzero_weights == 0)
      fail("bench: every random weight came out zero");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d mismatches", errors);
    $finish;
  endtask

  function automatic kw_token make_token(bit [4:0] tag, bit [7:0] bitmap);
    return kw_factory::token(tag, bitmap, 0);
  endfunction

  // ------------------------------------------------------------------
  // workload

  task automatic test_workload();
    kw_token probe;
    kw_token burst[$];
    int cut_through;
    int start_index;
    int end_index;
    int run_start;
    int run_length;
    int best_start;
    int best_length;
    int returns;
    int window;
    int tx_sum;
    int rx_sum;
    int offered_sum;
    int peak_first;
    int peak_last;
    real dispatch_rate;
    real return_rate;

    max_cycles = 60000;
    start_run();
    $display("FIGURE lanes %0d", lanes);
    xbar.latency = 24;
    xbar.credit_delay = 3;
    power_on();

    // measure cut-through on an idle block
    probe = make_token(5'd0, 8'h0F);
    send(probe);
    wait_idle(4000, "cut-through token");
    cut_through = int'(probe.first_flit_cycle - probe.accept_cycle);
    $display("FIGURE cut_through_cycles %0d", cut_through);
    if (cut_through > 5)
      fail($sformatf("cut-through took %0d cycles, more than 5", cut_through));

    // Run sustained top-4 traffic. The dispatch rate is taken from its first
    // 32 tokens, while every tag is still free and the combine side is on.
    recording = 1;
    for (int i = 0; i < 96; i++) begin
      kw_token token;
      token = make_token(5'(i % 32), random_bitmap(4));
      burst.push_back(token);
      send(token);
    end
    wait_idle(30000, "workload");
    recording = 0;

    dispatch_rate = real'(burst[31].last_flit_cycle - burst[0].first_flit_cycle + 1) / real'(32 * 32);
    $display("FIGURE dispatch_cycles_per_flit %0.3f", dispatch_rate);
    if (dispatch_rate > 1.05)
      fail($sformatf("dispatch took %0.3f cycles a flit over a burst of 32 top-4 tokens", dispatch_rate));

    // take the return rate over the longest stretch in which a return was offered every cycle
    best_start = 0;
    best_length = 0;
    run_start = 0;
    run_length = 0;
    foreach (history_offered[i]) begin
      if (history_offered[i]) begin
        if (run_length == 0)
          run_start = i;
        run_length++;
        if (run_length > best_length) begin
          best_length = run_length;
          best_start = run_start;
        end
      end else begin
        run_length = 0;
      end
    end

    // skip the banked credits at the start of the stretch
    start_index = best_start + 32;
    end_index = best_start + best_length - 1;
    returns = 0;
    for (int i = start_index; i <= end_index; i++)
      returns += int'(history_rx[i]);
    if (returns < 64) begin
      fail($sformatf("the return link was saturated for only %0d returns", returns));
      returns = 1;
    end
    return_rate = real'(end_index - start_index + 1) / real'(returns);
    $display("FIGURE return_cycles_per_flit %0.3f", return_rate);
    if (return_rate * real'(lanes) / 16.0 > 1.05)
      fail($sformatf("returns took %0.3f cycles a flit with %0d lanes", return_rate, lanes));

    // The peak window is where top-4 dispatch runs at 32 flits in 33 cycles and
    // a return is offered every cycle while the lanes take one every 16/LANES cycles.
    window = 66;
    peak_first = -1;
    peak_last = -1;
    tx_sum = 0;
    rx_sum = 0;
    offered_sum = 0;
    foreach (history_tx[i]) begin
      tx_sum += int'(history_tx[i]);
      rx_sum += int'(history_rx[i]);
      offered_sum += int'(history_offered[i]);
      if (i >= window) begin
        tx_sum -= int'(history_tx[i - window]);
        rx_sum -= int'(history_rx[i - window]);
        offered_sum -= int'(history_offered[i - window]);
      end
      if (i >= window - 1 && tx_sum * 33 >= window * 32 * 95 / 100 && offered_sum == window &&
          rx_sum * 16 >= window * lanes * 90 / 100) begin
        if (peak_first < 0)
          peak_first = i - window + 1;
        if (peak_last < 0 || i - window + 1 <= peak_last + 1)
          peak_last = i;
      end
    end
    if (peak_first < 0) begin
      fail("no window with top-4 dispatch at full rate and the return link saturated");
    end else begin
      $display("FIGURE peak_start_ns %0.1f", history_time[peak_first]);
      $display("FIGURE peak_end_ns %0.1f", history_time[peak_last]);
      note($sformatf("peak window %0d cycles", peak_last - peak_first + 1));
    end

    check_counters("after the workload");
    power_off();
    check_counters("after power-down");
  endtask

  // ------------------------------------------------------------------
  // random traffic

  task automatic random_settings(bit change_credits);
    source_gap_percent = rand_range(0, 40);
    sink_stall_percent = rand_range(0, 70);
    xbar.latency = rand_range(5, 80);
    xbar.latency_jitter = rand_range(0, 30);
    xbar.stall_percent = rand_range(0, 40);
    if (change_credits) begin
      xbar.credit_delay = rand_range(1, 12);
      xbar.credit_jitter = rand_range(0, 6);
      set_credits(rand_range(xbar.credit_delay + xbar.credit_jitter + 2, 63));
    end
    note($sformatf("settings: src gap %0d%%, sink stall %0d%%, expert latency %0d+%0d, return stall %0d%%, credit delay %0d+%0d, credits %0d",
                   source_gap_percent, sink_stall_percent, xbar.latency, xbar.latency_jitter, xbar.stall_percent,
                   xbar.credit_delay, xbar.credit_jitter, xbar.credit_limit));
  endtask

  function automatic kw_token traffic_token(int recent_tag);
    kw_token token;
    bit [4:0] tag;
    int pick;
    tag = chance(30) ? 5'(recent_tag) : 5'(rand_range(0, 31));
    pick = rand_range(0, 99);
    if (pick < 3)
      token = random_token(tag, 0, 3);
    else if (pick < 6)
      token = random_token(tag, rand_range(5, 8), 3);
    else
      token = random_token(tag, rand_range(1, 4), 3);
    return token;
  endfunction

  task automatic test_traffic();
    int recent;
    max_cycles = 150000;
    start_run();
    random_settings(1);
    reg_write(REG_FORMAT_WAIT, 32'(rand_range(0, 40)));
    power_on();
    recent = 0;
    for (int phase = 0; phase < 4; phase++) begin
      for (int i = 0; i < 40; i++) begin
        kw_token token;
        token = traffic_token(recent);
        recent = int'(token.tag);
        send(token);
      end
      wait_idle(40000, $sformatf("traffic phase %0d", phase));
      check_counters($sformatf("after traffic phase %0d", phase));
      random_settings(phase == 1);
      reg_write(REG_FORMAT_WAIT, 32'(rand_range(0, 40)));
    end
    power_off();
    check_counters("after power-down");
  endtask

  // ------------------------------------------------------------------
  // error cases

  task automatic expect_irq(bit [4:0] bits, string when);
    bit [31:0] value;
    reg_read(REG_IRQ_STATUS, value);
    if (value[4:0] != bits)
      fail($sformatf("IRQ_STATUS 0x%02h %s, expected 0x%02h", value[4:0], when, bits));
  endtask

  task automatic test_errors();
    kw_token token;
    kw_token first;
    kw_token second;
    int order[$];
    longint blocked_until;
    int results_before;
    max_cycles = 60000;
    start_run();
    xbar.latency = 10;

    // more than four experts while off
    note("header errors and empty bitmaps with the combine side off");
    send(make_token(5'd1, 8'hF8));
    send(make_token(5'd1, 8'h00));
    send(make_token(5'd1, 8'h02));
    wait_idle(3000, "tokens while off");
    check_counters("after error tokens while off");
    expect_irq(5'b00011, "after a header error and the returns of dispatch-only copies");
    reg_write(REG_IRQ_STATUS, 32'h1F);
    expect_irq(5'b00000, "after clearing");

    // Send returns while off, one at a time, and time each credit. The return is
    // on xbar_rx in the cycle after the model drives it, and the credit must be
    // on xbar_rx_credit in the cycle after that.
    note("returns while the combine side is off");
    for (int i = 0; i < 6; i++) begin
      xbar.drop_credit_delay = -1;
      xbar.inject.push_back(xbar.make_return(5'(i), i, i, i % 2, '1, 0));
      clocks(12);
      if (xbar.drop_credit_delay != 2)
        fail($sformatf("credit of a dropped return came %0d cycles after the return, not in the next cycle",
                       xbar.drop_credit_delay - 1));
    end
    wait_idle(2000, "returns while off");
    check_counters("after returns while off");
    expect_irq(5'b00010, "after returns while off");
    reg_write(REG_IRQ_STATUS, 32'h02);

    power_on();
    reg_write(REG_IRQ_STATUS, 32'h1F);

    // empty bitmap and header errors with the combine side on, each followed by a reuse of the tag
    note("empty bitmaps and header errors with the combine side on");
    send(make_token(5'd2, 8'h00));
    send(make_token(5'd2, 8'h30));
    send(make_token(5'd3, 8'hFF));
    send(make_token(5'd3, 8'h01));
    send(make_token(5'd4, 8'h1F));
    send(make_token(5'd4, 8'h0C));
    wait_idle(6000, "error tokens while on");
    check_counters("after error tokens while on");
    expect_irq(5'b00001, "after header errors while on");
    reg_write(REG_IRQ_STATUS, 32'h1F);

    // return for a tag that was never used
    note("return for a tag that is not live");
    xbar.inject.push_back(xbar.make_return(5'd20, 0, 0, 1, '0, 0));
    wait_idle(1000, "unmatched tag");
    check_counters("after a return for a tag that is not live");
    expect_irq(5'b00100, "after an unmatched return");
    reg_write(REG_IRQ_STATUS, 32'h04);

    // expert not in the bitmap
    note("return from an expert outside the bitmap");
    xbar.hold = 1;
    token = make_token(5'd5, 8'h0A);
    send(token);
    wait_dispatched(2000);
    xbar.inject.push_back(xbar.make_return(5'd5, 2, 3, 1, token.expert_flit(2, 3), 0));
    xbar.inject.push_back(xbar.make_return(5'd5, 0, 0, 1, token.expert_flit(0, 0), 0));
    clocks(40);
    xbar.hold = 0;
    wait_idle(3000, "expert outside the bitmap");
    check_counters("after returns from experts outside the bitmap");

    // Give every tag a return from outside its bitmap, since each tag's bitmap entry has its own write enable
    note("return from an expert outside the bitmap, on every tag");
    for (int tag = 0; tag < 32; tag++) begin
      xbar.hold = 1;
      token = make_token(5'(tag), 8'(1 << (tag % 8)));
      send(token);
      wait_dispatched(2000);
      xbar.inject.push_back(xbar.make_return(5'(tag), (tag + 3) % 8, 0, 1, token.expert_flit((tag + 3) % 8, 0), 0));
      clocks(20);
      xbar.hold = 0;
      wait_idle(3000, "expert outside the bitmap on every tag");
    end
    check_counters("after returns from experts outside the bitmap on every tag");

    // excess return for a row that is already complete, while other rows are still open
    note("excess return for a complete row");
    xbar.hold = 1;
    token = make_token(5'd6, 8'h03);
    send(token);
    wait_dispatched(2000);
    order = {0, 8};
    xbar.release_in_order(order);
    xbar.inject.push_back(xbar.make_return(5'd6, 1, 0, 1, token.expert_flit(1, 0), 3));
    xbar.inject.push_back(xbar.make_return(5'd6, 0, 0, 1, token.expert_flit(0, 0), 0));
    clocks(60);
    for (int k = 1; k < 8; k++) begin
      xbar.inject.push_back(xbar.make_return(5'd6, 0, k, 1, token.expert_flit(0, k), 0));
      xbar.inject.push_back(xbar.make_return(5'd6, 1, k, 1, token.expert_flit(1, k), 0));
    end
    xbar.hold = 0;
    wait_idle(3000, "excess return");
    check_counters("after an excess return");

    // returns with xbar_rx_combine low while on, one of them on a live row
    note("returns with xbar_rx_combine low while on");
    xbar.hold = 1;
    token = make_token(5'd7, 8'h01);
    send(token);
    wait_dispatched(2000);
    xbar.inject.push_back(xbar.make_return(5'd7, 0, 0, 0, token.expert_flit(0, 1), 0));
    xbar.inject.push_back(xbar.make_return(5'd9, 3, 2, 0, '1, 0));
    clocks(40);
    xbar.hold = 0;
    wait_idle(3000, "combine bit low");
    check_counters("after returns with the combine bit low");
    expect_irq(5'b00110, "after unmatched and dropped returns");
    reg_write(REG_IRQ_STATUS, 32'h06);

    // Reuse a tag while its first use still combines. The second header must wait for the
    // first use's returns, and not for its result, which is held in the queue here.
    note("tag reuse");
    sink_block = 1;
    xbar.hold = 1;
    first = make_token(5'd8, 8'hE1);
    second = make_token(5'd8, 8'h12);
    results_before = result_count;
    send(first);
    send(second);
    while (first.flits_seen < 32 && cycle < max_cycles)
      @(posedge clk);
    clocks(300);
    if (second.accept_cycle >= 0)
      fail("second use of tag 8 accepted before the first use's returns arrived");
    blocked_until = cycle;
    xbar.hold = 0;
    while (second.accept_cycle < 0 && cycle < blocked_until + 4000)
      @(posedge clk);
    if (second.accept_cycle < 0)
      fail("second use of tag 8 still held after the first use's returns, with its result in the queue");
    if (result_count != results_before)
      fail("bench: a result left while src_out_ready was held low");
    clocks(200);
    sink_block = 0;
    wait_idle(6000, "tag reuse");
    check_counters("after tag reuse");
    power_off();
    check_counters("after power-down");
  endtask

  // ------------------------------------------------------------------
  // power sequences

  task automatic power_cycle_burst(int round);
    kw_token tokens[$];
    note($sformatf("power cycle %0d with a full-rate return burst", round));
    power_on();
    xbar.hold = 1;
    for (int i = 0; i < 8; i++) begin
      kw_token token;
      token = make_token(5'(10 + i), random_bitmap(4));
      tokens.push_back(token);
      send(token);
    end
    wait_dispatched(4000);
    xbar.hold = 0;
    wait_idle(8000, $sformatf("return burst %0d", round));
    power_off();

    // send returns while off and see every credit come back
    for (int i = 0; i < 12; i++)
      xbar.inject.push_back(xbar.make_return(5'(10 + i % 8), i % 4, i % 8, (i % 3) != 0, tokens[i % 8].expert_flit(0, 0),
                                             (i % 2) * 3));
    wait_idle(2000, "returns while off");
    check_counters($sformatf("after power cycle %0d", round));
  endtask

  task automatic power_down_around_header(int offset, output int combine);
    kw_token token;
    kw_token reuse;
    int seen;
    bit [4:0] tag;
    tag = 5'(offset % 32);
    token = make_token(tag, random_bitmap(1));
    @(posedge pclk);
    fork
      power_request(0);
      begin
        clocks(offset);
        send(token);
      end
    join
    wait_power_state(0, 600, seen);
    cmb_state = CMB_OFF;
    wait_idle(3000, $sformatf("power-down with a header %0d cycles in", offset));
    combine = token.combine;

    // a stuck busy bit would hold this header for ever
    power_on();
    reuse = make_token(tag, random_bitmap(2));
    send(reuse);
    wait_idle(3000, $sformatf("reuse of tag %0d after power-down at offset %0d", tag, offset));
  endtask

  // Request a power-down while returns for tags that are not live keep coming,
  // with the given idle cycles before each. Every return must be counted once,
  // as unmatched or as dropped while off, and its credit must come back. Back to
  // back, they keep the receive buffer full, so the clamps must wait for it to
  // empty. One every 8 cycles, some return meets the closing of the clamps.
  task automatic power_down_with_returns(int count, int gap, string what);
    int off_before;
    int unmatched_before;
    int sent_before;
    bit [31:0] off_count;
    bit [31:0] unmatched_count;
    int total;
    note($sformatf("power-down with %s", what));
    power_on();
    reg_read(REG_CNT_RX_OFF, off_count);
    reg_read(REG_CNT_RX_UNMATCHED, unmatched_count);
    if (int'(off_count[15:0]) != exp_rx_off || int'(unmatched_count[15:0]) != exp_rx_unmatched)
      fail($sformatf("CNT_RX_OFF or CNT_RX_UNMATCHED differs before the power-down with %s", what));
    off_before = exp_rx_off;
    unmatched_before = exp_rx_unmatched;
    sent_before = xbar.returns_sent;
    either_drops = 0;
    drop_either = 1;
    for (int i = 0; i < count; i++)
      xbar.inject.push_back(xbar.make_return(5'(i % 32), i % 8, (i / 8) % 8, 1, '0, gap));
    clocks(60);
    if (gap == 0 && xbar.rx_credits > 1)
      fail($sformatf("bench: receive buffer not full before the power-down, %0d credits held", xbar.rx_credits));
    power_off();
    if (xbar.inject.size() == 0)
      fail($sformatf("bench: the returns ended before the power-down with %s", what));
    wait_idle(3000, $sformatf("power-down with %s", what));
    drop_either = 0;

    // count every return once
    reg_read(REG_CNT_RX_OFF, off_count);
    reg_read(REG_CNT_RX_UNMATCHED, unmatched_count);
    total = int'(off_count[15:0]) - off_before + int'(unmatched_count[15:0]) - unmatched_before;
    if (total != xbar.returns_sent - sent_before)
      fail($sformatf("%0d returns sent around the power-down with %s, but %0d dropped while off and %0d unmatched",
                     xbar.returns_sent - sent_before, what, int'(off_count[15:0]) - off_before,
                     int'(unmatched_count[15:0]) - unmatched_before));
    if (int'(off_count[15:0]) < exp_rx_off || int'(unmatched_count[15:0]) < exp_rx_unmatched)
      fail($sformatf("drop counters %0d and %0d below the %0d and %0d returns known to be dropped",
                     off_count[15:0], unmatched_count[15:0], exp_rx_off, exp_rx_unmatched));
    note($sformatf("%0d returns of %0d counted while the power request was running", either_drops,
                   xbar.returns_sent - sent_before));
    if (int'(off_count[15:0]) > exp_rx_off)
      exp_irq[1] = 1;
    if (int'(unmatched_count[15:0]) > exp_rx_unmatched)
      exp_irq[2] = 1;
    exp_rx_off = int'(off_count[15:0]);
    exp_rx_unmatched = int'(unmatched_count[15:0]);
  endtask

  task automatic test_power();
    kw_token old_token;
    kw_token new_token;
    int order[$];
    int seen;
    int flip;
    int combine;
    longint on_cycle;
    bit [31:0] status;
    max_cycles = 180000;
    start_run();
    xbar.latency = 14;
    regulator.rise_cycles = 20;
    regulator.fall_cycles = 20;

    // power-up with traffic in flight
    note("power-up with traffic");
    for (int i = 0; i < 12; i++)
      send(random_token(5'(i), rand_range(1, 4), 0));
    clocks(40);
    power_on();
    for (int i = 0; i < 12; i++)
      send(random_token(5'(12 + i), rand_range(1, 4), 0));
    wait_idle(8000, "power-up with traffic");
    check_counters("after power-up with traffic");

    // power-down with traffic in flight
    note("power-down with traffic");
    for (int i = 0; i < 16; i++)
      send(random_token(5'(i), rand_range(1, 4), 0));
    clocks(100);
    power_off();
    wait_idle(8000, "power-down with traffic");
    check_counters("after power-down with traffic");

    // Copies of a token accepted while off must keep combine low after power-up,
    // and their held returns must not land on the tag's next use.
    note("dispatch-only copies across a power-up and a reuse of the tag");
    set_credits(1);
    xbar.credit_delay = 40;
    xbar.hold = 1;
    old_token = make_token(5'd5, 8'h0F);
    send(old_token);
    while (old_token.accept_cycle < 0)
      @(posedge clk);
    power_on();
    on_cycle = cycle;
    wait_dispatched(8000);
    if (old_token.last_flit_cycle <= on_cycle)
      fail("bench: the dispatch-only copies ended before the power-up, so the case was not covered");
    set_credits(16);
    xbar.credit_delay = 2;
    new_token = make_token(5'd5, 8'h5A);
    send(new_token);
    wait_dispatched(2000);
    for (int i = 0; i < 32; i++) begin
      order.push_back(i);
      order.push_back(32 + i);
    end
    xbar.release_in_order(order);
    xbar.hold = 0;
    wait_idle(6000, "held dispatch-only returns");
    check_counters("after dispatch-only returns");

    // three power cycles, each with a full-rate return burst
    power_off();
    for (int round = 0; round < 3; round++)
      power_cycle_burst(round);

    // a late acknowledge fall after power-down, with a power-up request waiting for it
    note("late acknowledge fall after power-down");
    power_on();
    regulator.fall_cycles = 600;
    power_request(0);
    wait_power_state(5, 200, seen);
    reg_read(REG_PWR_STATUS, status);
    if (!status[5])
      fail("PWR_STATUS acknowledge bit low while the regulator still acknowledges");
    power_request(1);
    wait_power_state(3, 600, seen);
    cmb_state = CMB_ON;
    send(make_token(5'd3, 8'h81));
    wait_idle(3000, "traffic after a late acknowledge fall");

    // a power-up request cleared during the power-up sequence
    note("power request cleared during power-up");
    regulator.fall_cycles = 20;
    power_request(0);
    wait_power_state(0, 600, seen);
    regulator.rise_cycles = 300;
    power_request(1);
    wait_power_state(1, 100, seen);
    power_request(0);
    wait_power_state(0, 800, seen);
    cmb_state = CMB_OFF;
    regulator.rise_cycles = 20;

    // rst_n alone while the regulator still acknowledges
    note("rst_n alone with a late acknowledge fall");
    power_on();
    regulator.fall_cycles = 500;
    apply_reset(1, 0, engine_reset_ns(), 0.0);
    pclocks(6);
    reg_read(REG_PWR_STATUS, status);
    if (status[2:0] != 3'd6)
      fail($sformatf("PWR_STATUS state %0d after rst_n with the acknowledge high, expected 6", status[2:0]));
    power_on();
    regulator.fall_cycles = 20;
    send(make_token(5'd4, 8'h44));
    wait_idle(3000, "traffic after rst_n with a late acknowledge");
    check_counters("after rst_n with a late acknowledge");

    // power-down requested in every cycle around a header, coarse then fine
    note("power-down requested around a header");
    regulator.rise_cycles = 6;
    regulator.fall_cycles = 6;
    flip = -1;
    for (int offset = 0; offset <= 96 && flip < 0; offset += 4) begin
      power_down_around_header(offset, combine);
      if (combine == 0)
        flip = offset;
    end
    if (flip < 0) begin
      fail("no header offset was late enough to be held by the power-down");
    end else begin
      note($sformatf("headers from %0d cycles after the request start are held", flip));
      for (int offset = (flip > 8 ? flip - 8 : 0); offset <= flip + 3; offset++)
        power_down_around_header(offset, combine);
    end
    power_down_with_returns(240, 0, "the receive buffer full of unmatched returns");
    power_down_with_returns(100, 7, "an unmatched return every 8 cycles");
    power_off();
    check_counters("after the power-down sweep");
  endtask

  // ------------------------------------------------------------------
  // resets

  task automatic check_reset_registers(string when);
    bit [31:0] value;
    reg_expect(REG_CTRL, 32'h3, 32'h1, {"CTRL ", when});
    reg_expect(REG_XBAR_CREDITS, 32'h3F, 32'd16, {"XBAR_CREDITS ", when});
    reg_read(REG_PWR_STATUS, value);
    if (value[2:0] != 3'd0 && value[2:0] != 3'd6)
      fail($sformatf("PWR_STATUS state %0d %s, expected 0 or 6", value[2:0], when));
    reg_expect(REG_IRQ_STATUS, 32'h1F, 32'(exp_irq), {"IRQ_STATUS ", when});
    reg_expect(REG_IRQ_ENABLE, 32'h1F, 32'h0, {"IRQ_ENABLE ", when});
    reg_expect(REG_FORMAT_WAIT, 32'hFF, 32'd16, {"FORMAT_WAIT ", when});
    check_counters(when);
  endtask

  task automatic start_traffic(int count, int start_tag, int min_experts);
    for (int i = 0; i < count; i++)
      send(random_token(5'((start_tag + i) % 32), rand_range(min_experts, 4), 0));
  endtask

  // A write of FORMAT_WAIT with resets asserted in one of its cycles. A write that
  // rst_n overtakes must leave the reset value, and one that prst_n abandons is done
  // once or not at all.
  task automatic reset_during_write(int kind, int offset);
    bit [31:0] rdata;
    bit error;
    bit done;
    bit aborted;
    realtime fall_time;
    realtime rise_time;
    realtime done_time;
    bit [31:0] value;
    bit engine;
    bit apb_side;
    engine = kind != 1;
    apb_side = kind != 0;
    if (kind == 1)
      reg_write(REG_FORMAT_WAIT, 32'h21);
    done = 0;
    @(posedge pclk);
    fork
      begin
        apb.access(1, REG_FORMAT_WAIT, 32'h5A, rdata, error);
        aborted = apb.last_aborted;
        done_time = $realtime;
        done = 1;
      end
      begin
        pclocks(offset);
        #(real'(rand_range(0, 99)) * 0.1);
        fall_time = $realtime;
        apply_reset(engine, apb_side, engine_reset_ns(), 40.0);
        rise_time = $realtime;
      end
    join
    pclocks(8);
    clocks(4);

    if (!aborted && !error && done_time > fall_time + 60.0 && engine)
      fail($sformatf("write completed without pslverr %0.1f ns after rst_n fell (reset kind %0d, offset %0d)",
                     done_time - fall_time, kind, offset));
    if (!aborted && done_time > rise_time + pclk_period_ns && engine)
      fail($sformatf("write held pready through rst_n (reset kind %0d, offset %0d)", kind, offset));
    reg_read(REG_FORMAT_WAIT, value);
    if (engine && value[7:0] != 8'd16)
      fail($sformatf("FORMAT_WAIT 0x%02h after rst_n in cycle %0d of a write (reset kind %0d)", value[7:0], offset, kind));
    if (!engine && value[7:0] != 8'h21 && value[7:0] != 8'h5A)
      fail($sformatf("FORMAT_WAIT 0x%02h after prst_n in cycle %0d of a write", value[7:0], offset));
    if (!engine && aborted == 0 && value[7:0] != 8'h5A)
      fail($sformatf("write completed before prst_n but FORMAT_WAIT is 0x%02h", value[7:0]));

    // a replayed write would overwrite this one
    reg_write(REG_FORMAT_WAIT, 32'h33);
    pclocks(12);
    reg_expect(REG_FORMAT_WAIT, 32'hFF, 32'h33, $sformatf("FORMAT_WAIT after a write interrupted in cycle %0d (reset kind %0d)", offset, kind));
    reg_write(REG_FORMAT_WAIT, 32'd16);
  endtask

  task automatic first_cycle_accesses(string when);
    bit [31:0] value;
    bit error;
    apb.access(1, REG_IRQ_ENABLE, 32'h15, value, error);
    pclocks(8);
    reg_read(REG_IRQ_ENABLE, value);
    if (error && value[4:0] != 5'h0)
      fail($sformatf("write %s ended with pslverr but took effect", when));
    if (!error && value[4:0] != 5'h15)
      fail($sformatf("write %s ended without pslverr but IRQ_ENABLE is 0x%02h", when, value[4:0]));
    reg_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  task automatic test_resets();
    bit [31:0] value;
    bit error;
    kw_token token;
    int order[$];
    int discarded;
    int state;
    max_cycles = 150000;
    start_run();
    xbar.latency = 20;
    xbar.latency_jitter = 10;
    xbar.stall_percent = 10;
    source_gap_percent = 10;
    sink_stall_percent = 20;

    // rst_n alone in mid-traffic
    note("rst_n alone in mid-traffic");
    power_on();
    start_traffic(30, 0, 0);
    clocks(rand_range(100, 400));
    send(make_token(5'd9, 8'h06));
    fork
      apply_reset(1, 0, engine_reset_ns(), 0.0);
      begin
        clocks(20);
        apb.access(1, REG_IRQ_ENABLE, 32'h1F, value, error);
        if (!error)
          fail("APB write during rst_n ended without pslverr");
      end
    join
    first_cycle_accesses("in the first cycle after rst_n");
    wait_idle(6000, "traffic after rst_n");
    check_reset_registers("after rst_n alone");
    power_on();
    start_traffic(10, 3, 0);
    wait_idle(6000, "traffic after rst_n and power-up");
    check_counters("after rst_n and power-up");

    // prst_n alone in mid-traffic; the clk domain keeps running
    note("prst_n alone in mid-traffic");
    start_traffic(30, 7, 0);
    clocks(rand_range(50, 200));
    fork
      begin
        reg_read(REG_CNT_TOKENS, value);
      end
      begin
        pclocks(rand_range(1, 5));
        apply_reset(0, 1, 0.0, 40.0);
      end
    join
    apb.access(0, REG_CAPABILITY, 32'h0, value, error);
    if (error || value[31:8] != 24'h000108)
      fail($sformatf("first read after prst_n: pslverr %0b data 0x%08h", error, value));
    reg_expect(REG_CTRL, 32'h3, 32'h3, "CTRL after prst_n alone");
    wait_idle(8000, "traffic across prst_n");
    check_counters("after prst_n alone");

    // both resets at their minimum lengths from random states
    for (int round = 0; round < 3; round++) begin
      note($sformatf("both resets from a random state, round %0d", round));
      start_traffic(20, 11 * round, 1);
      if (round == 1)
        power_request(0);
      if (round == 2) begin
        power_request(0);
        wait_power_state(0, 600, state);
        power_request(1);
      end
      clocks(rand_range(20, 300));
      send(make_token(5'd30, 8'h90));
      apply_reset(1, 1, engine_reset_ns(), 40.0);
      first_cycle_accesses("in the first cycle after both resets");
      wait_idle(6000, "traffic after both resets");
      check_reset_registers($sformatf("after both resets, round %0d", round));
      power_on();
      start_traffic(6, 20, 0);
      wait_idle(6000, "traffic after both resets and power-up");
    end

    // resets in each cycle of an APB write
    note("resets in each cycle of an APB write");
    power_off();
    for (int kind = 0; kind < 3; kind++) begin
      note($sformatf("%s in each of 12 pclk cycles of a write", kind == 0 ? "rst_n alone" : kind == 1 ? "prst_n alone" : "both resets"));
      for (int offset = 0; offset < 12; offset++)
        reset_during_write(kind, offset);
    end

    // experts that are not reset: the port discards their old returns
    note("returns of copies sent before rst_n");
    power_on();
    xbar.hold = 1;
    for (int i = 0; i < 6; i++)
      send(make_token(5'(i), random_bitmap(3)));
    wait_dispatched(3000);
    discarded = xbar.stale_discarded;
    apply_reset(1, 0, engine_reset_ns(), 0.0);
    pclocks(8);
    power_on();
    for (int i = 0; i < 6; i++)
      send(make_token(5'(i), random_bitmap(2)));
    wait_dispatched(3000);
    xbar.hold = 0;
    wait_idle(6000, "traffic after discarding old returns");
    if (xbar.stale_discarded - discarded != 18 * 8)
      fail($sformatf("%0d old returns discarded, expected %0d", xbar.stale_discarded - discarded, 18 * 8));
    check_counters("after discarding old returns");

    // The same with the discard turned off must be caught by the scoreboard.
    note("negative check: old returns delivered after rst_n");
    xbar.hold = 1;
    for (int i = 0; i < 4; i++)
      send(make_token(5'(i), 8'h03));
    wait_dispatched(3000);
    soft_mode = 1;
    soft_errors = 0;
    xbar.keep_stale = 1;
    apply_reset(1, 0, engine_reset_ns(), 0.0);
    pclocks(8);
    power_on();
    for (int i = 0; i < 4; i++)
      send(make_token(5'(i), 8'h03));
    wait_dispatched(3000);
    xbar.hold = 0;
    clocks(1500);
    xbar.keep_stale = 0;
    apply_reset(1, 0, engine_reset_ns(), 0.0);
    soft_mode = 0;
    pclocks(8);
    if (soft_errors == 0)
      fail("negative check: old returns delivered after rst_n went unnoticed");
    else
      note($sformatf("negative check: %0d old returns delivered, %0d mismatches, as intended", xbar.stale_sent,
                     soft_errors));
    wait_idle(3000, "after the negative check");
    check_reset_registers("after the negative check");
  endtask

  // ------------------------------------------------------------------
  // accumulator forwarding

  task automatic forward_spacing(int spacing, bit idle_gaps, bit [4:0] tag);
    kw_token token;
    int order[$];
    int fillers[$];
    return_t items[$];
    int slot_cycles;
    slot_cycles = 16 / lanes;
    token = make_token(tag, 8'h0F);
    send(token);
    wait_dispatched(2000);
    if (xbar.pending.size() != 32)
      fail($sformatf("bench: %0d returns held for a top-4 token", xbar.pending.size()));

    // Held returns are in dispatch order, copy c flit k at 8c + k. Updates of
    // row 0 come one after the other with fillers from other rows between them.
    for (int c = 0; c < 4; c++)
      for (int k = 1; k < 8; k++)
        fillers.push_back(8 * c + k);
    for (int c = 0; c < 4; c++) begin
      order.push_back(8 * c);
      if (c < 3 && !idle_gaps)
        for (int f = 0; f < spacing; f++)
          order.push_back(fillers.pop_front());
    end
    foreach (fillers[i])
      order.push_back(fillers[i]);
    items = xbar.pending;
    xbar.pending.delete();
    foreach (order[i]) begin
      return_t item;
      item = items[order[i]];
      item.gap = (idle_gaps && i > 0 && i < 4) ? spacing * slot_cycles : 0;
      xbar.inject.push_back(item);
    end
    wait_idle(3000, $sformatf("forwarding at spacing %0d", spacing));
  endtask

  // Rows whose second update rounds up out of the larger product's binade. The
  // significand products 151 x 217 = 32767 and 132 x 248 = 32736 fall 1 and 32
  // units short of 2^15, so a second product 10 or 15 places lower leaves the
  // sum at most half an FP32 unit below a power of two. With tie set, the sum
  // lies exactly half a unit below, and ties to even must round it up as well.
  task automatic rounding_carry(bit [4:0] tag, bit tie);
    kw_token token;
    int order[$];
    string kind;
    bit [6:0] fraction[2];
    bit [31:0] expected;
    int big;
    int big_exponent;
    int offset;
    bit sign;
    fraction[0] = 7'h17;
    fraction[1] = tie ? 7'h04 : 7'h17;
    token = new(tag, 8'h03, 16'h3FD9, tie ? 16'h3FF8 : 16'h3FD9, 16'h3F80, 16'h3F80, 32'h1);
    kind = tie ? "ties" : "above the tie";
    note($sformatf("sums that round up into the next binade, %s", kind));

    // Give the larger product to expert 0 in even elements and to expert 1 in odd ones.
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 16; i++) begin
        big = i % 2;
        big_exponent = 112 + i + 2 * (k % 4);
        sign = 1'(k) ^ 1'(i / 2);
        offset = (tie && big == 1) ? 10 : 15;
        for (int e = 0; e < 2; e++)
          token.outputs[e][k][16*i +: 16] = {sign, 8'(e == big ? big_exponent : big_exponent - offset), fraction[e]};
      end
    end
    token.output_ready[0] = 1;
    token.output_ready[1] = 1;
    send(token);
    wait_dispatched(2000);
    for (int index = 0; index < 16; index++)
      order.push_back(index);
    xbar.release_in_order(order);
    wait_idle(3000, "sums that round into the next binade");
    if (token.result_cycle < 0)
      fail($sformatf("no result for tag %0d with sums that round into the next binade", tag));

    // Confirm that the bench's own FP32 sums are the powers of two. The BF16
    // result alone would not show a sum that stays just below one.
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 16; i++) begin
        expected = {1'(k) ^ 1'(i / 2), 8'(113 + i + 2 * (k % 4)), 23'd0};
        if (token.sums[k][i] != expected)
          fail($sformatf("bench: flit %0d element %0d of tag %0d sums to %h, not the power of two %h", k, i, tag,
                         token.sums[k][i], expected));
      end
    end
  endtask

  // A finished row must be read after FORMAT_WAIT cycles even when every read
  // slot is wanted by a return. The first returns of all tokens go ahead, so the
  // stream that follows needs a read in every slot. The rows of tag 0 finish at
  // its start and each must wait no longer than FORMAT_WAIT cycles and a slot.
  task automatic format_wait_starved(int format_wait);
    kw_token tokens[$];
    int order[$];
    longint finished;
    longint bound;
    int stream_left;
    int slot_cycles;
    slot_cycles = 16 / lanes;
    note($sformatf("FORMAT_WAIT %0d with a return that needs a read in every slot", format_wait));
    reg_write(REG_FORMAT_WAIT, 32'(format_wait));
    for (int i = 0; i < 30; i++) begin
      kw_token token;
      token = make_token(5'(i), 8'h0F);
      tokens.push_back(token);
      send(token);
    end
    wait_dispatched(4000);
    if (xbar.pending.size() != 30 * 32)
      fail($sformatf("bench: %0d returns held for 30 top-4 tokens", xbar.pending.size()));

    // Held returns are in dispatch order, token j copy c flit k at 32j + 8c + k.
    for (int j = 0; j < 30; j++)
      for (int k = 0; k < 8; k++)
        order.push_back(32 * j + k);
    for (int j = 0; j < 30; j++)
      for (int i = 8; i < 32; i++)
        order.push_back(32 * j + i);
    xbar.release_in_order(order);
    stream_left = 29 * 24;
    while (xbar.inject.size() > stream_left && cycle < max_cycles)
      @(posedge clk);
    finished = cycle;

    // Each of the eight rows waits FORMAT_WAIT cycles, then up to three slots
    // for the candidate and the read, and the result leaves in at most 100 cycles.
    bound = 8 * (format_wait + 3 * slot_cycles + 4) + 100;
    while (tokens[0].result_cycle < 0 && cycle < finished + bound + 4000)
      @(posedge clk);
    if (tokens[0].result_cycle < 0 || tokens[0].result_cycle - finished > bound)
      fail($sformatf("result of tag 0 left %0d cycles after its last return, more than %0d with FORMAT_WAIT %0d",
                     (tokens[0].result_cycle < 0 ? cycle : tokens[0].result_cycle) - finished, bound, format_wait));
    else if (xbar.inject.size() == 0)
      fail("bench: the return stream ended before the result of tag 0, so the wait was not covered");
    else
      note($sformatf("result of tag 0 left %0d cycles after its last return, %0d returns still to come",
                     tokens[0].result_cycle - finished, xbar.inject.size()));
    wait_idle(8000, "stream of returns that need a read");
  endtask

  task automatic test_forward();
    int order[$];
    int format_waits[4] = '{16, 0, 1, 255};
    max_cycles = 120000;
    start_run();
    xbar.latency = 8;
    power_on();
    xbar.hold = 1;
    rounding_carry(5'd26, 0);
    rounding_carry(5'd27, 1);

    for (int pass = 0; pass < 2; pass++) begin
      reg_write(REG_FORMAT_WAIT, 32'(format_waits[pass]));
      note($sformatf("two updates of one row at spacings 0 to 8, FORMAT_WAIT %0d", format_waits[pass]));
      for (int spacing = 0; spacing <= 8; spacing++)
        forward_spacing(spacing, 0, 5'(spacing));
      note("updates of one row separated by idle slots");
      for (int spacing = 0; spacing <= 8; spacing++)
        forward_spacing(spacing, 1, 5'(10 + spacing));
    end

    // random interleave of eight top-4 tokens
    for (int pass = 0; pass < 4; pass++) begin
      reg_write(REG_FORMAT_WAIT, 32'(format_waits[pass]));
      note($sformatf("random interleave, FORMAT_WAIT %0d", format_waits[pass]));
      for (int i = 0; i < 8; i++)
        send(make_token(5'(16 + i), random_bitmap(rand_range(2, 4))));
      wait_dispatched(4000);
      order.delete();
      for (int i = 0; i < xbar.pending.size(); i++)
        order.push_back(i);
      for (int i = order.size() - 1; i > 0; i--) begin
        int j;
        int swap;
        j = rand_range(0, i);
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      xbar.release_in_order(order);
      wait_idle(6000, "random interleave");
    end

    // Each row's final update is followed at once by the formatter's read,
    // with the next chunk's first updates right behind.
    for (int pass = 0; pass < 3; pass++) begin
      reg_write(REG_FORMAT_WAIT, 32'(format_waits[pass]));
      note($sformatf("row read right after its final update, FORMAT_WAIT %0d", format_waits[pass]));
      send(make_token(5'd24, 8'h0F));
      send(make_token(5'd25, 8'hF0));
      wait_dispatched(3000);
      order.delete();
      for (int c = 0; c < 3; c++)
        for (int k = 0; k < 8; k++)
          order.push_back(8 * c + k);
      for (int k = 0; k < 8; k++)
        order.push_back(24 + k);
      for (int i = 32; i < 64; i++)
        order.push_back(i);
      xbar.release_in_order(order);
      wait_idle(3000, "final updates");
    end
    format_wait_starved(255);
    xbar.hold = 0;
    check_counters("after the forwarding tests");
  endtask

  // ------------------------------------------------------------------
  // transaction files

  string case_names[$] = '{"dispatch_only", "topk", "bitmaps", "tag_reuse", "power", "arith_special", "arith_range", "fourstate"};

  function automatic longint parse_number(string word);
    if (word.len() > 2 && (word.substr(0, 1) == "0x" || word.substr(0, 1) == "0X"))
      return longint'(word.substr(2, word.len() - 1).atohex());
    return longint'(word.atoi());
  endfunction

  function automatic bit [255:0] parse_wide(string word);
    bit [255:0] value = '0;
    int digit;
    for (int i = 0; i < word.len(); i++) begin
      byte c;
      c = word.getc(i);
      if (c >= "0" && c <= "9")
        digit = c - "0";
      else if (c >= "a" && c <= "f")
        digit = c - "a" + 10;
      else if (c >= "A" && c <= "F")
        digit = c - "A" + 10;
      else
        continue;
      value = {value[251:0], 4'(digit)};
    end
    return value;
  endfunction

  function automatic void split_words(string line, ref string words[$]);
    string word;
    words.delete();
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      byte c;
      c = line.getc(i);
      if (c == "#")
        break;
      if (c == " " || c == "\t" || c == "\n" || c == "\r") begin
        if (word.len() > 0)
          words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(c)};
      end
    end
    if (word.len() > 0)
      words.push_back(word);
  endfunction

  task automatic wait_source_idle();
    while (!source_idle())
      @(posedge clk);
    clocks(2);
  endtask

  task automatic run_case(string name);
    int file;
    string line;
    string words[$];
    result_t expected[$];
    int counters_expected[5];
    bit have_counters;
    int lines;
    int compared;
    bit [31:0] value;
    bit [11:0] counter_address[5] = '{REG_CNT_TOKENS, REG_CNT_RESULTS, REG_CNT_HDR_ERROR, REG_CNT_RX_OFF,
                                       REG_CNT_RX_UNMATCHED};

    note($sformatf("case %s", name));
    full_reset();
    captured.delete();
    file = $fopen({"tests/cases/", name, ".txn"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open tests/cases/%s.txn", name));
      return;
    end
    lines = 0;
    while (!$feof(file)) begin
      if ($fgets(line, file) == 0)
        break;
      split_words(line, words);
      if (words.size() == 0)
        continue;
      lines++;
      if (words[0] == "power_on") begin
        wait_source_idle();
        power_on();
      end else if (words[0] == "power_off") begin
        wait_source_idle();
        power_off();
      end else if (words[0] == "wait" && words.size() == 2) begin
        wait_source_idle();
        clocks(int'(parse_number(words[1])));
      end else if (words[0] == "token" && words.size() == 8) begin
        kw_token token;
        longint field[8];

        // Evaluate the fields first, since Verilator passes calls in constructor arguments here as zero.
        for (int i = 1; i < 8; i++)
          field[i] = parse_number(words[i]);
        token = new(5'(field[1]), 8'(field[2]), 16'(field[3]), 16'(field[4]), 16'(field[5]), 16'(field[6]),
                    32'(field[7]));
        send(token);
      end else begin
        fail($sformatf("%s.txn: cannot read line '%s'", name, line));
      end
    end
    $fclose(file);
    if (lines == 0)
      fail($sformatf("%s.txn has no directive", name));
    wait_idle(40000, {"case ", name});

    // read the expected results
    file = $fopen({"tests/cases/", name, ".expect"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open tests/cases/%s.expect", name));
      return;
    end
    have_counters = 0;
    while (!$feof(file)) begin
      if ($fgets(line, file) == 0)
        break;
      split_words(line, words);
      if (words.size() == 0)
        continue;
      if (words[0] == "result" && words.size() == 11) begin
        result_t item;
        item.header = '0;
        item.header[15:0] = 16'(parse_wide(words[2])) | 16'(parse_number(words[1]));
        for (int k = 0; k < 8; k++)
          item.flits[k] = parse_wide(words[3 + k]);
        expected.push_back(item);
      end else if (words[0] == "counters" && words.size() == 6) begin
        for (int i = 0; i < 5; i++)
          counters_expected[i] = int'(parse_number(words[1 + i]));
        have_counters = 1;
      end else begin
        fail($sformatf("%s.expect: cannot read line '%s'", name, line));
      end
    end
    $fclose(file);

    // compare results per tag in order
    if (captured.size() != expected.size())
      fail($sformatf("case %s: %0d results, expected %0d", name, captured.size(), expected.size()));
    compared = 0;
    foreach (captured[i]) begin
      int match;
      match = -1;
      foreach (expected[j]) begin
        if (expected[j].header[4:0] == captured[i].header[4:0]) begin
          match = j;
          break;
        end
      end
      if (match < 0) begin
        fail($sformatf("case %s: result for tag %0d not in the expected file", name, captured[i].header[4:0]));
        continue;
      end
      if (captured[i].header != expected[match].header)
        fail($sformatf("case %s: result header %h, expected %h", name, captured[i].header[31:0],
                       expected[match].header[31:0]));
      for (int k = 0; k < 8; k++)
        if (captured[i].flits[k] != expected[match].flits[k])
          fail($sformatf("case %s: tag %0d flit %0d is %h, expected %h", name, captured[i].header[4:0], k,
                         captured[i].flits[k], expected[match].flits[k]));
      expected.delete(match);
      compared++;
    end

    if (!have_counters) begin
      fail($sformatf("case %s: no counters line", name));
    end else begin
      for (int i = 0; i < 5; i++) begin
        reg_read(counter_address[i], value);
        if (int'(value) != counters_expected[i])
          fail($sformatf("case %s: counter at 0x%03h reads %0d, expected %0d", name, counter_address[i], value,
                         counters_expected[i]));
      end
    end
    check_counters({"after case ", name});
    note($sformatf("case %s: %0d directives, %0d results compared", name, lines, compared));
  endtask

  task automatic test_cases();
    max_cycles = 300000;
    start_run();
    xbar.latency = 16;
    xbar.latency_jitter = 8;
    xbar.stall_percent = 10;
    sink_stall_percent = 10;
    foreach (case_names[i])
      run_case(case_names[i]);
  endtask

  // ------------------------------------------------------------------
  // registers

  task automatic check_irq_bit(int index);
    bit [31:0] enable;
    enable = 32'(1) << index;
    if (irq)
      fail($sformatf("irq high with IRQ_ENABLE clear (bit %0d)", index));
    reg_write(REG_IRQ_ENABLE, enable);
    clocks(4);
    if (!irq)
      fail($sformatf("irq low with IRQ_STATUS bit %0d set and enabled", index));
    reg_write(REG_IRQ_STATUS, ~enable);
    clocks(4);
    expect_irq(5'(enable), $sformatf("after writing 1 to the other bits (bit %0d)", index));
    reg_write(REG_IRQ_STATUS, enable);
    clocks(4);
    if (irq)
      fail($sformatf("irq still high after clearing IRQ_STATUS bit %0d", index));
    expect_irq(5'b00000, $sformatf("after clearing bit %0d", index));
    reg_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  task automatic test_registers();
    bit [31:0] value;
    bit error;
    bit [11:0] unlisted[6] = '{12'h01C, 12'h034, 12'h040, 12'h100, 12'h800, 12'hFFC};
    int credit_values[4] = '{1, 63, 42, 7};
    bit [31:0] enable_values[4] = '{32'h1F, 32'h0A, 32'h15, 32'h0};
    bit [31:0] wait_values[4] = '{32'hFF, 32'h00, 32'h5A, 32'h10};
    max_cycles = 80000;
    start_run();

    // reset values
    note("reset values");
    reg_read(REG_CAPABILITY, value);
    if (value[31:8] != 24'h000108)
      fail($sformatf("CAPABILITY 0x%08h, expected 0x000108 above the lane count", value));
    reg_expect(REG_CTRL, 32'h3, 32'h1, "CTRL at reset");
    reg_expect(REG_XBAR_CREDITS, 32'h3F, 32'd16, "XBAR_CREDITS at reset");
    reg_expect(REG_PWR_STATUS, 32'h37, 32'h0, "PWR_STATUS at reset");
    reg_expect(REG_IRQ_STATUS, 32'h1F, 32'h0, "IRQ_STATUS at reset");
    reg_expect(REG_IRQ_ENABLE, 32'h1F, 32'h0, "IRQ_ENABLE at reset");
    reg_expect(REG_FORMAT_WAIT, 32'hFF, 32'd16, "FORMAT_WAIT at reset");
    check_counters("at reset");
    if (irq)
      fail("irq high after reset");

    // unlisted addresses
    note("unlisted addresses");
    foreach (unlisted[i]) begin
      apb.access(0, unlisted[i], 32'h0, value, error);
      if (!error || value != 32'h0)
        fail($sformatf("read of unlisted 0x%03h: pslverr %0b data 0x%08h", unlisted[i], error, value));
      apb.access(1, unlisted[i], 32'hFFFF_FFFF, value, error);
      if (!error)
        fail($sformatf("write of unlisted 0x%03h ended without pslverr", unlisted[i]));
    end
    reg_expect(REG_CTRL, 32'h3, 32'h1, "CTRL after unlisted writes");
    reg_expect(REG_IRQ_ENABLE, 32'h1F, 32'h0, "IRQ_ENABLE after unlisted writes");
    reg_expect(REG_FORMAT_WAIT, 32'hFF, 32'd16, "FORMAT_WAIT after unlisted writes");

    // read and write
    note("read and write");
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_CTRL, 32'h3, 32'h0, "CTRL after writing 0");
    foreach (credit_values[i]) begin
      int credits;
      credits = credit_values[i];
      reg_write(REG_XBAR_CREDITS, 32'(credits));
      reg_expect(REG_XBAR_CREDITS, 32'h3F, 32'(credits), "XBAR_CREDITS after a write");
    end
    reg_write(REG_XBAR_CREDITS, 32'd16);
    reg_write(REG_CTRL, 32'h1);
    reg_expect(REG_CTRL, 32'h3, 32'h1, "CTRL after writing 1");
    foreach (enable_values[i]) begin
      bit [31:0] enable;
      enable = enable_values[i];
      reg_write(REG_IRQ_ENABLE, enable);
      reg_expect(REG_IRQ_ENABLE, 32'h1F, enable, "IRQ_ENABLE after a write");
    end
    foreach (wait_values[i]) begin
      bit [31:0] wait_value;
      wait_value = wait_values[i];
      reg_write(REG_FORMAT_WAIT, wait_value);
      reg_expect(REG_FORMAT_WAIT, 32'hFF, wait_value, "FORMAT_WAIT after a write");
    end

    // address bits [1:0] are ignored
    reg_write(REG_FORMAT_WAIT | 12'h3, 32'h2C);
    reg_expect(REG_FORMAT_WAIT, 32'hFF, 32'h2C, "FORMAT_WAIT written at offset 0x01B");
    reg_expect(REG_CAPABILITY | 12'h2, 32'hFFFF_FF00, 32'h0001_0800, "CAPABILITY read at offset 0x002");
    reg_write(REG_FORMAT_WAIT, 32'h10);

    // read-only registers keep their values
    apb.access(1, REG_CAPABILITY, 32'h0, value, error);
    apb.access(1, REG_PWR_STATUS, 32'h7, value, error);
    apb.access(1, REG_CNT_TOKENS, 32'h55, value, error);
    reg_expect(REG_CAPABILITY, 32'hFFFF_FF00, 32'h0001_0800, "CAPABILITY after a write");
    reg_expect(REG_PWR_STATUS, 32'h7, 32'h0, "PWR_STATUS after a write");
    check_counters("after writes to read-only registers");

    // each interrupt source, its W1C and irq
    note("interrupt status, enable and irq");
    send(make_token(5'd2, 8'h7C));
    wait_idle(2000, "header error");
    expect_irq(5'b00001, "after a header error");
    check_irq_bit(0);

    xbar.inject.push_back(xbar.make_return(5'd3, 1, 2, 1, '0, 0));
    wait_idle(1000, "return while off");
    expect_irq(5'b00010, "after a return while off");
    check_irq_bit(1);

    power_on();
    expect_irq(5'b01000, "after power-up");
    check_irq_bit(3);

    xbar.inject.push_back(xbar.make_return(5'd3, 1, 2, 1, '0, 0));
    wait_idle(1000, "unmatched return");
    expect_irq(5'b00100, "after an unmatched return");
    check_irq_bit(2);

    power_off();
    expect_irq(5'b10000, "after power-down");
    check_irq_bit(4);

    // A status bit written with 1 while its events keep arriving stays set.
    note("W1C during a stream of events");
    for (int i = 0; i < 400; i++)
      xbar.inject.push_back(xbar.make_return(5'(i), i % 8, i % 8, 1, '0, 0));
    clocks(60);
    for (int i = 0; i < 4; i++)
      reg_write(REG_IRQ_STATUS, 32'h02);
    expect_irq(5'b00010, "after clearing during a stream of drops");
    wait_idle(4000, "stream of drops");
    reg_write(REG_IRQ_STATUS, 32'h02);
    expect_irq(5'b00000, "after the stream of drops");
    check_counters("at the end of the register test");
  endtask

  // ------------------------------------------------------------------
  // dispatch with the combine side off

  task automatic dispatch_burst(int experts, int count, int start_tag, output real cycles_per_token);
    kw_token tokens[$];
    for (int i = 0; i < count; i++) begin
      kw_token token;
      token = make_token(5'((start_tag + i) % 32), random_bitmap(experts));
      tokens.push_back(token);
      send(token);
    end
    wait_idle(count * 40 * 8 + 2000, $sformatf("burst of top-%0d tokens", experts));
    cycles_per_token = real'(tokens[count - 1].last_flit_cycle - tokens[0].first_flit_cycle + 1) / real'(count);
  endtask

  task automatic test_dispatch();
    kw_token token;
    kw_token empty;
    kw_token after;
    real per_token;
    int cut_through;
    int credit_counts[4] = '{4, 8, 12, 16};
    max_cycles = 80000;
    start_run();
    xbar.latency = 6;
    xbar.credit_delay = 2;

    // cut-through
    note("cut-through");
    for (int e = 0; e < 8; e++) begin
      token = make_token(5'(e), 8'(1) << e);
      send(token);
      wait_idle(1000, "cut-through");
      cut_through = int'(token.first_flit_cycle - token.accept_cycle);
      if (cut_through > 5)
        fail($sformatf("cut-through %0d cycles to expert %0d, more than 5", cut_through, e));
    end
    note($sformatf("cut-through %0d cycles", cut_through));

    // one flit a cycle with credits not limiting
    for (int experts = 1; experts <= 4; experts++) begin
      dispatch_burst(experts, 32, experts * 3, per_token);
      note($sformatf("top-%0d burst: %0.2f cycles a token", experts, per_token));
      if (per_token > real'(8 * experts + 1) + 0.1)
        fail($sformatf("top-%0d burst took %0.2f cycles a token, expected %0d", experts, per_token, 8 * experts + 1));
    end

    // Credit round trip at its largest: the credit count equals the round trip,
    // four cycles of it in the block, and dispatch must still run at full rate.
    foreach (credit_counts[i]) begin
      int credits;
      credits = credit_counts[i];
      set_credits(credits);
      xbar.credit_delay = credits - 4;
      for (int experts = 1; experts <= 4; experts += 3) begin
        dispatch_burst(experts, 12, 5, per_token);
        note($sformatf("%0d credits, round trip %0d, top-%0d: %0.2f cycles a token", credits, credits, experts, per_token));
        if (per_token > real'(8 * experts + 1) + 0.1)
          fail($sformatf("top-%0d burst with %0d credits and a round trip of %0d took %0.2f cycles a token",
                         experts, credits, credits, per_token));
      end
    end

    // credit stall: fewer credits than the round trip
    note("credit stall");
    set_credits(2);
    xbar.credit_delay = 14;
    xbar.check_resume = 1;
    dispatch_burst(4, 3, 0, per_token);
    dispatch_burst(1, 4, 8, per_token);
    xbar.check_resume = 0;
    set_credits(1);
    dispatch_burst(3, 2, 2, per_token);
    set_credits(63);
    xbar.credit_delay = 1;
    xbar.credit_jitter = 20;
    source_gap_percent = 30;
    dispatch_burst(2, 24, 0, per_token);
    source_gap_percent = 0;
    xbar.credit_jitter = 0;
    set_credits(16);

    // empty bitmap frees its slot once the eighth flit is written
    note("empty bitmap and header errors with the combine side off");
    empty = make_token(5'd7, 8'h00);
    after = make_token(5'd7, 8'h81);
    send(empty);
    send(after);
    send(make_token(5'd7, 8'hF1));
    send(make_token(5'd7, 8'h10));
    wait_idle(2000, "empty bitmap");
    if (after.accept_cycle - empty.accept_cycle > 9 + 6)
      fail($sformatf("header after an empty bitmap waited %0d cycles", after.accept_cycle - empty.accept_cycle - 9));

    // tag reuse while the later copies are still read
    note("tag reuse during replication");
    for (int i = 0; i < 8; i++)
      send(make_token(5'd9, random_bitmap(rand_range(1, 4))));
    wait_idle(3000, "tag reuse");
    check_counters("after dispatch");
    dispatch_pause();
    dispatch_lowered(0);
    dispatch_lowered(8);
  endtask

  // Lower XBAR_CREDITS below the flits outstanding while DISPATCH_EN stays 1
  // and tokens wait. With 63 credits and a round trip of 200 cycles, every
  // credit is at the crossbar when the write ends and credits then come back
  // one a cycle. With the new value 0 no flit may leave; with a value N no
  // flit may leave until fewer than N are outstanding, and then at most N are
  // outstanding (the crossbar model fails any flit sent at or above its
  // limit). Dispatch must go on once the value is raised again.
  task automatic dispatch_lowered(int value);
    kw_token tokens[$];
    int flits_before;
    int sent;
    note($sformatf("XBAR_CREDITS lowered to %0d with every credit at the crossbar and DISPATCH_EN at 1", value));
    full_reset();
    set_credits(63);
    xbar.credit_delay = 200;
    send_top4_tokens(8, tokens);

    // write the new value with 40 flits at the crossbar
    wait_outstanding(40);
    reg_write(REG_XBAR_CREDITS, 32'(value));
    if (xbar.outstanding != 63 || cycle - tokens[0].first_flit_cycle >= longint'(xbar.credit_delay))
      fail($sformatf("bench: %0d flits at the crossbar when the write ended, %0d cycles after the first flit",
                     xbar.outstanding, cycle - tokens[0].first_flit_cycle));
    xbar.credit_limit = value;
    xbar.outstanding_peak = 0;

    // every credit comes back in the next 300 cycles
    flits_before = dispatched_flits;
    clocks(400);
    sent = dispatched_flits - flits_before;
    note($sformatf("%0d flits sent and %0d outstanding 400 cycles after the write, at most %0d outstanding", sent,
                   xbar.outstanding, xbar.outstanding_peak));
    if (value == 0 && sent != 0)
      fail($sformatf("%0d flits left after XBAR_CREDITS was written 0", sent));
    if (value > 0 && sent == 0)
      fail($sformatf("no flit left with XBAR_CREDITS %0d and %0d outstanding", value, xbar.outstanding));
    if (xbar.outstanding_peak > value)
      fail($sformatf("%0d flits outstanding with XBAR_CREDITS lowered to %0d", xbar.outstanding_peak, value));

    // raise it again and let the rest go (the model's limit first, since the
    // block takes the value before the write ends)
    xbar.credit_limit = 16;
    reg_write(REG_XBAR_CREDITS, 32'd16);
    xbar.credit_delay = 2;
    wait_idle(12000, "dispatch after XBAR_CREDITS was raised");
    if (tokens[7].last_flit_cycle < 0)
      fail("dispatch did not go on after XBAR_CREDITS was raised");
    check_counters("after XBAR_CREDITS was lowered and raised");
  endtask

  // eight top-4 tokens with consecutive tags
  task automatic send_top4_tokens(int first_tag, ref kw_token tokens[$]);
    for (int i = 0; i < 8; i++) begin
      kw_token token;
      token = make_token(5'(first_tag + i), 8'h0F);
      tokens.push_back(token);
      send(token);
    end
  endtask

  // wait up to 200 cycles for the given flits outstanding at the crossbar
  task automatic wait_outstanding(int count);
    int waited = 0;
    while (xbar.outstanding < count && waited < 200) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // Clear and set DISPATCH_EN while every credit is at the crossbar. The
  // crossbar keeps each credit for 400 cycles, so both CTRL writes are done
  // before the first one comes back, and dispatch must wait for it.
  task automatic dispatch_pause();
    kw_token tokens[$];
    longint resumed;
    note("DISPATCH_EN cleared and set with every credit at the crossbar");
    full_reset();
    xbar.credit_delay = 400;
    xbar.outstanding_peak = 0;
    send_top4_tokens(0, tokens);

    // wait for dispatch to stop at zero credits
    wait_outstanding(xbar.credit_limit);
    clocks(8);
    if (xbar.outstanding != xbar.credit_limit)
      fail($sformatf("bench: %0d flits at the crossbar before the pause, expected %0d", xbar.outstanding,
                     xbar.credit_limit));
    note($sformatf("%0d flits at the crossbar %0d cycles after the first header", xbar.outstanding,
                   cycle - tokens[0].accept_cycle));

    // pause and resume
    ctrl_value[0] = 0;
    reg_write(REG_CTRL, ctrl_value);
    ctrl_value[0] = 1;
    reg_write(REG_CTRL, ctrl_value);
    resumed = cycle;
    if (resumed - tokens[0].first_flit_cycle >= longint'(xbar.credit_delay))
      fail("bench: the CTRL writes ended after the first credit came back");
    clocks(40);
    note($sformatf("%0d flits at the crossbar after DISPATCH_EN was set again", xbar.outstanding));

    // every flit still leaves as credits come back
    wait_idle(12000, "dispatch after a pause");
    if (xbar.outstanding_peak > xbar.credit_limit)
      fail($sformatf("%0d flits outstanding at the crossbar across a pause of DISPATCH_EN, XBAR_CREDITS %0d",
                     xbar.outstanding_peak, xbar.credit_limit));
    else
      note($sformatf("at most %0d flits outstanding across the pause, %0d tokens dispatched", xbar.outstanding_peak,
                     tokens.size()));
    if (tokens[7].last_flit_cycle < 0)
      fail("dispatch did not resume after the pause");
    check_counters("after a dispatch pause");
    xbar.credit_delay = 2;
  endtask

  // ------------------------------------------------------------------
  // scan mode

  task automatic test_scan();
    int low_cycles;
    int shortest;
    int longest;
    int overtaken;
    bit error;
    max_cycles = 40000;
    start_run();
    regulator.rise_cycles = 10;
    regulator.fall_cycles = 10;

    note("scan_mode with scan_en low");
    @(posedge clk);
    scan_mode <= 1;
    clocks(2);
    low_cycles = 0;
    fork
      begin
        repeat (300) begin
          @(posedge clk);
          if (!pmu_cmb_req)
            low_cycles++;
        end
      end
      begin
        clocks(100);
        apply_reset(1, 0, engine_reset_ns(), 0.0);
      end
    join
    if (low_cycles > 0)
      fail($sformatf("pmu_cmb_req low in %0d cycles of scan_mode", low_cycles));
    if (!pmu_cmb_ack)
      fail("regulator did not acknowledge in scan_mode");

    // back to function after rst_n, with a late acknowledge fall
    note("back to functional mode");
    regulator.fall_cycles = 200;
    @(posedge clk);
    scan_mode <= 0;
    clocks(2);
    apply_reset(1, 1, engine_reset_ns(), 40.0);
    pclocks(8);
    check_reset_registers("after scan_mode");
    power_on();
    for (int i = 0; i < 6; i++)
      send(random_token(5'(i), rand_range(1, 4), 0));
    wait_idle(4000, "traffic after scan_mode");
    check_counters("after scan_mode");

    regulator.fall_cycles = 10;
    power_off();
    note("APB read overtaken by rst_n in scan mode, in each of 12 pclk cycles");
    shortest = 1000;
    longest = 0;
    overtaken = 0;
    for (int offset = 0; offset < 12; offset++) begin
      scan_access_reset(offset, error);
      overtaken += int'(error);
      if (apb.last_cycles < shortest)
        shortest = apb.last_cycles;
      if (apb.last_cycles > longest)
        longest = apb.last_cycles;
    end
    note($sformatf("%0d of 12 reads ended with pslverr, and each read after rst_n took %0d to %0d pclk cycles",
                   overtaken, shortest, longest));
    scan_without_ack();
    scan_return_flood();
  endtask

  task automatic wait_ack(bit level, int timeout, string when);
    int waited = 0;
    while (pmu_cmb_ack !== level && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (pmu_cmb_ack !== level)
      fail($sformatf("pmu_cmb_ack not %0b after %0d cycles %s", level, timeout, when));
  endtask

  function automatic bit [31:0] capability_value();
    return {8'd0, 8'd1, 8'(RX_DEPTH), 8'(lanes)};
  endfunction

  // Enter scan mode, shift once the supply is acknowledged, and read CAPABILITY
  // with rst_n falling in the given pclk cycle of the read. Leave scan mode
  // inside that reset, then hold rst_n alone for its minimum length. The
  // register file acts only on a request seen low since its reset, so a request
  // still high at that point would leave every later access without pready.
  task automatic scan_access_reset(int offset, output bit overtaken);
    bit [31:0] value;
    bit error;
    wait_ack(0, 400, "before scan_mode");
    @(posedge clk);
    scan_mode <= 1;
    wait_ack(1, 400, "in scan_mode");

    // shift
    scan_en <= 1;
    repeat (32) begin
      @(posedge clk);
      scan_in <= 16'(rand32());
    end
    scan_en <= 0;
    scan_in <= '0;
    clocks(4);

    // read with rst_n falling during it
    @(posedge pclk);
    fork
      apb.access(0, REG_CAPABILITY, 32'h0, value, error);
      begin
        pclocks(offset);
        #(real'(rand_range(0, 99)) * 0.1);
        rst_n = 0;
      end
    join
    overtaken = error;
    if (!error && !apb.last_aborted && value != capability_value())
      fail($sformatf("CAPABILITY read overtaken by rst_n in pclk cycle %0d returned 0x%08h without pslverr", offset,
                     value));

    // leave scan mode in reset
    clocks(4);
    @(posedge clk);
    scan_mode <= 0;
    #(engine_reset_ns());
    rst_n = 1;

    // An access in the first cycle after rst_n may still end with pslverr. The
    // next one must complete normally.
    apb.access(0, REG_CAPABILITY, 32'h0, value, error);
    if (!error && !apb.last_aborted && value != capability_value())
      fail($sformatf("CAPABILITY read in the first cycle after rst_n returned 0x%08h (offset %0d)", value, offset));
    pclocks(4);
    apb.access(0, REG_CAPABILITY, 32'h0, value, error);
    if (error || value != capability_value() || apb.last_cycles < 6 || apb.last_cycles > 10)
      fail($sformatf("CAPABILITY read after rst_n following scan_mode: pslverr %0b, 0x%08h, %0d pclk cycles (offset %0d)",
                     error, value, apb.last_cycles, offset));
  endtask

  // Raise scan_mode while the regulator withholds its acknowledge, with
  // returns arriving. VDD_CMB is not up, so the block must look as with the
  // combine side off: each return dropped with one credit, no result, nothing
  // counted as unmatched and the clamps held.
  task automatic scan_without_ack();
    bit [31:0] off_before;
    bit [31:0] off_after;
    bit [31:0] unmatched;
    bit [31:0] results;
    bit [31:0] status;
    int valid_cycles;
    int ack_cycles;
    int request_low;
    bit window_done;
    note("scan_mode with the acknowledge withheld and returns arriving");
    wait_ack(0, 400, "before scan_mode");
    reg_read(REG_CNT_RX_OFF, off_before);
    regulator.rise_cycles = 1000000;
    xbar.scan_returns_sent = 0;
    xbar.scan_credits_seen = 0;
    xbar.scan_return_gap = 5;
    @(posedge clk);
    scan_mode <= 1;
    xbar.scan_returns = 1;

    // watch the ports while the counters are read
    valid_cycles = 0;
    ack_cycles = 0;
    request_low = 0;
    window_done = 0;
    fork
      begin
        clocks(300);
        xbar.scan_returns = 0;
        clocks(8);
        reg_read(REG_CNT_RX_OFF, off_after);
        reg_read(REG_CNT_RX_UNMATCHED, unmatched);
        reg_read(REG_CNT_RESULTS, results);
        reg_read(REG_PWR_STATUS, status);
        window_done = 1;
      end
      while (!window_done) begin
        @(posedge clk);
        valid_cycles += int'(src_out_valid);
        ack_cycles += int'(pmu_cmb_ack);
        request_low += int'(!pmu_cmb_req);
      end
    join
    if (ack_cycles > 0)
      fail("bench: the regulator acknowledged while told to withhold");
    if (request_low > 0)
      fail($sformatf("pmu_cmb_req low in %0d cycles of scan_mode", request_low));
    if (valid_cycles > 0)
      fail($sformatf("src_out_valid high in %0d cycles of scan_mode before pmu_cmb_ack", valid_cycles));
    if (xbar.scan_credits_seen != xbar.scan_returns_sent)
      fail($sformatf("%0d credits on xbar_rx_credit for %0d returns in scan_mode before pmu_cmb_ack",
                     xbar.scan_credits_seen, xbar.scan_returns_sent));
    if (off_after[15:0] - off_before[15:0] != 16'(xbar.scan_returns_sent))
      fail($sformatf("CNT_RX_OFF rose by %0d for %0d returns in scan_mode before pmu_cmb_ack",
                     off_after[15:0] - off_before[15:0], xbar.scan_returns_sent));
    if (unmatched[15:0] != 16'd0 || results != 32'd0)
      fail($sformatf("CNT_RX_UNMATCHED %0d and CNT_RESULTS %0d in scan_mode before pmu_cmb_ack", unmatched[15:0],
                     results));
    if (status[4] || status[2:0] != 3'd0)
      fail($sformatf("PWR_STATUS 0x%02h in scan_mode before pmu_cmb_ack, expected state 0 with the clamps held",
                     status[5:0]));
    note($sformatf("%0d returns dropped with %0d credits before pmu_cmb_ack", xbar.scan_returns_sent,
                   xbar.scan_credits_seen));

    // let the acknowledge rise, then leave scan mode and reset
    regulator.rise_cycles = 10;
    wait_ack(1, 400, "after the regulator was let go");
    clocks(20);
    leave_scan("after scan_mode without an acknowledge", 8, 6);
  endtask

  // With the combine side on, hold a return on xbar_rx in every cycle of scan
  // mode. The ports carry no protocol there, so far more arrive than the
  // receive buffer holds, and no assertion inside the block may fire on them.
  task automatic scan_return_flood();
    note("returns in every cycle of scan_mode with the combine side on");
    xbar.scan_returns_sent = 0;
    xbar.scan_return_gap = 0;
    @(posedge clk);
    scan_mode <= 1;
    xbar.scan_returns = 1;
    clocks(200);
    xbar.scan_returns = 0;
    clocks(4);
    note($sformatf("%0d returns sent in scan_mode", xbar.scan_returns_sent));
    leave_scan("after returns in scan_mode", 16, 8);
  endtask

  // leave scan mode, reset the engine alone and run traffic
  task automatic leave_scan(string when, int first_tag, int count);
    @(posedge clk);
    scan_mode <= 0;
    apply_reset(1, 0, engine_reset_ns(), 0.0);
    pclocks(8);
    check_reset_registers(when);
    power_on();
    for (int i = 0; i < count; i++)
      send(random_token(5'(first_tag + i), rand_range(1, 4), 0));
    wait_idle(4000, {"traffic ", when});
    check_counters(when);
  endtask

  // ------------------------------------------------------------------

  initial begin
    #1;
    case (test_name)
      "workload": test_workload();
      "traffic": test_traffic();
      "errors": test_errors();
      "power": test_power();
      "resets": test_resets();
      "forward": test_forward();
      "cases": test_cases();
      "registers": test_registers();
      "dispatch": test_dispatch();
      "scan": test_scan();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
