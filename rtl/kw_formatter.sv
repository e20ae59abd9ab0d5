// Result formatter and sender

module kw_formatter (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_mode,
  input  logic         row_valid,
  input  logic         row_zero,
  input  logic [4:0]   row_tag,
  input  logic [2:0]   row_flit,
  input  logic [2:0]   row_slot,
  input  logic         row_error,
  input  logic [511:0] bank_data,
  output logic         queue_write,
  output logic [5:0]   queue_write_address,
  output logic [255:0] queue_write_data,
  output logic         queue_read,
  output logic [5:0]   queue_read_address,
  input  logic         queue_read_grant,
  input  logic [255:0] queue_read_data,
  output logic         slot_release,
  output logic [2:0]   slot_release_index,
  input  logic         res_ready,
  output logic         res_valid,
  output logic [255:0] res_data,
  output logic         busy
);

  // Register the region reset for the output buffer data
  logic rst_q;

  (* keep *)
  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // Wait for the bank read data
  logic       read_valid;
  logic [3:0] read_zero;
  logic [4:0] read_tag;
  logic [2:0] read_flit;
  logic [2:0] read_slot;
  logic       read_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= row_valid;
    end
  end

  // Keep one zero flag for each quarter of the row, to split its fan-out
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_zero_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (row_valid) begin
        read_zero[quarter] <= row_zero;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      read_tag <= row_tag;
      read_flit <= row_flit;
      read_slot <= row_slot;
      read_error <= row_error;
    end
  end

  // Round each FP32 sum to BF16, nearest even
  logic [255:0] rounded;

  for (genvar element = 0; element < 16; element++) begin : g_round
    localparam int BANK = (element % 8) / 2;
    localparam int WORD = (element >= 8) ? 2 + element % 2 : element % 2;
    logic [31:0] value;
    logic        nan;
    logic        round_up;

    assign value = bank_data[128*BANK + 32*WORD +: 32];
    assign nan = (value[30:23] == 8'hFF) && (value[22:0] != 23'd0);
    assign round_up = value[15] && ((value[14:0] != 15'd0) || value[16]);
    assign rounded[16*element +: 16] = nan ? 16'h7FC0 : value[31:16] + {15'd0, round_up};
  end

  // Register the rounded row for the queue
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= 1'b0;
    end else begin
      queue_write <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      queue_write_address <= {read_slot, read_flit};
      for (int quarter = 0; quarter < 4; quarter++) begin
        queue_write_data[64*quarter +: 64] <= read_zero[quarter] ? 64'd0 : rounded[64*quarter +: 64];
      end
    end
  end

  // Count the rows of each slot and the header fields
  // Keep the row counts packed, since synthesis turns an array read at queue_write_address into a memory with an
  // unreset copy of that register.
  logic [7:0][2:0] slot_rows;
  logic [4:0] slot_tag [8];
  logic       slot_error [8];
  logic       chunk_complete;
  logic [2:0] complete_slot;

  assign complete_slot = queue_write_address[5:3];
  assign chunk_complete = queue_write && (slot_rows[complete_slot] == 3'd7);

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int slot = 0; slot < 8; slot++) begin
        slot_rows[slot] <= 3'd0;
      end
    end else begin
      for (int slot = 0; slot < 8; slot++) begin
        if (queue_write && (complete_slot == 3'(slot))) begin
          slot_rows[slot] <= slot_rows[slot] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      slot_tag[read_slot] <= read_tag;
      slot_error[read_slot] <= read_error;
    end
  end

  // Queue complete chunks in order of completion
  logic [2:0] complete_fifo [8];
  logic [2:0] complete_write_pointer;
  logic [2:0] complete_read_pointer;
  logic [3:0] complete_count;
  logic       complete_pop;

  always_ff @(posedge clk) begin
    if (chunk_complete) begin
      complete_fifo[complete_write_pointer] <= complete_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      complete_write_pointer <= 3'd0;
      complete_read_pointer <= 3'd0;
      complete_count <= 4'd0;
    end else begin
      if (chunk_complete) begin
        complete_write_pointer <= complete_write_pointer + 3'd1;
      end
      if (complete_pop) begin
        complete_read_pointer <= complete_read_pointer + 3'd1;
      end
      complete_count <= complete_count + {3'd0, chunk_complete} - {3'd0, complete_pop};
    end
  end

  // Send header then rows, keeping the output buffer from overfilling
  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_HEADER,
    SEND_ROWS
  } send_state_t;

  send_state_t  send_state;
  logic [2:0]   send_slot;
  logic [2:0]   send_row;
  logic         read_in_flight;
  logic [2:0]   out_valid;
  logic [255:0] out_data [3];
  logic [1:0]   out_count;
  logic         out_space;
  logic         header_push;

  assign out_count = 2'(out_valid[0]) + 2'(out_valid[1]) + 2'(out_valid[2]);
  assign out_space = (out_count + 2'(read_in_flight)) < 2'd3;
  assign complete_pop = (send_state == SEND_IDLE) && (complete_count != 4'd0);
  assign header_push = (send_state == SEND_HEADER) && out_space;
  assign queue_read = (send_state == SEND_ROWS) && out_space;
  assign queue_read_address = {send_slot, send_row};

  always_ff @(posedge clk) begin
    if (rst) begin
      send_state <= SEND_IDLE;
      send_row <= 3'd0;
      read_in_flight <= 1'b0;
    end else begin
      read_in_flight <= queue_read && queue_read_grant;
      case (send_state)
        SEND_IDLE: begin
          if (complete_pop) begin
            send_state <= SEND_HEADER;
          end
        end
        SEND_HEADER: begin
          if (header_push) begin
            send_state <= SEND_ROWS;
            send_row <= 3'd0;
          end
        end
        default: begin
          if (queue_read && queue_read_grant) begin
            send_row <= send_row + 3'd1;
            if (send_row == 3'd7) begin
              send_state <= SEND_IDLE;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (complete_pop) begin
      send_slot <= complete_fifo[complete_read_pointer];
    end
  end

  // Release the queue slot a cycle after its last read, to keep the matcher's slot table off this path
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_release <= 1'b0;
    end else begin
      slot_release <= queue_read && queue_read_grant && (send_row == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    slot_release_index <= send_slot;
  end

  // Shift the output buffer so that its head is always entry 0
  logic         out_pop;
  logic         out_push;
  logic [255:0] push_data;
  logic [2:0]   next_valid;
  logic [255:0] next_data [3];

  assign out_pop = out_valid[0] && res_ready;
  assign out_push = header_push || read_in_flight;
  assign push_data = header_push ? {247'd0, slot_error[send_slot], 3'd0, slot_tag[send_slot]} : queue_read_data;

  always_comb begin
    next_valid = out_valid;
    next_data = out_data;
    if (out_pop) begin
      next_valid = {1'b0, out_valid[2:1]};
      next_data[0] = out_data[1];
      next_data[1] = out_data[2];
    end
    if (out_push) begin
      if (!next_valid[0]) begin
        next_valid[0] = 1'b1;
        next_data[0] = push_data;
      end else if (!next_valid[1]) begin
        next_valid[1] = 1'b1;
        next_data[1] = push_data;
      end else begin
        next_valid[2] = 1'b1;
        next_data[2] = push_data;
      end
    end
  end

  // Clear the data a cycle after the valid bits, through the local reset register
  // Nothing is pushed in the first cycle after reset, so the late clear loses no entry.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 3'd0;
    end else begin
      out_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      for (int entry = 0; entry < 3; entry++) begin
        out_data[entry] <= 256'd0;
      end
    end else begin
      for (int entry = 0; entry < 3; entry++) begin
        out_data[entry] <= next_data[entry];
      end
    end
  end

  assign res_valid = out_valid[0];
  assign res_data = out_data[0];
  assign busy = slot_release || read_valid || queue_write || (complete_count != 4'd0) || (send_state != SEND_IDLE) || read_in_flight || (out_valid != 3'd0);

  // Check the output buffer and the header push
  no_out_overflow: assert property (@(posedge clk) disable iff (rst || scan_mode) !(out_push && !out_pop && (out_valid == 3'b111)));
  one_push: assert property (@(posedge clk) disable iff (rst || scan_mode) !(header_push && read_in_flight));

endmodule
