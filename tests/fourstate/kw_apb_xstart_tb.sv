// APB after rst_n from an unknown state

`timescale 1ps/1ps

module kw_apb_xstart_tb;

  localparam int CLK_PERIOD = 1176;
  localparam int PCLK_PERIOD = 10000;
  localparam int PCLK_OFFSET = 3300;
  localparam int RST_LENGTH = 80000;
  localparam int APB_TIMEOUT = 40;
  localparam logic [31:0] CAPABILITY_WORD = 32'h0001_0804;
  localparam logic [11:0] CAPABILITY = 12'h000;
  localparam logic [11:0] FORMAT_WAIT = 12'h018;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        prst_n = 1'b1;

  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(PCLK_OFFSET);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // Synchronize the resets as the top level does
  logic        core_alive;
  logic        apb_alive;

  kw_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_alive)
  );

  kw_sync u_prst_sync (
    .clk (pclk),
    .d   (prst_n),
    .q   (apb_alive)
  );

  // APB slave and register file
  logic        reg_req;
  logic [9:0]  reg_addr;
  logic        reg_write;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        dispatch_en;
  logic        cmb_on_req;
  logic [5:0]  xbar_credits;
  logic [7:0]  format_wait;
  logic        irq;

  kw_apb u_apb (
    .pclk        (pclk),
    .prst        (~apb_alive),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .core_alive  (core_alive),
    .req         (reg_req),
    .req_addr    (reg_addr),
    .req_write   (reg_write),
    .req_wdata   (reg_wdata),
    .ack         (reg_ack),
    .ack_rdata   (reg_rdata),
    .ack_error   (reg_error)
  );

  kw_regs #(
    .LANES (4)
  ) u_regs (
    .clk              (clk),
    .rst              (~core_alive),
    .req              (reg_req),
    .req_addr         (reg_addr),
    .req_write        (reg_write),
    .req_wdata        (reg_wdata),
    .ack              (reg_ack),
    .ack_rdata        (reg_rdata),
    .ack_error        (reg_error),
    .pwr_state        (3'd0),
    .cmb_on           (1'b0),
    .pmu_ack_synced   (1'b0),
    .token_event      (1'b0),
    .result_event     (1'b0),
    .hdr_error_event  (1'b0),
    .rx_off_event     (1'b0),
    .unmatched_event  (1'b0),
    .power_up_event   (1'b0),
    .power_down_event (1'b0),
    .dispatch_en      (dispatch_en),
    .cmb_on_req       (cmb_on_req),
    .xbar_credits     (xbar_credits),
    .format_wait      (format_wait),
    .irq              (irq)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input bit ok, input string detail);
    if (ok) begin
      passed++;
      $display("kw_apb_xstart: PASS %s: %s", name, detail);
    end else begin
      failed++;
      $display("kw_apb_xstart: FAIL %s: %s", name, detail);
    end
  endtask

  // Run APB accesses
  `include "kw_apb_access.svh"

  initial begin
    logic [31:0] value;
    bit          error;

    // Run both clocks from an unknown state with prst_n held high
    $display("kw_apb_xstart: clocks running from an unknown state, prst_n high throughout");
    repeat (10) @(posedge pclk);
    check("unknown start", $isunknown(u_apb.req_q) && $isunknown(u_apb.busy_q),
          $sformatf("req_q %b, busy_q %b before rst_n", u_apb.req_q, u_apb.busy_q));

    // Pulse rst_n alone for its minimum length
    #1700;
    $display("kw_apb_xstart: rst_n low for %0d ps", RST_LENGTH);
    rst_n = 1'b0;
    #(RST_LENGTH);
    rst_n = 1'b1;

    // Start the first access on the fifth pclk edge after rst_n rises
    repeat (3) @(posedge pclk);
    $display("kw_apb_xstart: reading CAPABILITY");
    apb_access(1'b0, CAPABILITY, 32'd0, value, error);
    check("CAPABILITY after rst_n", value === CAPABILITY_WORD && !error && apb_length >= 6 && apb_length <= 10,
          apb_outcome(value, error));

    // Write FORMAT_WAIT and read it back
    $display("kw_apb_xstart: writing and reading FORMAT_WAIT");
    apb_access(1'b0, FORMAT_WAIT, 32'd0, value, error);
    check("FORMAT_WAIT reset value", value === 32'd16 && !error, apb_outcome(value, error));
    apb_access(1'b1, FORMAT_WAIT, 32'h0000_00A5, value, error);
    check("FORMAT_WAIT write", !error && apb_length >= 6 && apb_length <= 10, apb_outcome(value, error));
    apb_access(1'b0, FORMAT_WAIT, 32'd0, value, error);
    check("FORMAT_WAIT read-back", value === 32'h0000_00A5 && !error, apb_outcome(value, error));
    check("FORMAT_WAIT at the register file output", format_wait === 8'hA5, $sformatf("0x%02x", format_wait));

    // Leave the handshake as a scan shift can, request high and not busy
    @(posedge pclk);
    #1;
    u_apb.req_q = 1'b1;
    u_apb.busy_q = 1'b0;
    $display("kw_apb_xstart: req_q set and busy_q cleared, rst_n low for %0d ps", RST_LENGTH);
    #1700;
    rst_n = 1'b0;
    #(RST_LENGTH);
    rst_n = 1'b1;

    // Read CAPABILITY on the fifth pclk edge after rst_n rises
    repeat (3) @(posedge pclk);
    apb_access(1'b0, CAPABILITY, 32'd0, value, error);
    check("CAPABILITY after rst_n from a request left high",
          value === CAPABILITY_WORD && !error && apb_length >= 6 && apb_length <= 10, apb_outcome(value, error));

    $display("kw_apb_xstart: %0d passed, %0d failed", passed, failed);
    $display("kw_apb_xstart: %s", (failed == 0 && passed == 7) ? "PASS" : "FAIL");
    $finish;
  end

  // Stop a hung run
  initial begin
    #(64'd20_000_000);
    $display("kw_apb_xstart: simulation time limit reached");
    $display("kw_apb_xstart: FAIL");
    $finish;
  end

endmodule
