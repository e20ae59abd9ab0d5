// Accumulator bank

module kw_acc_bank #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_mode,
  input  logic [3:0]   phase,
  input  logic         op_valid,
  input  logic         op_first,
  input  logic         op_last,
  input  logic [7:0]   op_address,
  input  logic [63:0]  op_elements,
  input  logic [15:0]  op_weight,
  input  logic         format_read,
  input  logic [7:0]   format_address,
  output logic [127:0] read_data,
  output logic         finish_valid,
  output logic [7:0]   finish_address,
  output logic         busy
);

  // Match the add depth to the slot, since one element is updated at most once a slot. The row is written in the
  // first cycle after its last sum that is not a slot start, and its entry is reused at the next slot start.
  localparam int LANES_PER_BANK = LANES / 4;
  localparam int SLOT = 16 / LANES;
  localparam int ADD_STAGES = (SLOT == 4) ? 4 : 2;
  localparam int LAST_SUM = SLOT - 1 + ADD_STAGES;
  localparam int WRITE_DELAY = ((LAST_SUM + 1) % SLOT == 0) ? LAST_SUM + 2 : LAST_SUM + 1;
  localparam int FIRST_READ = SLOT * ((WRITE_DELAY + SLOT) / SLOT);
  localparam int FINISH_DELAY = FIRST_READ - 5;
  localparam int ENTRIES = (WRITE_DELAY + SLOT) / SLOT;
  localparam int INDEX_WIDTH = (ENTRIES > 2) ? 2 : 1;

  logic slot_start;
  logic slot_end;

  assign slot_start = phase[0];
  assign slot_end = phase[SLOT-1];

  // Rows in flight, one entry per slot from the read until the write has landed
  logic                   entry_valid [ENTRIES];
  logic                   entry_last [ENTRIES];
  logic [7:0]             entry_address [ENTRIES];
  logic [31:0]            entry_sum [ENTRIES][4];
  logic [INDEX_WIDTH-1:0] entry_index;

  // Advance the entry index at the end of every slot
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_index <= '0;
    end else if (slot_end) begin
      entry_index <= (entry_index == INDEX_WIDTH'(ENTRIES - 1)) ? '0 : entry_index + 1'b1;
    end
  end

  // Find the newest older row in flight with the same address
  logic [ENTRIES-1:0]     forward_hit;
  logic                   forward_found;
  logic [INDEX_WIDTH-1:0] older_index;

  always_comb begin
    forward_hit = '0;
    forward_found = 1'b0;
    older_index = '0;
    for (int age = 1; age < ENTRIES; age++) begin
      older_index = (entry_index >= INDEX_WIDTH'(age)) ? entry_index - INDEX_WIDTH'(age) : entry_index + INDEX_WIDTH'(ENTRIES - age);
      if (!forward_found && entry_valid[older_index] && (entry_address[older_index] == op_address)) begin
        forward_hit[older_index] = 1'b1;
        forward_found = 1'b1;
      end
    end
  end

  // Hold the source of the old sums for the whole slot
  logic               held_from_sram;
  logic               held_from_none;
  logic [ENTRIES-1:0] held_from_entry;
  logic               now_from_sram;
  logic               now_from_none;
  logic [ENTRIES-1:0] now_from_entry;

  assign now_from_none = slot_start ? op_first : held_from_none;
  assign now_from_sram = slot_start ? (!op_first && !forward_found) : held_from_sram;
  assign now_from_entry = slot_start ? (op_first ? '0 : forward_hit) : held_from_entry;

  always_ff @(posedge clk) begin
    if (slot_start) begin
      held_from_sram <= now_from_sram;
      held_from_none <= now_from_none;
      held_from_entry <= now_from_entry;
    end
  end

  // Track the valid flag, element group and entry of each add stage
  logic [ADD_STAGES:1]    stage_valid;
  logic [3:0]             stage_phase [1:ADD_STAGES];
  logic [INDEX_WIDTH-1:0] stage_entry [1:ADD_STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[ADD_STAGES-1:1], op_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_phase[1] <= phase;
    stage_entry[1] <= entry_index;
    for (int stage = 2; stage <= ADD_STAGES; stage++) begin
      stage_phase[stage] <= stage_phase[stage-1];
      stage_entry[stage] <= stage_entry[stage-1];
    end
  end

  // Capture the read row for the later element groups
  logic         read_now;
  logic         read_pending;
  logic [127:0] read_capture;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_capture <= read_data;
    end
  end

  // Lanes with their element select and forward mux
  logic [31:0] lane_sum [LANES_PER_BANK];

  for (genvar lane = 0; lane < LANES_PER_BANK; lane++) begin : g_lane
    logic [3:0]  product_element;
    logic [15:0] element;
    logic        select_read;
    logic        select_none;
    logic [3:0]  select_capture;
    logic [3:0]  select_entry [ENTRIES];
    logic [31:0] old_sum;

    // Decode the element of each stage from the one-hot phase
    always_comb begin
      product_element = 4'd0;
      for (int group = 0; group < SLOT; group++) begin
        product_element[group * LANES_PER_BANK + lane] = phase[group];
      end
    end

    always_comb begin
      element = 16'd0;
      for (int index = 0; index < 4; index++) begin
        element = element | (op_elements[16*index +: 16] & {16{product_element[index]}});
      end
    end

    // Register one-hot selects of the old sum for the first add stage
    always_ff @(posedge clk) begin
      select_read <= now_from_sram && slot_start;
      select_none <= now_from_none;
      select_capture <= product_element & {4{now_from_sram && !slot_start}};
      for (int entry = 0; entry < ENTRIES; entry++) begin
        select_entry[entry] <= product_element & {4{now_from_entry[entry]}};
      end
    end

    always_comb begin
      old_sum = {select_none, 31'd0};
      if (select_read) begin
        old_sum = old_sum | read_data[32*lane +: 32];
      end
      for (int index = 0; index < 4; index++) begin
        old_sum = old_sum | (read_capture[32*index +: 32] & {32{select_capture[index]}});
        for (int entry = 0; entry < ENTRIES; entry++) begin
          old_sum = old_sum | (entry_sum[entry][index] & {32{select_entry[entry][index]}});
        end
      end
    end

    kw_lane #(.ADD_STAGES(ADD_STAGES)) u_lane (
      .clk(clk),
      .product_enable(op_valid),
      .element(element),
      .weight(op_weight),
      .stage_enable({stage_valid[ADD_STAGES > 3 ? 3 : 1], stage_valid[ADD_STAGES > 2 ? 2 : 1], stage_valid[1]}),
      .addend(old_sum),
      .sum(lane_sum[lane])
    );
  end

  // Store each lane's sum in its entry
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int index = 0; index < 4; index++) begin
        if (stage_valid[ADD_STAGES] && (stage_entry[ADD_STAGES] == INDEX_WIDTH'(entry)) &&
            stage_phase[ADD_STAGES][index / LANES_PER_BANK]) begin
          entry_sum[entry][index] <= lane_sum[index % LANES_PER_BANK];
        end
      end
    end
  end

  // Schedule each row's write a fixed delay after its slot start
  logic [WRITE_DELAY-1:0] write_pipe_valid;
  logic [INDEX_WIDTH-1:0] write_pipe_entry [WRITE_DELAY];
  logic                   write_now;
  logic [INDEX_WIDTH-1:0] write_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pipe_valid <= '0;
    end else begin
      write_pipe_valid <= {write_pipe_valid[WRITE_DELAY-2:0], slot_start && op_valid};
    end
  end

  always_ff @(posedge clk) begin
    write_pipe_entry[0] <= entry_index;
    for (int stage = 1; stage < WRITE_DELAY; stage++) begin
      write_pipe_entry[stage] <= write_pipe_entry[stage-1];
    end
  end

  assign write_now = write_pipe_valid[WRITE_DELAY-1];
  assign write_entry = write_pipe_entry[WRITE_DELAY-1];

  // Allocate, fill and retire the rows in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        entry_valid[entry] <= 1'b0;
      end
    end else begin
      if (write_now) begin
        entry_valid[write_entry] <= 1'b0;
      end
      if (slot_start && op_valid) begin
        entry_valid[entry_index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_start && op_valid) begin
      entry_address[entry_index] <= op_address;
      entry_last[entry_index] <= op_last;
    end
  end

  // Drive the SRAM port, reads on slot starts and writes on another phase
  logic         chip_enable;
  logic [7:0]   sram_address;
  logic [127:0] write_data;

  assign read_now = slot_start && ((op_valid && !op_first) || format_read);
  assign chip_enable = read_now || write_now;
  assign sram_address = write_now ? entry_address[write_entry] : (format_read ? format_address : op_address);
  assign write_data = {entry_sum[write_entry][3], entry_sum[write_entry][2], entry_sum[write_entry][1], entry_sum[write_entry][0]};

  kw_sram_256x128 u_sram (
    .clk(clk),
    .chip_enable(chip_enable),
    .write_enable(write_now),
    .address(sram_address),
    .write_data(write_data),
    .read_data(read_data)
  );

  // Announce each final write early enough for a read in the first slot after it lands, since the matcher takes
  // four cycles from this report to the formatter read. The read can never come before the landing.
  logic [INDEX_WIDTH-1:0] finish_entry;

  assign finish_entry = write_pipe_entry[FINISH_DELAY-1];
  assign finish_valid = write_pipe_valid[FINISH_DELAY-1] && entry_last[finish_entry];
  assign finish_address = entry_address[finish_entry];

  // Report activity
  logic any_entry_valid;

  always_comb begin
    any_entry_valid = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      any_entry_valid = any_entry_valid | entry_valid[entry];
    end
  end

  assign busy = op_valid || (stage_valid != '0) || any_entry_valid;

  // Check the port schedule, and that the formatter never reads a row whose final write is still in flight
  logic format_in_flight;

  always_comb begin
    format_in_flight = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      format_in_flight = format_in_flight | (entry_valid[entry] && (entry_address[entry] == format_address));
    end
  end

  read_write_apart: assert property (@(posedge clk) disable iff (rst || scan_mode) !(read_now && write_now));
  one_reader: assert property (@(posedge clk) disable iff (rst || scan_mode) !(slot_start && op_valid && !op_first && format_read));
  forward_one_hot: assert property (@(posedge clk) disable iff (rst || scan_mode) (forward_hit & (forward_hit - 1'b1)) == '0);
  format_after_write: assert property (@(posedge clk) disable iff (rst || scan_mode) !(slot_start && format_read && format_in_flight));
  phase_one_hot: assert property (@(posedge clk) disable iff (rst || scan_mode) (phase & (phase - 4'd1)) == 4'd0);

endmodule
