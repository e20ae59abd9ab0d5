// Return front end

module kw_ret_front (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_mode,

  input  logic         cmb_running,

  input  logic         xbar_rx_valid,
  input  logic [255:0] xbar_rx_data,
  input  logic [2:0]   xbar_rx_expert,
  input  logic [4:0]   xbar_rx_tag,
  input  logic [2:0]   xbar_rx_flit,
  input  logic         xbar_rx_combine,
  output logic         xbar_rx_credit,

  output logic         rx_push,
  output logic [255:0] rx_data,
  output logic [2:0]   rx_expert,
  output logic [4:0]   rx_tag,
  output logic [2:0]   rx_flit,
  input  logic         rx_pop,

  output logic         drop_event
);

  logic         rst_q;
  logic         push_q;
  logic [255:0] data_q;
  logic [2:0]   expert_q;
  logic [4:0]   tag_q;
  logic [2:0]   flit_q;
  logic         drop_q;
  logic [3:0]   pending_q;
  logic         credit_q;

  // Register the engine reset near the unit
  (* keep *)
  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // Sort each return at the pin
  logic         accept_now;
  logic         drop_now;

  assign accept_now = xbar_rx_valid & cmb_running & xbar_rx_combine;
  assign drop_now = xbar_rx_valid & ~(cmb_running & xbar_rx_combine);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      push_q <= 1'b0;
      drop_q <= 1'b0;
    end else begin
      push_q <= accept_now;
      drop_q <= drop_now;
    end
  end

  // Capture the return fields every cycle
  // The push qualifies them, so xbar_rx_valid, which arrives late, drives no load enable across the 256 bits.
  always_ff @(posedge clk) begin
    data_q <= xbar_rx_data;
    expert_q <= xbar_rx_expert;
    tag_q <= xbar_rx_tag;
    flit_q <= xbar_rx_flit;
  end

  // Merge credit sources into one credit a cycle
  // The counter resets to the receive buffer depth, so the initial grant
  // leaves through the same path as every later credit.
  logic         credit_next;
  logic [3:0]   pending_next;

  assign credit_next = (pending_q != 4'd0) | drop_now | rx_pop;
  assign pending_next = pending_q + {3'd0, drop_now} + {3'd0, rx_pop} - {3'd0, credit_next};

  always_ff @(posedge clk) begin
    if (rst_q) begin
      pending_q <= 4'd8;
    end else begin
      pending_q <= pending_next;
    end
  end

  // Drive xbar_rx_credit
  // The credit flop also takes the unregistered reset, so that the port is
  // quiet from the same clk edge as before the local reset register.
  always_ff @(posedge clk) begin
    if (rst || rst_q) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= credit_next;
    end
  end

  assign xbar_rx_credit = credit_q;
  assign rx_push = push_q;
  assign rx_data = data_q;
  assign rx_expert = expert_q;
  assign rx_tag = tag_q;
  assign rx_flit = flit_q;
  assign drop_event = drop_q;

  // Check that no more credits are owed than the buffer holds
  credit_bound : assert property (@(posedge clk) disable iff (rst_q || scan_mode) pending_q <= 4'd8);

endmodule
