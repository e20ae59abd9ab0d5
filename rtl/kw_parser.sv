// Token parser

module kw_parser (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_mode,

  input  logic         src_in_valid,
  output logic         src_in_ready,
  input  logic [255:0] src_in_data,

  input  logic         dispatch_en,
  input  logic         header_open,
  input  logic         cmb_accept,
  input  logic         cmb_busy_clear,
  input  logic         done_valid,
  input  logic [4:0]   done_tag,
  output logic         cmb_busy_any,

  output logic         rec_valid,
  output logic [4:0]   rec_tag,
  output logic [7:0]   rec_bitmap,
  output logic [63:0]  rec_weights,
  output logic         rec_error,

  input  logic         cut_allow,
  input  logic         port_free,
  input  logic [3:0]   cut_allow_slice,
  input  logic [3:0]   port_free_slice,
  output logic         cut_valid,
  output logic [3:0]   cut_valid_slice,
  output logic [255:0] cut_data,
  output logic [2:0]   cut_dest,
  output logic [4:0]   cut_tag,
  output logic [2:0]   cut_flit,
  output logic         cut_combine,
  output logic [7:0]   cut_rest,
  input  logic         free_valid,
  input  logic [4:0]   free_tag,

  output logic [3:0]   buf_write_en,
  output logic [7:0]   buf_write_addr,
  output logic [255:0] buf_write_data,

  output logic         token_event,
  output logic         hdr_error_event
);

  function automatic logic [3:0] count_bits(input logic [7:0] bitmap);
    logic [3:0] total;
    total = 4'd0;
    for (int i = 0; i < 8; i++) begin
      total = total + {3'd0, bitmap[i]};
    end
    return total;
  endfunction

  function automatic logic [2:0] lowest_expert(input logic [7:0] bitmap);
    logic [2:0] expert;
    expert = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bitmap[i]) begin
        expert = i[2:0];
      end
    end
    return expert;
  endfunction

  logic         rst_q;

  logic         ready_q;
  logic [3:0]   in_count_q;
  logic         open_q;

  logic         head_valid_q;
  logic         head_header_q;
  logic [255:0] head_data_q;
  logic         skid_valid_q;
  logic         skid_header_q;

  logic [3:0]   ready_slice_q;
  logic [3:0]   head_valid_slice_q;
  logic [3:0]   skid_valid_slice_q;
  logic [3:0]   pop_data_slice;

  logic [31:0]  slot_busy_q;
  logic [31:0]  cmb_busy_q;

  logic [4:0]   write_tag_q;
  logic [2:0]   write_flit_q;
  logic         write_silent_q;
  logic         write_combine_q;
  logic [2:0]   write_dest_q;
  logic [7:0]   write_rest_q;

  logic         rec_valid_q;
  logic [4:0]   rec_tag_q;
  logic [7:0]   rec_bitmap_q;
  logic [63:0]  rec_weights_q;
  logic         rec_error_q;
  logic         token_event_q;
  logic         hdr_error_event_q;

  // Register the engine reset near the unit
  (* keep *)
  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // Take a transfer from the pins
  logic         push;
  logic         push_header;
  logic [4:0]   in_tag;

  assign push = src_in_valid & ready_q;
  assign push_header = push & (in_count_q == 4'd0);
  assign in_tag = src_in_data[4:0];

  // Decode the header at the head of the queue
  logic [4:0]   head_tag;
  logic [7:0]   head_bitmap;
  logic         head_error;
  logic         head_silent;

  assign head_tag = head_data_q[4:0];
  assign head_bitmap = head_data_q[15:8];
  assign head_error = count_bits(head_bitmap) > 4'd4;
  assign head_silent = head_error | (head_bitmap == 8'd0);

  // Delay the power controller's header gate by one cycle
  // The gate is given for the state after the edge, and cmb_accept for the
  // state before it. Registered, both describe the same state when a header
  // is let through.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      open_q <= 1'b1;
    end else begin
      open_q <= header_open;
    end
  end

  // Pop the head of the queue
  // A header waits at the head until its tag is free and the power state lets
  // it through. At most its first data flit is taken in behind it, and
  // src_in_ready then stays low until the header has gone. Data flits need
  // the port and a credit.
  logic         head_tag_free;
  logic         pop_header;
  logic         pop_data;
  logic         head_free;

  assign head_tag_free = ~slot_busy_q[head_tag] & ~cmb_busy_q[head_tag];
  assign pop_header = head_valid_q & head_header_q & head_tag_free & open_q;
  assign pop_data = head_valid_q & ~head_header_q & (write_silent_q ? port_free : cut_allow);
  assign head_free = ~head_valid_q | pop_header | pop_data;

  // Predict the queue occupancy after this edge
  logic         skid_valid_next;
  logic [3:0]   in_count_next;

  assign skid_valid_next = ~head_free & (skid_valid_q | push);

  always_comb begin
    in_count_next = in_count_q;
    if (push) begin
      in_count_next = (in_count_q == 4'd8) ? 4'd0 : in_count_q + 4'd1;
    end
  end

  // Decide ready for the next header
  // Right after a last data flit the next header is not yet on the pins, so
  // it is taken in only while no tag is combine busy. A header already on the
  // pins is taken in once its own tag is not combine busy, and is held there
  // until then. A header whose buffer slot is occupied waits in the queue.
  logic         in_tag_done;
  logic         header_ready;
  logic         ready_next;

  assign in_tag_done = done_valid & (done_tag == in_tag);
  assign header_ready = header_open & ((push & ~cmb_busy_any) | (src_in_valid & ~push & (~cmb_busy_q[in_tag] | in_tag_done)));
  assign ready_next = dispatch_en & ~skid_valid_next & ((in_count_next != 4'd0) | header_ready);

  // Drive src_in_ready
  // The ready flop also takes the unregistered reset, so that the port is
  // quiet from the same clk edge as before the local reset register.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst || rst_q) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      in_count_q <= 4'd0;
    end else begin
      in_count_q <= in_count_next;
    end
  end

  // Move flits through the two-entry input queue
  logic         head_valid_next;

  assign head_valid_next = head_free ? (skid_valid_q | push) : head_valid_q;

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst_q) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
      skid_valid_q <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free && skid_valid_q) begin
      head_header_q <= skid_header_q;
    end else if (head_free && push) begin
      head_header_q <= push_header;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_free && push) begin
      skid_header_q <= push_header;
    end
  end

  // Copy the queue state for each 64-bit slice of the data path
  // Each copy drives the enables and selects of one quarter of the head and
  // skid registers, one SRAM slice's write and one quarter of the cut-through
  // select, so no single flop drives all 256 bits.
  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic        push_slice;
    logic        pop_header_slice;
    logic        head_free_slice;
    logic [63:0] head_q;
    logic [63:0] skid_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst || rst_q) begin
        ready_slice_q[s] <= 1'b0;
      end else begin
        ready_slice_q[s] <= ready_next;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst_q) begin
        head_valid_slice_q[s] <= 1'b0;
        skid_valid_slice_q[s] <= 1'b0;
      end else begin
        head_valid_slice_q[s] <= head_valid_next;
        skid_valid_slice_q[s] <= skid_valid_next;
      end
    end

    assign push_slice = src_in_valid & ready_slice_q[s];
    assign pop_header_slice = head_valid_slice_q[s] & head_header_q & head_tag_free & open_q;
    assign pop_data_slice[s] = head_valid_slice_q[s] & ~head_header_q & (write_silent_q ? port_free_slice[s] : cut_allow_slice[s]);
    assign head_free_slice = ~head_valid_slice_q[s] | pop_header_slice | pop_data_slice[s];

    always_ff @(posedge clk) begin
      if (head_free_slice && skid_valid_slice_q[s]) begin
        head_q <= skid_q;
      end else if (head_free_slice && push_slice) begin
        head_q <= src_in_data[64*s +: 64];
      end
    end

    always_ff @(posedge clk) begin
      if (!head_free_slice && push_slice) begin
        skid_q <= src_in_data[64*s +: 64];
      end
    end
  end

  assign head_data_q = {g_slice[3].head_q, g_slice[2].head_q, g_slice[1].head_q, g_slice[0].head_q};

  // Track buffer slots and combine state per tag
  logic         silent_free;

  assign silent_free = pop_data & write_silent_q & (write_flit_q == 3'd7);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      slot_busy_q <= '0;
    end else begin
      if (free_valid) begin
        slot_busy_q[free_tag] <= 1'b0;
      end
      if (silent_free) begin
        slot_busy_q[write_tag_q] <= 1'b0;
      end
      if (pop_header) begin
        slot_busy_q[head_tag] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q || cmb_busy_clear) begin
      cmb_busy_q <= '0;
    end else begin
      if (done_valid) begin
        cmb_busy_q[done_tag] <= 1'b0;
      end
      if (pop_header && cmb_accept) begin
        cmb_busy_q[head_tag] <= 1'b1;
      end
    end
  end

  assign cmb_busy_any = |cmb_busy_q;

  // Send the header record to the matcher
  always_ff @(posedge clk) begin
    if (rst_q) begin
      rec_valid_q <= 1'b0;
      token_event_q <= 1'b0;
      hdr_error_event_q <= 1'b0;
    end else begin
      rec_valid_q <= pop_header & cmb_accept;
      token_event_q <= pop_header;
      hdr_error_event_q <= pop_header & head_error;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_header) begin
      rec_tag_q <= head_tag;
      rec_bitmap_q <= head_error ? 8'd0 : head_bitmap;
      rec_weights_q <= head_data_q[79:16];
      rec_error_q <= head_error;
    end
  end

  // Load the token being written from its header, with the combine state of this cycle
  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_flit_q <= 3'd0;
      write_silent_q <= 1'b1;
    end else if (pop_header) begin
      write_flit_q <= 3'd0;
      write_silent_q <= head_silent;
    end else if (pop_data) begin
      write_flit_q <= write_flit_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_header) begin
      write_tag_q <= head_tag;
      write_combine_q <= cmb_accept;
      write_dest_q <= lowest_expert(head_bitmap);
      write_rest_q <= head_bitmap & (head_bitmap - 8'd1);
    end
  end

  // Write each data flit and cut the first copy through
  assign buf_write_en = pop_data_slice;
  assign buf_write_addr = {write_tag_q, write_flit_q};
  assign buf_write_data = head_data_q;

  assign cut_valid = pop_data & ~write_silent_q;
  assign cut_valid_slice = pop_data_slice & {4{~write_silent_q}};
  assign cut_data = head_data_q;
  assign cut_dest = write_dest_q;
  assign cut_tag = write_tag_q;
  assign cut_flit = write_flit_q;
  assign cut_combine = write_combine_q;
  assign cut_rest = write_rest_q;

  assign src_in_ready = ready_q;
  assign rec_valid = rec_valid_q;
  assign rec_tag = rec_tag_q;
  assign rec_bitmap = rec_bitmap_q;
  assign rec_weights = rec_weights_q;
  assign rec_error = rec_error_q;
  assign token_event = token_event_q;
  assign hdr_error_event = hdr_error_event_q;

  // Check queue and tag invariants and the slice copies
  no_overflow : assert property (@(posedge clk) disable iff (rst_q || scan_mode) !(push && skid_valid_q));
  header_not_combine_busy : assert property (@(posedge clk) disable iff (rst_q || scan_mode) !(push_header && cmb_busy_q[in_tag]));
  header_in_order : assert property (@(posedge clk) disable iff (rst_q || scan_mode) !(pop_header && write_flit_q != 3'd0));
  ready_copies : assert property (@(posedge clk) disable iff (rst || rst_q || scan_mode) ready_slice_q == {4{ready_q}});
  queue_copies : assert property (@(posedge clk) disable iff (rst_q || scan_mode) (head_valid_slice_q == {4{head_valid_q}}) && (skid_valid_slice_q == {4{skid_valid_q}}));
  write_copies : assert property (@(posedge clk) disable iff (rst_q || scan_mode) pop_data_slice == {4{pop_data}});

endmodule
