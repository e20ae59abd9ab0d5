// Combine side power controller

module kw_pwr_ctrl (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_mode,

  input  logic       pmu_cmb_ack,
  output logic       pmu_cmb_req,

  input  logic       cmb_on_req,
  input  logic       rec_in_flight,
  input  logic       cmb_busy_any,
  input  logic       region_idle,

  output logic       clamp_pass,
  output logic       region_rst,
  output logic       region_clock_en,
  output logic       cmb_busy_clear,

  output logic       header_open,
  output logic       cmb_accept,
  output logic       cmb_running,

  output logic [2:0] state,
  output logic       cmb_on,
  output logic       ack_synced,
  output logic       power_up_event,
  output logic       power_down_event
);

  localparam logic [2:0] OFF = 3'd0;
  localparam logic [2:0] WAIT_RISE = 3'd1;
  localparam logic [2:0] REGION_RESET = 3'd2;
  localparam logic [2:0] ON = 3'd3;
  localparam logic [2:0] DRAIN = 3'd4;
  localparam logic [2:0] WAIT_FALL = 3'd5;
  localparam logic [2:0] WAIT_LOW = 3'd6;

  localparam logic [1:0] DRAIN_BUSY = 2'd0;
  localparam logic [1:0] DRAIN_IDLE = 2'd1;
  localparam logic [1:0] DRAIN_RESET = 2'd2;
  localparam logic [1:0] DRAIN_GATE = 2'd3;

  logic       rst_q;
  logic [3:0] reset_age_q;
  logic [2:0] state_q;
  logic [2:0] state_next;
  logic [1:0] drain_step_q;
  logic [4:0] count_q;
  logic       req_q;
  logic       pass_q;
  logic       region_rst_q;
  logic       clock_en_q;
  logic       busy_clear_q;
  logic       up_event_q;
  logic       down_event_q;

  // Register the engine reset near the unit
  (* keep *)
  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // Count the first cycles of an engine reset
  always_ff @(posedge clk) begin
    reset_age_q <= {reset_age_q[2:0], rst_q};
  end

  // Synchronize the regulator acknowledge
  logic       ack;

  kw_sync u_ack_sync (
    .clk (clk),
    .d   (pmu_cmb_ack),
    .q   (ack)
  );

  // Choose the next state
  logic       drain_done;

  assign drain_done = (state_q == DRAIN) & (drain_step_q == DRAIN_GATE);

  always_comb begin
    state_next = state_q;
    case (state_q)
      WAIT_LOW: begin
        if (!ack) begin
          state_next = OFF;
        end
      end
      OFF: begin
        if (cmb_on_req && !ack) begin
          state_next = WAIT_RISE;
        end
      end
      WAIT_RISE: begin
        if (ack) begin
          state_next = REGION_RESET;
        end
      end
      REGION_RESET: begin
        if (count_q == 5'd17) begin
          state_next = ON;
        end
      end
      ON: begin
        if (!cmb_on_req) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drain_done) begin
          state_next = WAIT_FALL;
        end
      end
      WAIT_FALL: begin
        if (!ack) begin
          state_next = OFF;
        end
      end
      default: begin
        state_next = WAIT_LOW;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      state_q <= WAIT_LOW;
    end else begin
      state_q <= state_next;
    end
  end

  // Count region reset cycles and drain settling cycles
  always_ff @(posedge clk) begin
    if (rst_q) begin
      count_q <= 5'd0;
    end else if (state_q != state_next) begin
      count_q <= 5'd0;
    end else if ((state_q == DRAIN) && (drain_step_q == DRAIN_BUSY)) begin
      count_q <= 5'd0;
    end else if (count_q != 5'd31) begin
      count_q <= count_q + 5'd1;
    end
  end

  // Step through the power-down sequence
  // Returns stop entering the region once every busy bit is clear. The clamps
  // close only after eight more cycles and an idle region, so that a return
  // already in the front-end register has been popped and its credit returned.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      drain_step_q <= DRAIN_BUSY;
    end else if (state_q != DRAIN) begin
      drain_step_q <= DRAIN_BUSY;
    end else begin
      case (drain_step_q)
        DRAIN_BUSY: begin
          if (!rec_in_flight && !cmb_busy_any) begin
            drain_step_q <= DRAIN_IDLE;
          end
        end
        DRAIN_IDLE: begin
          if ((count_q >= 5'd7) && region_idle) begin
            drain_step_q <= DRAIN_RESET;
          end
        end
        DRAIN_RESET: begin
          drain_step_q <= DRAIN_GATE;
        end
        default: begin
          drain_step_q <= DRAIN_GATE;
        end
      endcase
    end
  end

  // Drive the request, clamps, region reset and clock enable
  // Release the region reset at count 14 and set it with the clamps, because
  // the top registers it once more before the region. An engine reset keeps
  // the region clock running four more cycles, so that the region's own reset
  // registers reach every flop before the clock stops.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      req_q <= 1'b0;
      pass_q <= 1'b0;
      region_rst_q <= 1'b1;
      clock_en_q <= clock_en_q & ~reset_age_q[3];
      busy_clear_q <= 1'b0;
      up_event_q <= 1'b0;
      down_event_q <= 1'b0;
    end else begin
      busy_clear_q <= 1'b0;
      up_event_q <= 1'b0;
      down_event_q <= 1'b0;
      if ((state_q == OFF) && (state_next == WAIT_RISE)) begin
        req_q <= 1'b1;
      end
      if ((state_q == WAIT_RISE) && (state_next == REGION_RESET)) begin
        clock_en_q <= 1'b1;
      end
      if ((state_q == REGION_RESET) && (count_q == 5'd14)) begin
        region_rst_q <= 1'b0;
      end
      if ((state_q == REGION_RESET) && (state_next == ON)) begin
        pass_q <= 1'b1;
        up_event_q <= 1'b1;
      end
      if ((state_q == DRAIN) && (drain_step_q == DRAIN_IDLE) && (count_q >= 5'd7) && region_idle) begin
        pass_q <= 1'b0;
        region_rst_q <= 1'b1;
      end
      if (drain_done) begin
        clock_en_q <= 1'b0;
        busy_clear_q <= 1'b1;
        req_q <= 1'b0;
      end
      if ((state_q == WAIT_FALL) && (state_next == OFF)) begin
        down_event_q <= 1'b1;
      end
    end
  end

  // Open the gates in scan mode once the supply is up
  // Scan mode requests the supply, and opens the clamps and releases the
  // region reset only while the regulator's acknowledge pin is high. The pin,
  // not its synchronizer, qualifies them: the synchronizer is on a scan chain
  // and would change while the chains shift, and the pin is held high through
  // the shift. The region clock gate takes the same qualifier at the top.
  logic       scan_open;

  assign scan_open = scan_mode & pmu_cmb_ack;
  assign pmu_cmb_req = req_q | scan_mode;
  assign clamp_pass = pass_q | scan_open;
  assign region_rst = (region_rst_q & ~scan_open) | rst;
  assign region_clock_en = clock_en_q;
  assign cmb_busy_clear = busy_clear_q;

  // Tell the parser whether a header may be accepted after this edge
  assign header_open = (state_next == OFF) | (state_next == ON) | (state_next == WAIT_LOW);
  assign cmb_accept = (state_q == ON);
  assign cmb_running = (state_q == ON) | ((state_q == DRAIN) & (drain_step_q == DRAIN_BUSY));

  assign state = state_q;
  assign cmb_on = pass_q;
  assign ack_synced = ack;
  assign power_up_event = up_event_q;
  assign power_down_event = down_event_q;

  // Check that the request is raised only against a low acknowledge
  request_on_low_ack : assert property (@(posedge clk) disable iff (rst_q || scan_mode) !((state_next == WAIT_RISE) && ack));

endmodule
