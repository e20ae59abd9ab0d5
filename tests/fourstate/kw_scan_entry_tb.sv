// Scan entry with the combine rail off

`timescale 1ps/1ps

module kw_scan_entry_tb;

  localparam int CLK_PERIOD = 1176;
  localparam int PCLK_PERIOD = 10000;
  localparam int PCLK_OFFSET = 3300;
  localparam int RST_LENGTH = 80000;
  localparam int SCAN_CYCLES = 400;
  localparam int QUIET_CYCLES = 200;
  localparam int ACK_RISE_DELAY = 40;
  localparam int ACK_FALL_DELAY = 60;
  localparam int APB_TIMEOUT = 40;
  localparam logic [31:0] CAPABILITY_WORD = 32'h0001_0804;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         prst_n = 1'b0;

  logic         src_in_ready;
  logic         src_out_valid;
  logic [255:0] src_out_data;

  logic         xbar_tx_valid;
  logic [255:0] xbar_tx_data;
  logic [2:0]   xbar_tx_dest;
  logic [4:0]   xbar_tx_tag;
  logic [2:0]   xbar_tx_flit;
  logic         xbar_tx_combine;
  logic         xbar_rx_credit;

  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         pmu_cmb_req;
  logic         pmu_cmb_ack = 1'b0;
  logic         irq;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(PCLK_OFFSET);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  kwango_moe dut (
    .clk             (clk),
    .pclk            (pclk),
    .rst_n           (rst_n),
    .prst_n          (prst_n),
    .src_in_valid    (1'b0),
    .src_in_ready    (src_in_ready),
    .src_in_data     (256'd0),
    .src_out_valid   (src_out_valid),
    .src_out_ready   (1'b1),
    .src_out_data    (src_out_data),
    .xbar_tx_valid   (xbar_tx_valid),
    .xbar_tx_data    (xbar_tx_data),
    .xbar_tx_dest    (xbar_tx_dest),
    .xbar_tx_tag     (xbar_tx_tag),
    .xbar_tx_flit    (xbar_tx_flit),
    .xbar_tx_combine (xbar_tx_combine),
    .xbar_tx_credit  (1'b0),
    .xbar_rx_valid   (1'b0),
    .xbar_rx_data    (256'd0),
    .xbar_rx_expert  (3'd0),
    .xbar_rx_tag     (5'd0),
    .xbar_rx_flit    (3'd0),
    .xbar_rx_combine (1'b0),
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
    .scan_en         (1'b0),
    .scan_mode       (scan_mode),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input bit ok, input string detail);
    if (ok) begin
      passed++;
      $display("kw_scan_entry: PASS %s: %s", name, detail);
    end else begin
      failed++;
      $display("kw_scan_entry: FAIL %s: %s", name, detail);
    end
  endtask

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Model the regulator, which can withhold its acknowledge
  // VDD_CMB is up exactly while pmu_cmb_ack is high.
  bit withhold = 1'b0;

  always @(posedge clk) begin
    if (pmu_cmb_req === 1'b1 && !pmu_cmb_ack && !withhold) begin
      repeat (ACK_RISE_DELAY) @(posedge clk);
      #300;
      pmu_cmb_ack = (pmu_cmb_req === 1'b1) && !withhold;
    end else if (pmu_cmb_req !== 1'b1 && pmu_cmb_ack) begin
      repeat (ACK_FALL_DELAY) @(posedge clk);
      #300;
      pmu_cmb_ack = (pmu_cmb_req === 1'b1);
    end
  end

  always @(pmu_cmb_ack) begin
    dut.u_cmb.rail_on = pmu_cmb_ack;
  end

  // Name the clamp outputs that are not held at 0
  function automatic string open_clamps();
    string names;
    names = "";
    if (dut.rx_pop_clamped !== 1'b0) names = {names, $sformatf(" rx_pop %b", dut.rx_pop_clamped)};
    if (dut.done_valid_clamped !== 1'b0) names = {names, $sformatf(" done_valid %b", dut.done_valid_clamped)};
    if (dut.done_tag_clamped !== '0) names = {names, $sformatf(" done_tag %b", dut.done_tag_clamped)};
    if (dut.res_valid_clamped !== 1'b0) names = {names, $sformatf(" res_valid %b", dut.res_valid_clamped)};
    if (dut.res_data_clamped !== '0) names = {names, " res_data"};
    if (dut.drop_unmatched_clamped !== 1'b0) names = {names, $sformatf(" drop_unmatched %b", dut.drop_unmatched_clamped)};
    if (dut.idle_clamped !== 1'b0) names = {names, $sformatf(" idle %b", dut.idle_clamped)};
    if (dut.scan_out_cmb_clamped !== '0) names = {names, " scan_out_cmb"};
    return names;
  endfunction

  // Name the output ports other than scan_out that are unknown
  function automatic string unknown_ports();
    string names;
    names = "";
    if ($isunknown(src_in_ready)) names = {names, " src_in_ready"};
    if ($isunknown(src_out_valid)) names = {names, " src_out_valid"};
    if ($isunknown(src_out_data)) names = {names, " src_out_data"};
    if ($isunknown(xbar_tx_valid)) names = {names, " xbar_tx_valid"};
    if ($isunknown(xbar_tx_data)) names = {names, " xbar_tx_data"};
    if ($isunknown({xbar_tx_dest, xbar_tx_tag, xbar_tx_flit, xbar_tx_combine})) names = {names, " xbar_tx sideband"};
    if ($isunknown(xbar_rx_credit)) names = {names, " xbar_rx_credit"};
    if ($isunknown(apb_prdata)) names = {names, " apb_prdata"};
    if ($isunknown({apb_pready, apb_pslverr})) names = {names, " apb_pready or apb_pslverr"};
    if ($isunknown(pmu_cmb_req)) names = {names, " pmu_cmb_req"};
    if ($isunknown(irq)) names = {names, " irq"};
    return names;
  endfunction

  // Watch the clamps, ports and region controls at every falling clk edge
  bit    watching = 1'b0;
  bit    rail_off_phase = 1'b0;
  int    samples;
  int    open_samples;
  int    unknown_samples;
  int    known_region_samples;
  int    region_reset_samples;
  int    region_clock_edges;
  int    request_low_samples;
  string first_open;
  string first_unknown;

  task automatic watch_begin(input bit rail_off);
    samples = 0;
    open_samples = 0;
    unknown_samples = 0;
    known_region_samples = 0;
    region_reset_samples = 0;
    region_clock_edges = 0;
    request_low_samples = 0;
    first_open = "";
    first_unknown = "";
    rail_off_phase = rail_off;
    watching = 1'b1;
  endtask

  always @(negedge clk) begin
    if (watching) begin
      string names;
      samples++;
      names = open_clamps();
      if (names != "" && open_samples++ == 0) begin
        first_open = $sformatf(", first at cycle %0d:%s", cycle, names);
      end
      names = unknown_ports();
      if (names != "" && unknown_samples++ == 0) begin
        first_unknown = $sformatf(", first at cycle %0d:%s", cycle, names);
      end
      if (rail_off_phase) begin
        known_region_samples += ({dut.rx_pop, dut.done_valid, dut.done_tag, dut.res_valid, dut.res_data,
                                  dut.drop_unmatched, dut.idle, dut.scan_out_cmb} !== 'x);
        region_reset_samples += (dut.cmb_rst_q !== 1'b1);
        request_low_samples += (pmu_cmb_req !== 1'b1);
      end
    end
  end

  always @(posedge dut.cmb_clk) begin
    if (watching && rail_off_phase) begin
      region_clock_edges++;
    end
  end

  // Run APB accesses
  `include "kw_apb_access.svh"

  task automatic check_capability(input string name);
    logic [31:0] value;
    bit          error;
    apb_access(1'b0, 12'h000, 32'd0, value, error);
    check(name, value === CAPABILITY_WORD && !error && apb_length >= 6 && apb_length <= 10, apb_outcome(value, error));
  endtask

  task automatic check_quiet(input string phase);
    check({phase, ": clamp outputs at 0"}, open_samples == 0,
          $sformatf("%0d of %0d samples open%s", open_samples, samples, first_open));
    check({phase, ": output ports known"}, unknown_samples == 0,
          $sformatf("%0d of %0d samples unknown%s", unknown_samples, samples, first_unknown));
  endtask

  initial begin
    // Reset both domains with the rail off
    $display("kw_scan_entry: power-on reset with VDD_CMB off");
    #(2 * RST_LENGTH);
    rst_n = 1'b1;
    prst_n = 1'b1;
    repeat (40) @(posedge clk);
    watch_begin(1'b0);
    check_capability("CAPABILITY after power-on reset");
    repeat (QUIET_CYCLES) @(posedge clk);
    watching = 1'b0;
    check_quiet("combine side off");

    // Enter scan mode while the regulator withholds its acknowledge
    $display("kw_scan_entry: scan_mode high, pmu_cmb_ack held low for %0d cycles", SCAN_CYCLES);
    withhold = 1'b1;
    @(posedge clk);
    #100;
    scan_mode = 1'b1;
    watch_begin(1'b1);
    repeat (SCAN_CYCLES) @(posedge clk);
    watching = 1'b0;
    check("scan with the rail off: pmu_cmb_req high", request_low_samples == 0 && pmu_cmb_ack === 1'b0,
          $sformatf("%0d of %0d samples low, pmu_cmb_ack %b", request_low_samples, samples, pmu_cmb_ack));
    check("scan with the rail off: region outputs unknown", known_region_samples == 0,
          $sformatf("%0d of %0d samples with a known region output", known_region_samples, samples));
    check_quiet("scan with the rail off");
    check("scan with the rail off: region reset held", region_reset_samples == 0,
          $sformatf("%0d of %0d samples with the region reset released", region_reset_samples, samples));
    check("scan with the rail off: region clock stopped", region_clock_edges == 0,
          $sformatf("%0d region clock edges", region_clock_edges));

    // Let the regulator raise the rail
    $display("kw_scan_entry: regulator raises pmu_cmb_ack");
    withhold = 1'b0;
    repeat (ACK_RISE_DELAY + 20) @(posedge clk);
    check("scan with the rail on: clamps pass, region out of reset",
          pmu_cmb_ack === 1'b1 && dut.clamp_pass === 1'b1 && dut.cmb_rst_q === 1'b0,
          $sformatf("pmu_cmb_ack %b, clamp pass %b, region reset %b", pmu_cmb_ack, dut.clamp_pass, dut.cmb_rst_q));

    // Leave scan mode and reset the clk domain alone
    $display("kw_scan_entry: scan_mode low, rst_n low for %0d ps", RST_LENGTH);
    @(posedge clk);
    #100;
    scan_mode = 1'b0;
    #(RST_LENGTH / 4);
    rst_n = 1'b0;
    #(RST_LENGTH);
    rst_n = 1'b1;
    repeat (40) @(posedge clk);
    watch_begin(1'b0);
    check_capability("CAPABILITY after scan and rst_n");
    repeat (QUIET_CYCLES) @(posedge clk);
    watching = 1'b0;
    check("rail off again", pmu_cmb_req === 1'b0 && pmu_cmb_ack === 1'b0,
          $sformatf("pmu_cmb_req %b, pmu_cmb_ack %b", pmu_cmb_req, pmu_cmb_ack));
    check_quiet("after scan and rst_n");

    $display("kw_scan_entry: %0d passed, %0d failed", passed, failed);
    $display("kw_scan_entry: %s", (failed == 0 && passed == 14) ? "PASS" : "FAIL");
    $finish;
  end

  // Stop a hung run
  initial begin
    #(64'd20_000_000);
    $display("kw_scan_entry: simulation time limit reached");
    $display("kw_scan_entry: FAIL");
    $finish;
  end

endmodule
