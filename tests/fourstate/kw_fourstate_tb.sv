// Kwango-MoE four-state testbench

`timescale 1ns/1ps

module kw_fourstate_tb;

  localparam int TIMEOUT_CYCLES = 20000;

  logic         clk = 0;
  logic         pclk = 0;
  logic         rst_n = 0;
  logic         prst_n = 0;

  logic         src_in_valid = 0;
  logic         src_in_ready;
  logic [255:0] src_in_data = '0;
  logic         src_out_valid;
  logic         src_out_ready = 1;
  logic [255:0] src_out_data;

  logic         xbar_tx_valid;
  logic [255:0] xbar_tx_data;
  logic [2:0]   xbar_tx_dest;
  logic [4:0]   xbar_tx_tag;
  logic [2:0]   xbar_tx_flit;
  logic         xbar_tx_combine;
  logic         xbar_tx_credit = 0;
  logic         xbar_rx_valid = 0;
  logic [255:0] xbar_rx_data = '0;
  logic [2:0]   xbar_rx_expert = '0;
  logic [4:0]   xbar_rx_tag = '0;
  logic [2:0]   xbar_rx_flit = '0;
  logic         xbar_rx_combine = 0;
  logic         xbar_rx_credit;

  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         pmu_cmb_req;
  logic         pmu_cmb_ack = 0;
  logic         irq;
  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  always #0.588 clk = ~clk;
  always #5 pclk = ~pclk;

  kwango_moe dut (
    .clk             (clk),
    .pclk            (pclk),
    .rst_n           (rst_n),
    .prst_n          (prst_n),
    .src_in_valid    (src_in_valid),
    .src_in_ready    (src_in_ready),
    .src_in_data     (src_in_data),
    .src_out_valid   (src_out_valid),
    .src_out_ready   (src_out_ready),
    .src_out_data    (src_out_data),
    .xbar_tx_valid   (xbar_tx_valid),
    .xbar_tx_data    (xbar_tx_data),
    .xbar_tx_dest    (xbar_tx_dest),
    .xbar_tx_tag     (xbar_tx_tag),
    .xbar_tx_flit    (xbar_tx_flit),
    .xbar_tx_combine (xbar_tx_combine),
    .xbar_tx_credit  (xbar_tx_credit),
    .xbar_rx_valid   (xbar_rx_valid),
    .xbar_rx_data    (xbar_rx_data),
    .xbar_rx_expert  (xbar_rx_expert),
    .xbar_rx_tag     (xbar_rx_tag),
    .xbar_rx_flit    (xbar_rx_flit),
    .xbar_rx_combine (xbar_rx_combine),
    .xbar_rx_credit  (xbar_rx_credit),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .pmu_cmb_req     (pmu_cmb_req),
    .pmu_cmb_ack     (pmu_cmb_ack),
    .irq             (irq),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Region tasks and cell lists, written by fourstate_sim.sh for the netlist under test
  `include "fourstate_region.svh"

  int errors = 0;
  longint cycle = 0;

  task automatic fail(input string text);
    errors++;
    $display("fourstate: ERROR at cycle %0d: %s", cycle, text);
  endtask

  always @(posedge clk)
    cycle++;

  // Switch the rail
  int flops_unknown;
  int sram_bits_unknown;
  int gates_known;
  int gates_stray;
  bit rail_on = 0;
  longint rail_on_cycle = -1;
  int rail_ups = 0;

  task automatic rail_off();
    region_force();
    rail_on = 0;
    $display("fourstate: rail off at cycle %0d, X forced on %0d outputs of %0d VDD_CMB cells", cycle, REGION_OUTPUTS,
             REGION_CELLS);
    $display("fourstate:   %0d flop outputs, %0d clock gates, %0d output bits of %0d SRAMs, %0d outputs of other cells",
             REGION_FLOPS, REGION_GATES, REGION_SRAM_BITS, REGION_SRAMS, REGION_OTHER_OUTPUTS);
  endtask

  // Judge the region's state
  // Every flop and SRAM output must be unknown until a region clock edge. A gate latch is transparent while the
  // region clock is low, so it is judged by what it follows rather than counted as state.
  task automatic check_region_state(input string when, output bit clean);
    region_count_unknown(flops_unknown, sram_bits_unknown);
    region_check_gates(gates_known, gates_stray);
    if (flops_unknown != REGION_FLOPS || sram_bits_unknown != REGION_SRAM_BITS) begin
      fail($sformatf("%0d of %0d flop outputs and %0d of %0d SRAM output bits are known %s",
                     REGION_FLOPS - flops_unknown, REGION_FLOPS, REGION_SRAM_BITS - sram_bits_unknown,
                     REGION_SRAM_BITS, when));
      region_name_known();
    end
    if (gates_stray != 0) begin
      fail($sformatf("%0d clock gate latches are known %s without following their enable through a low clock",
                     gates_stray, when));
      region_name_gates();
    end
    clean = (flops_unknown == REGION_FLOPS && sram_bits_unknown == REGION_SRAM_BITS && gates_stray == 0);
  endtask

  // Put X into every flop and SRAM before the forces go, so that the region comes up with no state
  task automatic rail_up();
    bit clean;
    region_deposit();
    region_release();
    rail_on = 1;
    rail_on_cycle = cycle;
    rail_ups++;
    #0;
    $display("fourstate: rail on at cycle %0d, X deposited in %0d flops, %0d gate latches and %0d SRAMs", cycle,
             REGION_FLOPS, REGION_GATES, REGION_SRAMS);
    check_region_state("after the release", clean);
    $display("fourstate:   unknown after the release: %0d of %0d flop outputs, %0d of %0d SRAM output bits",
             flops_unknown, REGION_FLOPS, sram_bits_unknown, REGION_SRAM_BITS);
    $display("fourstate:   %0d of %0d clock gate latches known, %0d of them not following a known enable", gates_known,
             REGION_GATES, gates_stray);
  endtask

  // Regulator: the rail rises 6 cycles after the request and the acknowledge 6 cycles after the rail
  // The rail drops with the request, and the acknowledge falls 12 cycles later.
  localparam int RAIL_RISE_CYCLES = 6;
  localparam int ACK_RISE_CYCLES = 6;
  localparam int ACK_FALL_CYCLES = 12;

  int regulator_wait = 0;
  longint ack_rise_cycle = -1;

  always @(posedge clk) begin
    if (pmu_cmb_req === 1'b1 && pmu_cmb_ack === 1'b0) begin
      regulator_wait++;
      if (regulator_wait == 1)
        $display("fourstate: pmu_cmb_req raised at cycle %0d", cycle);
      if (!rail_on && regulator_wait == RAIL_RISE_CYCLES)
        rail_up();
      if (regulator_wait == RAIL_RISE_CYCLES + ACK_RISE_CYCLES) begin
        pmu_cmb_ack <= #0.3 1'b1;
        ack_rise_cycle = cycle;
        $display("fourstate: pmu_cmb_ack raised at cycle %0d", cycle);
      end
    end else if (pmu_cmb_req === 1'b0 && pmu_cmb_ack === 1'b1) begin
      if (rail_on)
        rail_off();
      regulator_wait++;
      if (regulator_wait == ACK_FALL_CYCLES)
        pmu_cmb_ack <= #0.3 1'b0;
    end else begin
      regulator_wait = 0;
    end
  end

  // Watch every always-on output
  // scan_out is left out, since outside scan_mode it shows the last flop of each chain, which no reset clears.
  localparam int WATCHED_OUTPUTS = 15;

  bit watch = 0;
  longint watched_cycles = 0;
  int unknown_reports = 0;

  task automatic check_known(input string name, input logic [255:0] value);
    if ($isunknown(value)) begin
      unknown_reports++;
      if (unknown_reports <= 10)
        fail($sformatf("%s is unknown (%0h)", name, value));
      else
        errors++;
    end
  endtask

  always @(negedge clk) begin
    if (watch) begin
      watched_cycles++;
      check_known("src_in_ready", src_in_ready);
      check_known("src_out_valid", src_out_valid);
      check_known("src_out_data", src_out_data);
      check_known("xbar_tx_valid", xbar_tx_valid);
      check_known("xbar_tx_data", xbar_tx_data);
      check_known("xbar_tx_dest", xbar_tx_dest);
      check_known("xbar_tx_tag", xbar_tx_tag);
      check_known("xbar_tx_flit", xbar_tx_flit);
      check_known("xbar_tx_combine", xbar_tx_combine);
      check_known("xbar_rx_credit", xbar_rx_credit);
      check_known("apb_prdata", apb_prdata);
      check_known("apb_pready", apb_pready);
      check_known("apb_pslverr", apb_pslverr);
      check_known("pmu_cmb_req", pmu_cmb_req);
      check_known("irq", irq);
    end
  end

  // Watch the clamps, their register and the region clock
  // With the rail off every net that the always-on side reads from the region must be unknown, or the run proves
  // nothing, and every clamp output must be 0. After reset no clamp output may be unknown, except those of the
  // region's scan chain ends, which reach only scan_out.
  localparam int REGION_RESET_CYCLES = 16;

  longint off_cycles = 0;
  int clamp_reports = 0;
  int outputs_held;
  int outputs_known;
  int inputs_unknown;
  logic clamp_register_shut;
  longint clamp_open_cycle = -1;
  int region_clock_edges = 0;

  task automatic clamp_fail(input string text);
    clamp_reports++;
    if (clamp_reports <= 10)
      fail(text);
    else
      errors++;
    if (clamp_reports <= 2)
      region_name_clamps(!rail_on);
  endtask

  always @(posedge `REGION_CLOCK)
    if (rail_on && clamp_open_cycle < 0)
      region_clock_edges++;

  // Keep the region unknown from the release to its first clock edge
  longint unclocked_cycles = 0;
  bit unclocked_clean = 1;
  int clamp_openings = 0;

  // Arm the power-up checks again at every rail-up
  always @(rail_ups) begin
    clamp_open_cycle = -1;
    region_clock_edges = 0;
    unclocked_cycles = 0;
    unclocked_clean = 1;
    ack_rise_cycle = -1;
  end

  always @(negedge clk) begin
    if (rail_on && clamp_open_cycle < 0 && region_clock_edges == 0 && unclocked_clean) begin
      unclocked_cycles++;
      check_region_state("before the first region clock edge", unclocked_clean);
    end
  end

  always @(negedge clk) begin
    if (watch) begin
      region_check_clamps(outputs_held, outputs_known, inputs_unknown);
      if (outputs_known != CLAMP_OUTPUTS - CLAMP_SCAN_OUTPUTS)
        clamp_fail($sformatf("%0d of %0d clamp outputs are unknown", CLAMP_OUTPUTS - CLAMP_SCAN_OUTPUTS - outputs_known,
                             CLAMP_OUTPUTS - CLAMP_SCAN_OUTPUTS));
      if (!rail_on) begin
        off_cycles++;
        if (outputs_held != CLAMP_OUTPUTS)
          clamp_fail($sformatf("%0d of %0d clamp outputs are not held at 0 with the rail off",
                               CLAMP_OUTPUTS - outputs_held, CLAMP_OUTPUTS));
        if (inputs_unknown != CLAMP_INPUTS)
          clamp_fail($sformatf("%0d of %0d nets read from the region are known with the rail off",
                               CLAMP_INPUTS - inputs_unknown, CLAMP_INPUTS));
        if ($isunknown(`CLAMP_REGISTER))
          clamp_fail("the clamp register is unknown with the rail off");
        if (`REGION_CLOCK !== 1'b0)
          clamp_fail("the region clock is not held low with the rail off");
        clamp_register_shut = `CLAMP_REGISTER;
      end else if (clamp_open_cycle < 0 && `CLAMP_REGISTER !== clamp_register_shut) begin
        clamp_open_cycle = cycle;
        clamp_openings++;
        $display("fourstate: clamps opened at cycle %0d, after %0d region clock cycles with the rail on", cycle,
                 region_clock_edges);
        region_count_unknown(flops_unknown, sram_bits_unknown);
        $display("fourstate:   region state checked in %0d cycles before its first clock edge", unclocked_cycles);
        $display("fourstate:   %0d of %0d flop outputs known when the clamps open", REGION_FLOPS - flops_unknown,
                 REGION_FLOPS);
        if (unclocked_cycles == 0)
          fail("no cycle was checked between the release and the first region clock edge");
        if (ack_rise_cycle < 0)
          fail("the clamps opened before the acknowledge rose");
        if (region_clock_edges < REGION_RESET_CYCLES)
          fail($sformatf("the clamps opened after %0d region clock cycles, fewer than the %0d of the region reset",
                         region_clock_edges, REGION_RESET_CYCLES));
      end
    end
  end

  // Data generator of the transaction format
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic logic [255:0] chunk_flit(input logic [31:0] seed, input int flit);
    logic [31:0] state;
    logic [255:0] data;
    state = (seed == 0) ? 32'd1 : seed;
    for (int skip = 0; skip < 16 * flit; skip++)
      state = xorshift(state);
    for (int i = 0; i < 16; i++) begin
      state = xorshift(state);
      data[16*i +: 16] = {state[31], 8'(112 + state[30:26]), state[6:0]};
    end
    return data;
  endfunction

  function automatic logic [31:0] expert_seed(input logic [31:0] seed, input int expert);
    return seed ^ (32'h9E37_79B9 * (expert + 1));
  endfunction

  // Crossbar: credit each copy flit back, return every flit in dispatch order
  logic [31:0] tag_seed [32];
  logic [266:0] returns [$];
  longint return_due [$];
  longint tx_credit_due [$];
  int rx_credits = 0;
  bit verbose = $test$plusargs("verbose");
  int tx_flits = 0;

  always @(negedge clk) begin
    xbar_tx_credit <= 0;
    xbar_rx_valid <= 0;
    if (rst_n) begin
      if (xbar_tx_valid === 1'b1) begin
        tx_flits++;
        if (verbose)
          $display("fourstate: copy flit expert %0d tag %0d flit %0d combine %b at cycle %0d", xbar_tx_dest,
                   xbar_tx_tag, xbar_tx_flit, xbar_tx_combine, cycle);
        tx_credit_due.push_back(cycle + 3);
        returns.push_back({xbar_tx_combine, xbar_tx_dest, xbar_tx_tag, xbar_tx_flit,
                           chunk_flit(expert_seed(tag_seed[xbar_tx_tag], xbar_tx_dest), xbar_tx_flit)});
        return_due.push_back(cycle + 10);
      end
      if (xbar_rx_credit === 1'b1)
        rx_credits++;
      if (tx_credit_due.size() > 0 && tx_credit_due[0] <= cycle) begin
        void'(tx_credit_due.pop_front());
        xbar_tx_credit <= 1;
      end
      if (returns.size() > 0 && return_due[0] <= cycle && rx_credits > 0) begin
        {xbar_rx_combine, xbar_rx_expert, xbar_rx_tag, xbar_rx_flit, xbar_rx_data} <= returns.pop_front();
        void'(return_due.pop_front());
        xbar_rx_valid <= 1;
        rx_credits--;
      end
    end
  end

  // Results on src_out
  logic [255:0] results [$];

  always @(negedge clk) begin
    if (rst_n && src_out_valid === 1'b1)
      results.push_back(src_out_data);
  end

  // Send one token on src_in
  task automatic send_token(input logic [4:0] tag, input logic [7:0] bitmap, input logic [63:0] weights,
                            input logic [31:0] seed);
    logic [255:0] flits [9];
    tag_seed[tag] = seed;
    flits[0] = '0;
    flits[0][4:0] = tag;
    flits[0][15:8] = bitmap;
    flits[0][79:16] = weights;
    for (int k = 0; k < 8; k++)
      flits[k + 1] = chunk_flit(seed, k);
    // Offer each flit at a falling edge, where src_in_ready already holds its value for the next rising edge
    @(negedge clk);
    for (int k = 0; k < 9; k++) begin
      src_in_valid <= 1;
      src_in_data <= flits[k];
      while (src_in_ready !== 1'b1)
        @(negedge clk);
      @(negedge clk);
    end
    src_in_valid <= 0;
    src_in_data <= '0;
  endtask

  // APB accesses on pclk
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    @(negedge pclk);
    apb_psel <= 1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(negedge pclk);
    apb_penable <= 1;
    waited = 0;
    do begin
      @(negedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 40);
    rdata = apb_prdata;
    if (apb_pready !== 1'b1)
      fail($sformatf("APB access to 0x%03h got no pready", address));
    else if (apb_pslverr !== 1'b0)
      fail($sformatf("APB access to 0x%03h ended with pslverr", address));
    apb_psel <= 0;
    apb_penable <= 0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    apb_access(0, address, '0, rdata);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    apb_access(1, address, wdata, unused);
  endtask

  // Stimulus and expected outcome from the transaction case
  int stimulus;
  string stim_path;
  string word;
  int tag_value;
  int bitmap_value;
  int weight_values [4];
  logic [31:0] seed_value;
  logic [255:0] expected [$];
  logic [15:0] expected_status [$];
  int expected_counters [5];
  logic [15:0] status_value;
  logic [255:0] flit_value;
  logic [255:0] header;
  logic [31:0] rdata;
  int scanned;

  initial begin
    if (!$value$plusargs("stim=%s", stim_path)) begin
      $display("fourstate: ERROR no +stim= file");
      $display("fourstate: FAIL");
      $finish;
    end
    stimulus = $fopen(stim_path, "r");
    if (stimulus == 0) begin
      $display("fourstate: ERROR cannot open %s", stim_path);
      $display("fourstate: FAIL");
      $finish;
    end

    // Start with the rail off
    rail_off();

    // Reset both domains
    repeat (4) @(negedge pclk);
    prst_n = 1;
    repeat (40) @(negedge clk);
    rst_n = 1;
    repeat (20) @(negedge clk);
    watch = 1;
    $display("fourstate: reset done at cycle %0d, watching %0d outputs (all but scan_out) and %0d clamp outputs", cycle,
             WATCHED_OUTPUTS, CLAMP_OUTPUTS);

    // Read the registers with the region unknown
    for (int address = 'h000; address <= 'h030; address += 4) begin
      if (address == 'h01C)
        continue;
      apb_read(address[11:0], rdata);
    end
    apb_read(12'h00C, rdata);
    if (rdata[2:0] !== 3'd0)
      fail($sformatf("PWR_STATUS reads 0x%08h with the side off", rdata));

    // Run the directives
    while (!$feof(stimulus)) begin
      scanned = $fscanf(stimulus, "%s", word);
      if (scanned != 1)
        break;
      if (word == "token") begin
        scanned = $fscanf(stimulus, "%d %d %d %d %d %d %d", tag_value, bitmap_value, weight_values[0],
                          weight_values[1], weight_values[2], weight_values[3], seed_value);
        if (scanned != 7)
          fail("unreadable token line");
        $display("fourstate: token tag %0d bitmap 0x%02h at cycle %0d", tag_value, bitmap_value, cycle);
        send_token(tag_value[4:0], bitmap_value[7:0], {weight_values[3][15:0], weight_values[2][15:0],
                   weight_values[1][15:0], weight_values[0][15:0]}, seed_value);
      end else if (word == "wait") begin
        scanned = $fscanf(stimulus, "%d", tag_value);
        repeat (tag_value) @(negedge clk);
      end else if (word == "power_on") begin
        // Let the dispatch-only returns drain with the rail still off
        repeat (300) @(negedge clk);
        $display("fourstate: setting CMB_ON_REQ at cycle %0d", cycle);
        apb_write(12'h004, 32'h3);
        do begin
          apb_read(12'h00C, rdata);
        end while (rdata[2:0] !== 3'd3 && cycle < TIMEOUT_CYCLES);
        $display("fourstate: PWR_STATUS 0x%08h at cycle %0d", rdata, cycle);
        if (rdata[2:0] !== 3'd3)
          fail("the combine side did not come on");
      end else if (word == "power_off") begin
        $display("fourstate: clearing CMB_ON_REQ at cycle %0d", cycle);
        apb_write(12'h004, 32'h1);
        do begin
          apb_read(12'h00C, rdata);
        end while (rdata[2:0] !== 3'd0 && cycle < TIMEOUT_CYCLES);
        $display("fourstate: PWR_STATUS 0x%08h at cycle %0d", rdata, cycle);
        if (rdata[2:0] !== 3'd0)
          fail("the combine side did not go off");
      end else if (word == "result") begin
        scanned = $fscanf(stimulus, "%d %h", tag_value, status_value);
        expected_status.push_back(status_value | tag_value[4:0]);
        for (int k = 0; k < 8; k++) begin
          scanned += $fscanf(stimulus, "%h", flit_value);
          expected.push_back(flit_value);
        end
        if (scanned != 10)
          fail("unreadable result line");
      end else if (word == "counters") begin
        for (int k = 0; k < 5; k++)
          scanned = $fscanf(stimulus, "%d", expected_counters[k]);
      end else begin
        fail({"unknown directive ", word});
        break;
      end
    end

    // Wait for every result and every return
    while ((results.size() < 9 * expected_status.size() || returns.size() > 0) && cycle < TIMEOUT_CYCLES)
      @(negedge clk);
    repeat (50) @(negedge clk);
    if (cycle >= TIMEOUT_CYCLES)
      fail("timed out waiting for results");

    // Compare results with the reference model
    if (results.size() != 9 * expected_status.size())
      fail($sformatf("%0d result flits, expected %0d", results.size(), 9 * expected_status.size()));
    for (int r = 0; r < expected_status.size() && 9 * r + 8 < results.size(); r++) begin
      header = results[9*r];
      if (header[15:0] !== expected_status[r] || header[255:16] !== '0)
        fail($sformatf("result %0d header %h, expected %h", r, header[31:0], expected_status[r]));
      for (int k = 0; k < 8; k++)
        if (results[9*r + k + 1] !== expected[8*r + k])
          fail($sformatf("result %0d flit %0d\n  got      %h\n  expected %h", r, k, results[9*r + k + 1],
                         expected[8*r + k]));
    end
    $display("fourstate: %0d of %0d results received and compared, %0d copy flits sent", results.size() / 9,
             expected_status.size(), tx_flits);

    // Compare the counters
    for (int k = 0; k < 5; k++) begin
      apb_read(12'h020 + 4 * k, rdata);
      if (rdata !== expected_counters[k])
        fail($sformatf("counter 0x%03h reads %0d, expected %0d", 12'h020 + 4 * k, rdata, expected_counters[k]));
    end

    // Sum up the checks
    $display("fourstate: rail off in %0d watched cycles, %0d clamp outputs at 0 and %0d nets from the region unknown",
             off_cycles, CLAMP_OUTPUTS, CLAMP_INPUTS);
    $display("fourstate: %0d always-on outputs and %0d clamp outputs checked for unknowns in %0d cycles after reset",
             WATCHED_OUTPUTS, CLAMP_OUTPUTS - CLAMP_SCAN_OUTPUTS, watched_cycles);
    $display("fourstate: the rail came on %0d times and the clamps opened %0d times", rail_ups, clamp_openings);
    if (rail_on_cycle < 0)
      fail("the rail never came on");
    if (clamp_openings != rail_ups)
      fail("the clamps did not open after every rail-up");
    if (off_cycles == 0)
      fail("no cycle was checked with the rail off");
    if (unknown_reports > 0)
      $display("fourstate: %0d unknown output samples", unknown_reports);
    if (clamp_reports > 0)
      $display("fourstate: %0d clamp faults", clamp_reports);
    $display("fourstate: %0d errors", errors);
    $display("fourstate: %s", (errors == 0) ? "PASS" : "FAIL");
    $finish;
  end

  // Stop a hung run
  initial begin
    #(1.176 * (TIMEOUT_CYCLES + 2000));
    $display("fourstate: ERROR simulation timed out");
    $display("fourstate: FAIL");
    $finish;
  end

endmodule
