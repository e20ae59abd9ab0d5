// Kwango-MoE top level

module kwango_moe #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         prst_n,

  input  logic         src_in_valid,
  output logic         src_in_ready,
  input  logic [255:0] src_in_data,

  output logic         src_out_valid,
  input  logic         src_out_ready,
  output logic [255:0] src_out_data,

  output logic         xbar_tx_valid,
  output logic [255:0] xbar_tx_data,
  output logic [2:0]   xbar_tx_dest,
  output logic [4:0]   xbar_tx_tag,
  output logic [2:0]   xbar_tx_flit,
  output logic         xbar_tx_combine,
  input  logic         xbar_tx_credit,

  input  logic         xbar_rx_valid,
  input  logic [255:0] xbar_rx_data,
  input  logic [2:0]   xbar_rx_expert,
  input  logic [4:0]   xbar_rx_tag,
  input  logic [2:0]   xbar_rx_flit,
  input  logic         xbar_rx_combine,
  output logic         xbar_rx_credit,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic         pmu_cmb_req,
  input  logic         pmu_cmb_ack,
  output logic         irq,

  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Synchronize the resets
  logic         core_alive;
  logic         rst;
  logic         apb_alive;
  logic         prst;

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

  assign rst = ~core_alive;
  assign prst = ~apb_alive;

  // APB slave and register file
  logic         reg_req;
  logic [9:0]   reg_addr;
  logic         reg_write;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_error;

  logic         dispatch_en;
  logic         cmb_on_req;
  logic [5:0]   xbar_credits;
  logic [7:0]   format_wait;

  logic         token_event;
  logic         result_event;
  logic         hdr_error_event;
  logic         rx_off_event;
  logic         power_up_event;
  logic         power_down_event;

  logic [2:0]   pwr_state;
  logic         cmb_on;
  logic         pmu_ack_synced;

  logic         drop_unmatched_clamped;

  kw_apb u_apb (
    .pclk        (pclk),
    .prst        (prst),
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
    .LANES (LANES)
  ) u_regs (
    .clk              (clk),
    .rst              (rst),
    .req              (reg_req),
    .req_addr         (reg_addr),
    .req_write        (reg_write),
    .req_wdata        (reg_wdata),
    .ack              (reg_ack),
    .ack_rdata        (reg_rdata),
    .ack_error        (reg_error),
    .pwr_state        (pwr_state),
    .cmb_on           (cmb_on),
    .pmu_ack_synced   (pmu_ack_synced),
    .token_event      (token_event),
    .result_event     (result_event),
    .hdr_error_event  (hdr_error_event),
    .rx_off_event     (rx_off_event),
    .unmatched_event  (drop_unmatched_clamped),
    .power_up_event   (power_up_event),
    .power_down_event (power_down_event),
    .dispatch_en      (dispatch_en),
    .cmb_on_req       (cmb_on_req),
    .xbar_credits     (xbar_credits),
    .format_wait      (format_wait),
    .irq              (irq)
  );

  // Power controller
  logic         rec_valid;
  logic         cmb_busy_any;
  logic         idle_clamped;
  logic         clamp_pass;
  logic         region_rst;
  logic         region_clock_en;
  logic         cmb_busy_clear;
  logic         header_open;
  logic         cmb_accept;
  logic         cmb_running;

  kw_pwr_ctrl u_pwr_ctrl (
    .clk              (clk),
    .rst              (rst),
    .scan_mode        (scan_mode),
    .pmu_cmb_ack      (pmu_cmb_ack),
    .pmu_cmb_req      (pmu_cmb_req),
    .cmb_on_req       (cmb_on_req),
    .rec_in_flight    (rec_valid),
    .cmb_busy_any     (cmb_busy_any),
    .region_idle      (idle_clamped),
    .clamp_pass       (clamp_pass),
    .region_rst       (region_rst),
    .region_clock_en  (region_clock_en),
    .cmb_busy_clear   (cmb_busy_clear),
    .header_open      (header_open),
    .cmb_accept       (cmb_accept),
    .cmb_running      (cmb_running),
    .state            (pwr_state),
    .cmb_on           (cmb_on),
    .ack_synced       (pmu_ack_synced),
    .power_up_event   (power_up_event),
    .power_down_event (power_down_event)
  );

  // Dispatch path
  logic [4:0]   rec_tag;
  logic [7:0]   rec_bitmap;
  logic [63:0]  rec_weights;
  logic         rec_error;
  logic         done_valid_clamped;
  logic [4:0]   done_tag_clamped;

  logic         cut_allow;
  logic         port_free;
  logic [3:0]   cut_allow_slice;
  logic [3:0]   port_free_slice;
  logic         cut_valid;
  logic [3:0]   cut_valid_slice;
  logic [255:0] cut_data;
  logic [2:0]   cut_dest;
  logic [4:0]   cut_tag;
  logic [2:0]   cut_flit;
  logic         cut_combine;
  logic [7:0]   cut_rest;
  logic         free_valid;
  logic [4:0]   free_tag;

  logic [3:0]   buf_write_en;
  logic [7:0]   buf_write_addr;
  logic [255:0] buf_write_data;
  logic         buf_read_en;
  logic [7:0]   buf_read_addr;
  logic [255:0] buf_read_data;

  kw_parser u_parser (
    .clk             (clk),
    .rst             (rst),
    .scan_mode       (scan_mode),
    .src_in_valid    (src_in_valid),
    .src_in_ready    (src_in_ready),
    .src_in_data     (src_in_data),
    .dispatch_en     (dispatch_en),
    .header_open     (header_open),
    .cmb_accept      (cmb_accept),
    .cmb_busy_clear  (cmb_busy_clear),
    .done_valid      (done_valid_clamped),
    .done_tag        (done_tag_clamped),
    .cmb_busy_any    (cmb_busy_any),
    .rec_valid       (rec_valid),
    .rec_tag         (rec_tag),
    .rec_bitmap      (rec_bitmap),
    .rec_weights     (rec_weights),
    .rec_error       (rec_error),
    .cut_allow       (cut_allow),
    .port_free       (port_free),
    .cut_allow_slice (cut_allow_slice),
    .port_free_slice (port_free_slice),
    .cut_valid       (cut_valid),
    .cut_valid_slice (cut_valid_slice),
    .cut_data        (cut_data),
    .cut_dest        (cut_dest),
    .cut_tag         (cut_tag),
    .cut_flit        (cut_flit),
    .cut_combine     (cut_combine),
    .cut_rest        (cut_rest),
    .free_valid      (free_valid),
    .free_tag        (free_tag),
    .buf_write_en    (buf_write_en),
    .buf_write_addr  (buf_write_addr),
    .buf_write_data  (buf_write_data),
    .token_event     (token_event),
    .hdr_error_event (hdr_error_event)
  );

  kw_dispatch_buf u_dispatch_buf (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .write_en   (buf_write_en),
    .write_addr (buf_write_addr),
    .write_data (buf_write_data),
    .read_en    (buf_read_en),
    .read_addr  (buf_read_addr),
    .read_data  (buf_read_data)
  );

  kw_replicator u_replicator (
    .clk             (clk),
    .rst             (rst),
    .scan_mode       (scan_mode),
    .dispatch_en     (dispatch_en),
    .credits_init    (xbar_credits),
    .xbar_tx_credit  (xbar_tx_credit),
    .cut_allow       (cut_allow),
    .port_free       (port_free),
    .cut_allow_slice (cut_allow_slice),
    .port_free_slice (port_free_slice),
    .cut_valid       (cut_valid),
    .cut_valid_slice (cut_valid_slice),
    .cut_data        (cut_data),
    .cut_dest        (cut_dest),
    .cut_tag         (cut_tag),
    .cut_flit        (cut_flit),
    .cut_combine     (cut_combine),
    .cut_rest        (cut_rest),
    .free_valid      (free_valid),
    .free_tag        (free_tag),
    .buf_read_en     (buf_read_en),
    .buf_read_addr   (buf_read_addr),
    .buf_read_data   (buf_read_data),
    .xbar_tx_valid   (xbar_tx_valid),
    .xbar_tx_data    (xbar_tx_data),
    .xbar_tx_dest    (xbar_tx_dest),
    .xbar_tx_tag     (xbar_tx_tag),
    .xbar_tx_flit    (xbar_tx_flit),
    .xbar_tx_combine (xbar_tx_combine)
  );

  // Return front end
  logic         rx_push;
  logic [255:0] rx_data;
  logic [2:0]   rx_expert;
  logic [4:0]   rx_tag;
  logic [2:0]   rx_flit;
  logic         rx_pop_clamped;

  kw_ret_front u_ret_front (
    .clk             (clk),
    .rst             (rst),
    .scan_mode       (scan_mode),
    .cmb_running     (cmb_running),
    .xbar_rx_valid   (xbar_rx_valid),
    .xbar_rx_data    (xbar_rx_data),
    .xbar_rx_expert  (xbar_rx_expert),
    .xbar_rx_tag     (xbar_rx_tag),
    .xbar_rx_flit    (xbar_rx_flit),
    .xbar_rx_combine (xbar_rx_combine),
    .xbar_rx_credit  (xbar_rx_credit),
    .rx_push         (rx_push),
    .rx_data         (rx_data),
    .rx_expert       (rx_expert),
    .rx_tag          (rx_tag),
    .rx_flit         (rx_flit),
    .rx_pop          (rx_pop_clamped),
    .drop_event      (rx_off_event)
  );

  // Combine region clock gate
  logic         cmb_clk;

  kw_clock_gate u_cmb_clock_gate (
    .clk         (clk),
    .enable      (region_clock_en | (scan_mode & pmu_cmb_ack)),
    .test_enable (scan_en),
    .gated_clk   (cmb_clk)
  );

  // Register the region reset and FORMAT_WAIT near the region
  // Both are registered once more in the always-on domain, so that the paths
  // into the region start from flops placed beside it.
  logic         cmb_rst_q;
  logic [7:0]   format_wait_q;

  always_ff @(posedge clk) begin
    cmb_rst_q <= region_rst;
    format_wait_q <= format_wait;
  end

  // Combine region
  logic         rx_pop;
  logic         done_valid;
  logic [4:0]   done_tag;
  logic         res_valid;
  logic [255:0] res_data;
  logic         res_ready;
  logic         drop_unmatched;
  logic         idle;
  logic [11:0]  scan_out_cmb;

  kw_cmb #(
    .LANES (LANES)
  ) u_cmb (
    .clk            (cmb_clk),
    .rst            (cmb_rst_q),
    .scan_mode      (scan_mode),
    .rx_push        (rx_push),
    .rx_data        (rx_data),
    .rx_expert      (rx_expert),
    .rx_tag         (rx_tag),
    .rx_flit        (rx_flit),
    .rx_pop         (rx_pop),
    .rec_valid      (rec_valid),
    .rec_tag        (rec_tag),
    .rec_bitmap     (rec_bitmap),
    .rec_weights    (rec_weights),
    .rec_error      (rec_error),
    .done_valid     (done_valid),
    .done_tag       (done_tag),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_ready      (res_ready),
    .drop_unmatched (drop_unmatched),
    .idle           (idle),
    .format_wait    (format_wait_q),
    .scan_out_cmb   (scan_out_cmb)
  );

  // Clamp every net leaving the region
  logic         res_valid_clamped;
  logic [255:0] res_data_clamped;
  logic [11:0]  scan_out_cmb_clamped;

  kw_clamp #(.WIDTH(1)) u_clamp_rx_pop (
    .data_in  (rx_pop),
    .pass     (clamp_pass),
    .data_out (rx_pop_clamped)
  );

  kw_clamp #(.WIDTH(1)) u_clamp_done_valid (
    .data_in  (done_valid),
    .pass     (clamp_pass),
    .data_out (done_valid_clamped)
  );

  kw_clamp #(.WIDTH(5)) u_clamp_done_tag (
    .data_in  (done_tag),
    .pass     (clamp_pass),
    .data_out (done_tag_clamped)
  );

  kw_clamp #(.WIDTH(1)) u_clamp_res_valid (
    .data_in  (res_valid),
    .pass     (clamp_pass),
    .data_out (res_valid_clamped)
  );

  kw_clamp #(.WIDTH(256)) u_clamp_res_data (
    .data_in  (res_data),
    .pass     (clamp_pass),
    .data_out (res_data_clamped)
  );

  kw_clamp #(.WIDTH(1)) u_clamp_drop_unmatched (
    .data_in  (drop_unmatched),
    .pass     (clamp_pass),
    .data_out (drop_unmatched_clamped)
  );

  kw_clamp #(.WIDTH(1)) u_clamp_idle (
    .data_in  (idle),
    .pass     (clamp_pass),
    .data_out (idle_clamped)
  );

  kw_clamp #(.WIDTH(12)) u_clamp_scan_out_cmb (
    .data_in  (scan_out_cmb),
    .pass     (clamp_pass),
    .data_out (scan_out_cmb_clamped)
  );

  // Result output at the west edge
  kw_result_out u_result_out (
    .clk           (clk),
    .rst           (rst),
    .scan_mode     (scan_mode),
    .res_valid     (res_valid_clamped),
    .res_data      (res_data_clamped),
    .res_ready     (res_ready),
    .src_out_valid (src_out_valid),
    .src_out_ready (src_out_ready),
    .src_out_data  (src_out_data),
    .result_event  (result_event)
  );

  // Take the region's chain ends through their clamps
  // The always-on chains are stitched by the flow, so bits 15 to 12 stay low here.
  assign scan_out = {4'd0, scan_out_cmb_clamped};

endmodule
