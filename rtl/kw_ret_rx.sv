// Return receive buffer

module kw_ret_rx (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_mode,
  input  logic         push,
  input  logic [255:0] push_data,
  input  logic [2:0]   push_expert,
  input  logic [4:0]   push_tag,
  input  logic [2:0]   push_flit,
  input  logic         pop,
  output logic         head_valid,
  output logic [255:0] head_data,
  output logic [2:0]   head_expert,
  output logic [4:0]   head_tag,
  output logic [2:0]   head_flit
);

  localparam int DEPTH = 8;

  logic [255:0] entry_data [DEPTH];
  logic [2:0]   entry_expert [DEPTH];
  logic [4:0]   entry_tag [DEPTH];
  logic [2:0]   entry_flit [DEPTH];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   count;

  // Store each accepted return
  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[write_pointer] <= push_data;
      entry_expert[write_pointer] <= push_expert;
      entry_tag[write_pointer] <= push_tag;
      entry_flit[write_pointer] <= push_flit;
    end
  end

  // Track the pointers and the fill level
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  // Present the oldest return from registers
  logic [2:0] next_pointer;
  logic       load_from_entry;
  logic       load_from_push;

  assign next_pointer = read_pointer + 3'd1;
  assign load_from_entry = pop && (count >= 4'd2);
  assign load_from_push = push && ((count == 4'd0) || (pop && (count == 4'd1)));

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= (count + {3'd0, push} - {3'd0, pop}) != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_from_entry) begin
      head_expert <= entry_expert[next_pointer];
      head_tag <= entry_tag[next_pointer];
      head_flit <= entry_flit[next_pointer];
    end else if (load_from_push) begin
      head_expert <= push_expert;
      head_tag <= push_tag;
      head_flit <= push_flit;
    end
  end

  // Prefetch the head data through a one-hot select of the next entry
  // Keep one select register per quarter, so that no pointer bit drives all 2048 mux inputs.
  logic [7:0] next_select [4];

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_head_data
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        next_select[quarter] <= 8'b0000_0010;
      end else if (pop) begin
        next_select[quarter] <= {next_select[quarter][6:0], next_select[quarter][7]};
      end
    end

    logic [63:0] next_data;

    always_comb begin
      next_data = 64'd0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        next_data = next_data | (entry_data[entry][64*quarter +: 64] & {64{next_select[quarter][entry]}});
      end
    end

    always_ff @(posedge clk) begin
      if (load_from_entry) begin
        head_data[64*quarter +: 64] <= next_data;
      end else if (load_from_push) begin
        head_data[64*quarter +: 64] <= push_data[64*quarter +: 64];
      end
    end
  end

  // Check the credit discipline of the front end and the head registers
  logic [266:0] stored_head;

  assign stored_head = {entry_data[read_pointer], entry_expert[read_pointer], entry_tag[read_pointer], entry_flit[read_pointer]};

  no_overflow: assert property (@(posedge clk) disable iff (rst || scan_mode) !(push && !pop && (count == 4'(DEPTH))));
  no_underflow: assert property (@(posedge clk) disable iff (rst || scan_mode) !(pop && !head_valid));
  head_matches: assert property (@(posedge clk) disable iff (rst || scan_mode)
                                 !head_valid || ({head_data, head_expert, head_tag, head_flit} == stored_head));

endmodule
