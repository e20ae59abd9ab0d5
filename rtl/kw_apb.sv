// APB slave

module kw_apb (
  input  logic        pclk,
  input  logic        prst,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_alive,

  output logic        req,
  output logic [9:0]  req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  logic        busy_q;
  logic        req_q;
  logic [9:0]  addr_q;
  logic        write_q;
  logic [31:0] wdata_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  // Synchronize the acknowledge and the core reset state
  logic        ack_synced;
  logic        core_alive_synced;

  kw_sync u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_synced)
  );

  kw_sync u_core_sync (
    .clk (pclk),
    .d   (core_alive),
    .q   (core_alive_synced)
  );

  // Start an access in its setup phase
  // The synchronized prst ends two pclk edges after prst_n rises, so a setup
  // phase on those edges is missed. It is remembered and the access is started
  // from its access phase instead, up to two cycles late.
  logic        missed_q;
  logic        start;

  assign start = apb_psel & (~apb_penable | missed_q) & ~busy_q & ~pready_q;

  always_ff @(posedge pclk) begin
    if (prst) begin
      missed_q <= apb_psel & (~apb_penable | missed_q);
    end else if (start || !apb_psel) begin
      missed_q <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (start) begin
      addr_q <= apb_paddr[11:2];
      write_q <= apb_pwrite;
      wdata_q <= apb_pwdata;
    end
  end

  // Run the four-phase handshake with the register file
  // While the core is in reset every access ends at once with an error, and
  // the request and busy flops are cleared whether an access is open or not,
  // so that a request left high by scan shift cannot outlive an engine reset
  // (the register file acts only on a request seen low since its reset). A
  // new request waits for the acknowledge of an abandoned one to fall.
  always_ff @(posedge pclk) begin
    if (prst) begin
      busy_q <= 1'b0;
      req_q <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= 32'd0;
    end else begin
      pready_q <= 1'b0;
      if (!core_alive_synced) begin
        busy_q <= 1'b0;
        req_q <= 1'b0;
        if (start || busy_q) begin
          pready_q <= 1'b1;
          pslverr_q <= 1'b1;
          prdata_q <= 32'd0;
        end
      end else if (start) begin
        busy_q <= 1'b1;
      end else if (busy_q && !req_q && !ack_synced) begin
        req_q <= 1'b1;
      end else if (busy_q && req_q && ack_synced) begin
        busy_q <= 1'b0;
        req_q <= 1'b0;
        pready_q <= 1'b1;
        pslverr_q <= ack_error;
        prdata_q <= ack_rdata;
      end
    end
  end

  assign apb_prdata = prdata_q;
  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;
  assign req = req_q;
  assign req_addr = addr_q;
  assign req_write = write_q;
  assign req_wdata = wdata_q;

endmodule
