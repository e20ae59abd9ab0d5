// Tag matcher and slot scheduler

module kw_matcher #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_mode,
  input  logic         head_valid,
  input  logic [255:0] head_data,
  input  logic [2:0]   head_expert,
  input  logic [4:0]   head_tag,
  input  logic [2:0]   head_flit,
  output logic         head_pop,
  input  logic         rec_valid,
  input  logic [4:0]   rec_tag,
  input  logic [7:0]   rec_bitmap,
  input  logic [63:0]  rec_weights,
  input  logic         rec_error,
  output logic [15:0]  bank_phase,
  output logic [3:0]   op_valid,
  output logic [3:0]   op_first,
  output logic [3:0]   op_last,
  output logic [31:0]  op_address,
  output logic [255:0] op_data,
  output logic [63:0]  op_weight,
  output logic [3:0]   format_read,
  output logic [31:0]  format_address,
  input  logic         finish_valid,
  input  logic [7:0]   finish_address,
  output logic         row_valid,
  output logic         row_zero,
  output logic [4:0]   row_tag,
  output logic [2:0]   row_flit,
  output logic [2:0]   row_slot,
  output logic         row_error,
  input  logic         slot_release,
  input  logic [2:0]   slot_release_index,
  input  logic [7:0]   format_wait,
  output logic         done_valid,
  output logic [4:0]   done_tag,
  output logic         drop_unmatched,
  output logic         busy
);

  localparam int SLOT = 16 / LANES;

  // Count the slot phase
  logic [1:0] phase;
  logic       slot_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 2'd0;
    end else begin
      phase <= (phase == 2'(SLOT - 1)) ? 2'd0 : phase + 2'd1;
    end
  end

  assign slot_start = phase == 2'd0;

  // Give each bank its own one-hot copy of the phase, kept apart so that synthesis does not merge them
  for (genvar bank = 0; bank < 4; bank++) begin : g_phase_copy
    (* keep *)
    always_ff @(posedge clk) begin
      for (int index = 0; index < 4; index++) begin
        if (rst) begin
          bank_phase[4*bank + index] <= index == 0;
        end else begin
          bank_phase[4*bank + index] <= phase == 2'(index);
        end
      end
    end
  end

  // Tag and row tables
  // Keep the tables read at the head's tag and flit packed. Synthesis turns such an array into a memory, folds the
  // head registers into its read port and adds unreset copies of them, which differ from the originals after a
  // power-up until the first region clock edge.
  logic [31:0]       live;
  logic [31:0][7:0]  bitmap;
  logic [31:0][2:0]  expected;
  logic [31:0]       error;
  logic [2:0]        format_count [32];
  logic [31:0]       has_slot;
  logic [2:0]        slot_of [32];
  logic [255:0]      pending;
  logic [255:0][2:0] arrivals;
  logic [7:0]        slot_busy;

  // Register an incoming record
  logic [1:0]  record_stage;
  logic [4:0]  record_tag;
  logic [7:0]  record_bitmap;
  logic [63:0] record_weights;
  logic        record_error;
  logic        record_commit;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_stage <= 2'd0;
    end else if (rec_valid) begin
      record_stage <= 2'd1;
    end else if (record_stage == 2'd1) begin
      record_stage <= 2'd2;
    end else begin
      record_stage <= 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rec_valid) begin
      record_tag <= rec_tag;
      record_bitmap <= rec_error ? 8'd0 : rec_bitmap;
      record_weights <= rec_weights;
      record_error <= rec_error;
    end
  end

  assign record_commit = record_stage == 2'd2;

  // Scatter the packed weights to their experts
  logic [127:0] scattered_weights;
  logic [127:0] scattered_mask;
  logic [2:0]   record_expected;

  always_comb begin
    logic [2:0] rank;
    rank = 3'd0;
    scattered_weights = '0;
    scattered_mask = '0;
    for (int expert = 0; expert < 8; expert++) begin
      if (record_bitmap[expert]) begin
        scattered_weights[16*expert +: 16] = record_weights[16*rank[1:0] +: 16];
        scattered_mask[16*expert +: 16] = 16'hFFFF;
        rank = rank + 3'd1;
      end
    end
    record_expected = rank;
  end

  // Decode the tag of an empty record a cycle before its commit
  // An empty bitmap is tested directly, not through the expected count, which comes at the end of the scatter chain.
  logic [31:0] record_empty_tag;

  always_ff @(posedge clk) begin
    for (int tag = 0; tag < 32; tag++) begin
      if (rst) begin
        record_empty_tag[tag] <= 1'b0;
      end else begin
        record_empty_tag[tag] <= (record_stage == 2'd1) && (record_bitmap == 8'd0) && (record_tag == 5'(tag));
      end
    end
  end

  // Write the weights in two cycles, experts 0 to 3 then 4 to 7
  logic [63:0] weight_word;

  kw_regfile_64x64 u_weights (
    .clk(clk),
    .read_enable(head_valid),
    .read_address({head_tag, head_expert[2]}),
    .read_data(weight_word),
    .write_enable(record_stage != 2'd0),
    .write_address({record_tag, record_stage == 2'd2}),
    .write_data(record_stage == 2'd2 ? scattered_weights[127:64] : scattered_weights[63:0]),
    .write_mask(record_stage == 2'd2 ? scattered_mask[127:64] : scattered_mask[63:0])
  );

  // Look up the head return against its record and row count
  logic       lookup_drop_next;
  logic [2:0] lookup_count;
  logic       lookup_valid;
  logic       lookup_drop;
  logic       lookup_first;
  logic       lookup_last;
  logic [2:0] lookup_next_count;
  logic [2:0] lookup_expected;

  assign lookup_count = arrivals[{head_tag, head_flit}];
  assign lookup_drop_next = !live[head_tag] || !bitmap[head_tag][head_expert] || (lookup_count == expected[head_tag]);

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= head_valid && !head_pop && !record_commit;
    end
  end

  always_ff @(posedge clk) begin
    lookup_drop <= lookup_drop_next;
    lookup_first <= lookup_count == 3'd0;
    lookup_next_count <= lookup_count + 3'd1;
    lookup_expected <= expected[head_tag];
  end

  // Compare the next count with the expected count after the registers, off the row count mux
  assign lookup_last = lookup_next_count == lookup_expected;

  // Register the eligible tags and their lowest finished rows
  logic [31:0] eligible;
  // Packed, so that synthesis keeps one register for each bit under the RTL's name
  logic [31:0][2:0] lowest_pending;
  logic        free_any;

  assign free_any = slot_busy != 8'hFF;

  always_ff @(posedge clk) begin
    if (rst) begin
      eligible <= 32'd0;
    end else begin
      for (int tag = 0; tag < 32; tag++) begin
        eligible[tag] <= live[tag] && (pending[8*tag +: 8] != 8'd0) && (has_slot[tag] || free_any);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int tag = 0; tag < 32; tag++) begin
      lowest_pending[tag] <= 3'd0;
      for (int flit = 7; flit >= 0; flit--) begin
        if (pending[8*tag + flit]) begin
          lowest_pending[tag] <= 3'(flit);
        end
      end
    end
  end

  // Leave out the tag taken in the cycle before, whose registered fields are out of date
  logic [31:0] taken;
  logic [31:0] available;

  assign available = eligible & ~taken;

  // Pick an available tag, staying on one tag while it has rows
  // Bit 31 of the mask is always set, since the mask is all ones shifted by at most 31, so it is not stored
  logic [30:0] priority_mask;
  logic [31:0] upper_available;
  logic [31:0] pick_set;
  logic [31:0] set_below;
  logic [31:0] pick;
  logic [2:0]  free_slot;

  assign upper_available = available & {1'b1, priority_mask};
  assign pick_set = (upper_available != 32'd0) ? upper_available : available;

  // Keep the lowest set bit, with a prefix OR in five levels rather than an increment's carry chain
  always_comb begin
    logic [31:0] prefix;
    prefix = pick_set;
    for (int shift = 1; shift < 32; shift = shift * 2) begin
      prefix = prefix | (prefix << shift);
    end
    set_below = prefix << 1;
  end

  assign pick = pick_set & ~set_below;

  always_comb begin
    free_slot = 3'd0;
    for (int slot = 7; slot >= 0; slot--) begin
      if (!slot_busy[slot]) begin
        free_slot = 3'(slot);
      end
    end
  end

  // Read the picked tag's fields through its one-hot select
  logic [4:0] pick_tag;
  logic [2:0] pick_flit;
  logic       pick_zero;
  logic       pick_has_slot;
  logic [2:0] pick_slot;
  logic       pick_final;
  logic       pick_error;

  always_comb begin
    pick_tag = 5'd0;
    pick_flit = 3'd0;
    pick_zero = 1'b0;
    pick_has_slot = 1'b0;
    pick_slot = 3'd0;
    pick_final = 1'b0;
    pick_error = 1'b0;
    for (int tag = 0; tag < 32; tag++) begin
      pick_tag = pick_tag | (5'(tag) & {5{pick[tag]}});
      pick_flit = pick_flit | (lowest_pending[tag] & {3{pick[tag]}});
      pick_zero = pick_zero | (pick[tag] && (expected[tag] == 3'd0));
      pick_has_slot = pick_has_slot | (pick[tag] && has_slot[tag]);
      pick_slot = pick_slot | (slot_of[tag] & {3{pick[tag]}});
      pick_final = pick_final | (pick[tag] && (format_count[tag] == 3'd7));
      pick_error = pick_error | (pick[tag] && error[tag]);
    end
  end

  // Register the formatter candidate, checking the free queue slots again since a take may have used the last one
  logic       candidate_valid;
  logic [4:0] candidate_tag;
  logic [2:0] candidate_flit;
  logic       candidate_zero;
  logic       candidate_alloc;
  logic [2:0] candidate_slot;
  logic       candidate_final;
  logic       candidate_error;
  logic       format_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= (available != 32'd0) && (pick_has_slot || free_any) && !format_take;
    end
  end

  always_ff @(posedge clk) begin
    for (int tag = 0; tag < 32; tag++) begin
      if (rst) begin
        taken[tag] <= 1'b0;
      end else begin
        taken[tag] <= format_take && (candidate_tag == 5'(tag));
      end
    end
  end

  always_ff @(posedge clk) begin
    candidate_tag <= pick_tag;
    candidate_flit <= pick_flit;
    candidate_zero <= pick_zero;
    candidate_alloc <= !pick_has_slot;
    candidate_slot <= pick_has_slot ? pick_slot : free_slot;
    candidate_final <= pick_final;
    candidate_error <= pick_error;
  end

  // Count how long the candidate has waited for a read slot, with the FORMAT_WAIT compare a cycle ahead
  logic [7:0] wait_count;
  logic [7:0] wait_count_next;
  logic       wait_restart;
  logic       waited;

  assign wait_restart = !candidate_valid || format_take;
  assign wait_count_next = (wait_count == 8'hFF) ? wait_count : wait_count + 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= 8'd0;
      waited <= 1'b0;
    end else if (wait_restart) begin
      wait_count <= 8'd0;
      waited <= format_wait == 8'd0;
    end else begin
      wait_count <= wait_count_next;
      waited <= wait_count_next >= format_wait;
    end
  end

  // Share the slot between the head return and the formatter
  logic needs_read;
  logic flit_go;
  logic drop_go;

  assign needs_read = lookup_valid && !lookup_drop && !lookup_first;
  assign format_take = slot_start && candidate_valid && (candidate_zero || !needs_read || waited);
  assign flit_go = slot_start && lookup_valid && !lookup_drop && !(format_take && !candidate_zero && needs_read);
  assign drop_go = lookup_valid && lookup_drop;
  assign head_pop = flit_go || drop_go;

  // Register the operation for the banks, one copy each
  for (genvar bank = 0; bank < 4; bank++) begin : g_operation_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        op_valid[bank] <= 1'b0;
        format_read[bank] <= 1'b0;
      end else if (slot_start) begin
        op_valid[bank] <= flit_go;
        format_read[bank] <= format_take && !candidate_zero;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (flit_go) begin
        op_first[bank] <= lookup_first;
        op_last[bank] <= lookup_last;
        op_address[8*bank +: 8] <= {head_tag, head_flit};
        op_weight[16*bank +: 16] <= weight_word[16*head_expert[1:0] +: 16];
      end
      if (format_take) begin
        format_address[8*bank +: 8] <= {candidate_tag, candidate_flit};
      end
    end
  end

  // Load the flit data at every slot start with a head, one kept enable per quarter
  // The banks use op_data only under op_valid, so loading it without flit_go is harmless and keeps
  // the slot decision off the 256 enables.
  logic [3:0] data_load;

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_data_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        data_load[quarter] <= 1'b1;
      end else begin
        data_load[quarter] <= phase == 2'(SLOT - 1);
      end
    end

    always_ff @(posedge clk) begin
      if (data_load[quarter] && head_valid) begin
        op_data[64*quarter +: 64] <= head_data[64*quarter +: 64];
      end
    end
  end

  // Register the row for the formatter
  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
      done_valid <= 1'b0;
      drop_unmatched <= 1'b0;
    end else begin
      row_valid <= format_take;
      done_valid <= format_take && candidate_final;
      drop_unmatched <= drop_go;
    end
  end

  always_ff @(posedge clk) begin
    if (format_take) begin
      row_zero <= candidate_zero;
      row_tag <= candidate_tag;
      row_flit <= candidate_flit;
      row_slot <= candidate_slot;
      row_error <= candidate_error;
    end
  end

  // Reset the done tag, since it leaves the region beside its valid
  always_ff @(posedge clk) begin
    if (rst) begin
      done_tag <= 5'd0;
    end else if (format_take) begin
      done_tag <= candidate_tag;
    end
  end

  // Update the tag table
  always_ff @(posedge clk) begin
    if (rst) begin
      live <= 32'd0;
      has_slot <= 32'd0;
      slot_busy <= 8'd0;
      priority_mask <= 31'h7FFF_FFFF;
    end else begin
      if (record_commit) begin
        live[record_tag] <= 1'b1;
        has_slot[record_tag] <= 1'b0;
      end
      if (slot_release) begin
        slot_busy[slot_release_index] <= 1'b0;
      end
      if (format_take) begin
        priority_mask <= 31'(32'hFFFF_FFFF << candidate_tag);
        if (candidate_alloc) begin
          has_slot[candidate_tag] <= 1'b1;
          slot_busy[candidate_slot] <= 1'b1;
        end
        if (candidate_final) begin
          live[candidate_tag] <= 1'b0;
          has_slot[candidate_tag] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int tag = 0; tag < 32; tag++) begin
      if (record_commit && (record_tag == 5'(tag))) begin
        bitmap[tag] <= record_bitmap;
        expected[tag] <= record_expected;
      end
    end
    if (record_commit) begin
      error[record_tag] <= record_error;
    end
    if (format_take && candidate_alloc) begin
      slot_of[candidate_tag] <= candidate_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int tag = 0; tag < 32; tag++) begin
        format_count[tag] <= 3'd0;
      end
    end else begin
      if (format_take) begin
        format_count[candidate_tag] <= format_count[candidate_tag] + 3'd1;
      end
      if (record_commit) begin
        format_count[record_tag] <= 3'd0;
      end
    end
  end

  // Update the row counts
  always_ff @(posedge clk) begin
    for (int row = 0; row < 256; row++) begin
      if (record_commit && (record_tag == 5'(row / 8))) begin
        arrivals[row] <= 3'd0;
      end
      if (flit_go && ({head_tag, head_flit} == 8'(row))) begin
        arrivals[row] <= lookup_next_count;
      end
    end
  end

  // Register the bank's finish report before it marks the row
  logic       finish_seen;
  logic [7:0] finish_seen_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      finish_seen <= 1'b0;
    end else begin
      finish_seen <= finish_valid;
    end
  end

  always_ff @(posedge clk) begin
    finish_seen_address <= finish_address;
  end

  // Mark the finished rows
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      if (finish_seen) begin
        pending[finish_seen_address] <= 1'b1;
      end
      // Mark the rows of an empty record through a constant part-select. Yosys writes a
      // variable one back as a part-select with a negative start, which Verilator misreads.
      for (int tag = 0; tag < 32; tag++) begin
        if (record_empty_tag[tag]) begin
          pending[8*tag +: 8] <= 8'hFF;
        end
      end
      if (format_take) begin
        pending[{candidate_tag, candidate_flit}] <= 1'b0;
      end
    end
  end

  assign busy = (record_stage != 2'd0) || (live != 32'd0) || head_valid || (op_valid != 4'd0) || row_valid;

  // Check the scheduling invariants
  record_spacing: assert property (@(posedge clk) disable iff (rst || scan_mode) !(rec_valid && (record_stage != 2'd0)));
  one_reader: assert property (@(posedge clk) disable iff (rst || scan_mode) !(flit_go && !lookup_first && format_take && !candidate_zero));
  pick_one_hot: assert property (@(posedge clk) disable iff (rst || scan_mode) (pick & (pick - 32'd1)) == 32'd0);
  commit_apart: assert property (@(posedge clk) disable iff (rst || scan_mode) !(record_commit && flit_go && (head_tag == record_tag)));
  take_apart: assert property (@(posedge clk) disable iff (rst || scan_mode) !(record_commit && format_take && (candidate_tag == record_tag)));
  empty_mark: assert property (@(posedge clk) disable iff (rst || scan_mode)
                              (record_empty_tag != 32'd0) == (record_commit && (record_expected == 3'd0)));
  data_with_flit: assert property (@(posedge clk) disable iff (rst || scan_mode) !flit_go || head_valid);
  take_pending: assert property (@(posedge clk) disable iff (rst || scan_mode) !(format_take && !pending[{candidate_tag, candidate_flit}]));

endmodule
