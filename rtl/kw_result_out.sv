// Result output stage

module kw_result_out (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_mode,

  input  logic         res_valid,
  input  logic [255:0] res_data,
  output logic         res_ready,

  output logic         src_out_valid,
  input  logic         src_out_ready,
  output logic [255:0] src_out_data,

  output logic         result_event
);

  logic         rst_q;
  logic         ready_q;
  logic         head_valid_q;
  logic         skid_valid_q;
  logic [3:0]   ready_slice_q;
  logic [3:0]   head_valid_slice_q;
  logic [3:0]   skid_valid_slice_q;
  logic [3:0]   flit_count_q;
  logic         result_event_q;

  // Register the engine reset near the unit
  (* keep *)
  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // Take a flit from the region and send one to the source
  logic         push;
  logic         pop;
  logic         head_free;
  logic         head_valid_next;
  logic         skid_valid_next;

  assign push = res_valid & ready_q;
  assign pop = head_valid_q & src_out_ready;
  assign head_free = ~head_valid_q | pop;
  assign head_valid_next = head_free ? (skid_valid_q | push) : head_valid_q;
  assign skid_valid_next = ~head_free & (skid_valid_q | push);

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst_q) begin
      ready_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      ready_q <= ~skid_valid_next;
      skid_valid_q <= skid_valid_next;
    end
  end

  // Drive src_out_valid
  // The valid flop also takes the unregistered reset, so that the port is
  // quiet from the same clk edge as before the local reset register.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst || rst_q) begin
      head_valid_q <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
    end
  end

  // Copy the queue state for each 64-bit quarter of the data
  // Each copy drives the enables and selects of one quarter of the head and
  // skid registers, so no single flop drives all 256 bits.
  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic        rst_slice_q;
    logic        push_slice;
    logic        head_free_slice;
    logic [63:0] head_q;
    logic [63:0] skid_q;

    (* keep *)
    always_ff @(posedge clk) begin
      rst_slice_q <= rst;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst_q) begin
        ready_slice_q[s] <= 1'b0;
        skid_valid_slice_q[s] <= 1'b0;
      end else begin
        ready_slice_q[s] <= ~skid_valid_next;
        skid_valid_slice_q[s] <= skid_valid_next;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst || rst_q) begin
        head_valid_slice_q[s] <= 1'b0;
      end else begin
        head_valid_slice_q[s] <= head_valid_next;
      end
    end

    assign push_slice = res_valid & ready_slice_q[s];
    assign head_free_slice = ~head_valid_slice_q[s] | (head_valid_slice_q[s] & src_out_ready);

    // Reset the data as well, so that no port carries an unknown after reset
    always_ff @(posedge clk) begin
      if (rst_slice_q) begin
        head_q <= 64'd0;
      end else if (head_free_slice && skid_valid_slice_q[s]) begin
        head_q <= skid_q;
      end else if (head_free_slice && push_slice) begin
        head_q <= res_data[64*s +: 64];
      end
    end

    always_ff @(posedge clk) begin
      if (!head_free_slice && push_slice) begin
        skid_q <= res_data[64*s +: 64];
      end
    end
  end

  // Count results by their ninth flit
  always_ff @(posedge clk) begin
    if (rst_q) begin
      flit_count_q <= 4'd0;
      result_event_q <= 1'b0;
    end else begin
      result_event_q <= pop & (flit_count_q == 4'd8);
      if (pop) begin
        flit_count_q <= (flit_count_q == 4'd8) ? 4'd0 : flit_count_q + 4'd1;
      end
    end
  end

  assign res_ready = ready_q;
  assign src_out_valid = head_valid_q;
  assign src_out_data = {g_slice[3].head_q, g_slice[2].head_q, g_slice[1].head_q, g_slice[0].head_q};
  assign result_event = result_event_q;

  // Check the skid entry and the quarter copies
  no_overflow : assert property (@(posedge clk) disable iff (rst_q || scan_mode) !(push && skid_valid_q));
  queue_copies : assert property (@(posedge clk) disable iff (rst || rst_q || scan_mode)
    (ready_slice_q == {4{ready_q}}) && (head_valid_slice_q == {4{head_valid_q}}) && (skid_valid_slice_q == {4{skid_valid_q}}));

endmodule
