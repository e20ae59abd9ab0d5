// Dispatch replicator

module kw_replicator (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_mode,

  input  logic         dispatch_en,
  input  logic [5:0]   credits_init,
  input  logic         xbar_tx_credit,

  output logic         cut_allow,
  output logic         port_free,
  output logic [3:0]   cut_allow_slice,
  output logic [3:0]   port_free_slice,
  input  logic         cut_valid,
  input  logic [3:0]   cut_valid_slice,
  input  logic [255:0] cut_data,
  input  logic [2:0]   cut_dest,
  input  logic [4:0]   cut_tag,
  input  logic [2:0]   cut_flit,
  input  logic         cut_combine,
  input  logic [7:0]   cut_rest,
  output logic         free_valid,
  output logic [4:0]   free_tag,

  output logic         buf_read_en,
  output logic [7:0]   buf_read_addr,
  input  logic [255:0] buf_read_data,

  output logic         xbar_tx_valid,
  output logic [255:0] xbar_tx_data,
  output logic [2:0]   xbar_tx_dest,
  output logic [4:0]   xbar_tx_tag,
  output logic [2:0]   xbar_tx_flit,
  output logic         xbar_tx_combine
);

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

  logic         credit_in_q;
  logic [5:0]   outstanding_q;
  logic [5:0]   credit_q;
  logic         over_q;

  logic         read_active_q;
  logic [4:0]   read_tag_q;
  logic [7:0]   read_bitmap_q;
  logic [2:0]   read_dest_q;
  logic [2:0]   read_flit_q;
  logic         read_combine_q;

  logic         pending_valid_q;
  logic [3:0]   pending_slice_q;
  logic         pending_last_q;
  logic [2:0]   pending_dest_q;
  logic [4:0]   pending_tag_q;
  logic [2:0]   pending_flit_q;
  logic         pending_combine_q;

  logic         free_valid_q;
  logic [4:0]   free_tag_q;

  logic         tx_valid_q;
  logic [2:0]   tx_dest_q;
  logic [4:0]   tx_tag_q;
  logic [2:0]   tx_flit_q;
  logic         tx_combine_q;

  // Register the engine reset near the unit
  (* keep *)
  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // Grant the port and a credit
  // A credit returned in the previous cycle is spent at once, before it
  // reaches the counter, while over_q is low.
  logic         credit_back;
  logic [5:0]   outstanding_next;
  logic [6:0]   free_next;
  logic         credit_ok;
  logic         read_issue;
  logic         take;

  assign credit_ok = (credit_q != 6'd0) | (credit_back & ~over_q);
  assign port_free = ~read_active_q & ~pending_valid_q;
  assign cut_allow = dispatch_en & port_free & credit_ok;
  assign read_issue = dispatch_en & read_active_q & credit_ok;
  assign take = cut_valid | read_issue;

  // Count dispatch credits
  // The count of flits at the crossbar goes on whatever DISPATCH_EN is, so a
  // pause neither forgets flits still there nor drops credits that return
  // during it. The free count is XBAR_CREDITS less the flits outstanding
  // after this edge, and zero while that is not positive. over_q marks flits
  // outstanding above XBAR_CREDITS; while it is high a returned credit is not
  // spent at once, so a value below the flits outstanding holds dispatch until
  // fewer than that value are outstanding, and 0 stops it. A credit with no
  // flit outstanding is a crossbar fault and is ignored.
  assign credit_back = credit_in_q & (outstanding_q != 6'd0);
  assign outstanding_next = outstanding_q + {5'd0, take} - {5'd0, credit_back};
  assign free_next = {1'b0, credits_init} - {1'b0, outstanding_next};

  always_ff @(posedge clk) begin
    if (rst_q) begin
      credit_in_q <= 1'b0;
      outstanding_q <= 6'd0;
      credit_q <= 6'd16;
      over_q <= 1'b0;
    end else begin
      credit_in_q <= xbar_tx_credit;
      outstanding_q <= outstanding_next;
      credit_q <= free_next[6] ? 6'd0 : free_next[5:0];
      over_q <= free_next[6];
    end
  end

  // Hand later copies over at the last cut-through flit
  logic         cut_last;
  logic         handoff;
  logic         read_copy_end;
  logic [7:0]   read_bitmap_next;
  logic         read_last;

  assign cut_last = cut_valid & (cut_flit == 3'd7);
  assign handoff = cut_last & (cut_rest != 8'd0);
  assign read_copy_end = read_issue & (read_flit_q == 3'd7);
  assign read_bitmap_next = read_bitmap_q & ~(8'd1 << read_dest_q);
  assign read_last = read_copy_end & (read_bitmap_next == 8'd0);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      read_active_q <= 1'b0;
    end else if (handoff) begin
      read_active_q <= 1'b1;
    end else if (read_last) begin
      read_active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (handoff) begin
      read_tag_q <= cut_tag;
      read_bitmap_q <= cut_rest;
      read_dest_q <= lowest_expert(cut_rest);
      read_flit_q <= 3'd0;
      read_combine_q <= cut_combine;
    end else if (read_issue) begin
      read_flit_q <= read_flit_q + 3'd1;
      if (read_copy_end) begin
        read_bitmap_q <= read_bitmap_next;
        read_dest_q <= lowest_expert(read_bitmap_next);
      end
    end
  end

  // Read later copies from the buffer
  assign buf_read_en = read_issue;
  assign buf_read_addr = {read_tag_q, read_flit_q};

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst_q) begin
      pending_valid_q <= 1'b0;
    end else begin
      pending_valid_q <= read_issue;
    end
  end

  // Copy the read state for each 64-bit slice of the data path
  // Each copy gates one quarter of the parser's input registers and of the
  // crossbar data register, so no single flop drives all 256 bits.
  for (genvar s = 0; s < 4; s++) begin : g_pending
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst_q) begin
        pending_slice_q[s] <= 1'b0;
      end else begin
        pending_slice_q[s] <= read_issue;
      end
    end
  end

  assign port_free_slice = {4{~read_active_q}} & ~pending_slice_q;
  assign cut_allow_slice = {4{dispatch_en & credit_ok}} & port_free_slice;

  always_ff @(posedge clk) begin
    if (read_issue) begin
      pending_last_q <= read_last;
      pending_dest_q <= read_dest_q;
      pending_tag_q <= read_tag_q;
      pending_flit_q <= read_flit_q;
      pending_combine_q <= read_combine_q;
    end
  end

  // Free the slot after the last flit of the last copy
  always_ff @(posedge clk) begin
    if (rst_q) begin
      free_valid_q <= 1'b0;
    end else begin
      free_valid_q <= (cut_last & ~handoff) | (pending_valid_q & pending_last_q);
    end
  end

  always_ff @(posedge clk) begin
    if (cut_last) begin
      free_tag_q <= cut_tag;
    end else if (pending_valid_q) begin
      free_tag_q <= pending_tag_q;
    end
  end

  // Register the crossbar port
  // The valid flop also takes the unregistered reset, so that the port is
  // quiet from the same clk edge as before the local reset register.
  always_ff @(posedge clk) begin
    if (rst || rst_q) begin
      tx_valid_q <= 1'b0;
    end else begin
      tx_valid_q <= cut_valid | pending_valid_q;
    end
  end

  // Reset the data as well, so that no port carries an unknown after reset
  always_ff @(posedge clk) begin
    if (rst_q) begin
      tx_dest_q <= 3'd0;
      tx_tag_q <= 5'd0;
      tx_flit_q <= 3'd0;
      tx_combine_q <= 1'b0;
    end else if (cut_valid) begin
      tx_dest_q <= cut_dest;
      tx_tag_q <= cut_tag;
      tx_flit_q <= cut_flit;
      tx_combine_q <= cut_combine;
    end else if (pending_valid_q) begin
      tx_dest_q <= pending_dest_q;
      tx_tag_q <= pending_tag_q;
      tx_flit_q <= pending_flit_q;
      tx_combine_q <= pending_combine_q;
    end
  end

  // Load each quarter of the crossbar data from its own selects and reset copy
  for (genvar s = 0; s < 4; s++) begin : g_tx_data
    logic        rst_slice_q;
    logic [63:0] data_q;

    (* keep *)
    always_ff @(posedge clk) begin
      rst_slice_q <= rst;
    end

    always_ff @(posedge clk) begin
      if (rst_slice_q) begin
        data_q <= 64'd0;
      end else if (cut_valid_slice[s]) begin
        data_q <= cut_data[64*s +: 64];
      end else if (pending_slice_q[s]) begin
        data_q <= buf_read_data[64*s +: 64];
      end
    end
  end

  assign free_valid = free_valid_q;
  assign free_tag = free_tag_q;
  assign xbar_tx_valid = tx_valid_q;
  assign xbar_tx_data = {g_tx_data[3].data_q, g_tx_data[2].data_q, g_tx_data[1].data_q, g_tx_data[0].data_q};
  assign xbar_tx_dest = tx_dest_q;
  assign xbar_tx_tag = tx_tag_q;
  assign xbar_tx_flit = tx_flit_q;
  assign xbar_tx_combine = tx_combine_q;

  // Check the port schedule and the slice copies
  one_source : assert property (@(posedge clk) disable iff (rst_q || scan_mode) !(cut_valid && (pending_valid_q || read_issue)));
  credit_kept : assert property (@(posedge clk) disable iff (rst_q || scan_mode) !(take && !credit_ok));
  pending_copies : assert property (@(posedge clk) disable iff (rst_q || scan_mode) pending_slice_q == {4{pending_valid_q}});
  credit_bound : assert property (@(posedge clk) disable iff (rst_q || scan_mode) !(take && (({1'b0, outstanding_q} - {6'd0, credit_back}) >= {1'b0, $past(credits_init)})));
  cut_copies : assert property (@(posedge clk) disable iff (rst_q || scan_mode) cut_valid_slice == {4{cut_valid}});

endmodule
