// Combine region

module kw_cmb #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_mode,
  input  logic         rx_push,
  input  logic [255:0] rx_data,
  input  logic [2:0]   rx_expert,
  input  logic [4:0]   rx_tag,
  input  logic [2:0]   rx_flit,
  output logic         rx_pop,
  input  logic         rec_valid,
  input  logic [4:0]   rec_tag,
  input  logic [7:0]   rec_bitmap,
  input  logic [63:0]  rec_weights,
  input  logic         rec_error,
  output logic         done_valid,
  output logic [4:0]   done_tag,
  output logic         res_valid,
  output logic [255:0] res_data,
  input  logic         res_ready,
  output logic         drop_unmatched,
  output logic         idle,
  input  logic [7:0]   format_wait,
  output logic [11:0]  scan_out_cmb
);

  // Receive buffer
  logic         head_valid;
  logic [255:0] head_data;
  logic [2:0]   head_expert;
  logic [4:0]   head_tag;
  logic [2:0]   head_flit;
  logic         head_pop;

  kw_ret_rx u_ret_rx (
    .clk(clk),
    .rst(rst),
    .scan_mode(scan_mode),
    .push(rx_push),
    .push_data(rx_data),
    .push_expert(rx_expert),
    .push_tag(rx_tag),
    .push_flit(rx_flit),
    .pop(head_pop),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_expert(head_expert),
    .head_tag(head_tag),
    .head_flit(head_flit)
  );

  // Return one credit per pop
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_pop <= 1'b0;
    end else begin
      rx_pop <= head_pop;
    end
  end

  // Matcher
  logic [15:0]  bank_phase;
  logic [3:0]   op_valid;
  logic [3:0]   op_first;
  logic [3:0]   op_last;
  logic [31:0]  op_address;
  logic [255:0] op_data;
  logic [63:0]  op_weight;
  logic [3:0]   format_read;
  logic [31:0]  format_address;
  logic         finish_valid [4];
  logic [7:0]   finish_address [4];
  logic         row_valid;
  logic         row_zero;
  logic [4:0]   row_tag;
  logic [2:0]   row_flit;
  logic [2:0]   row_slot;
  logic         row_error;
  logic         slot_release;
  logic [2:0]   slot_release_index;
  logic         matcher_busy;

  kw_matcher #(.LANES(LANES)) u_matcher (
    .clk(clk),
    .rst(rst),
    .scan_mode(scan_mode),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_expert(head_expert),
    .head_tag(head_tag),
    .head_flit(head_flit),
    .head_pop(head_pop),
    .rec_valid(rec_valid),
    .rec_tag(rec_tag),
    .rec_bitmap(rec_bitmap),
    .rec_weights(rec_weights),
    .rec_error(rec_error),
    .bank_phase(bank_phase),
    .op_valid(op_valid),
    .op_first(op_first),
    .op_last(op_last),
    .op_address(op_address),
    .op_data(op_data),
    .op_weight(op_weight),
    .format_read(format_read),
    .format_address(format_address),
    .finish_valid(finish_valid[0]),
    .finish_address(finish_address[0]),
    .row_valid(row_valid),
    .row_zero(row_zero),
    .row_tag(row_tag),
    .row_flit(row_flit),
    .row_slot(row_slot),
    .row_error(row_error),
    .slot_release(slot_release),
    .slot_release_index(slot_release_index),
    .format_wait(format_wait),
    .done_valid(done_valid),
    .done_tag(done_tag),
    .drop_unmatched(drop_unmatched),
    .busy(matcher_busy)
  );

  // Accumulator banks, bank m with elements 2m, 2m+1, 2m+8 and 2m+9
  logic [511:0] bank_data;
  logic [3:0]   bank_busy;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    kw_acc_bank #(.LANES(LANES)) u_acc_bank (
      .clk(clk),
      .rst(rst),
      .scan_mode(scan_mode),
      .phase(bank_phase[4*bank +: 4]),
      .op_valid(op_valid[bank]),
      .op_first(op_first[bank]),
      .op_last(op_last[bank]),
      .op_address(op_address[8*bank +: 8]),
      .op_elements({op_data[16*(2*bank+9) +: 16], op_data[16*(2*bank+8) +: 16], op_data[16*(2*bank+1) +: 16], op_data[16*(2*bank) +: 16]}),
      .op_weight(op_weight[16*bank +: 16]),
      .format_read(format_read[bank]),
      .format_address(format_address[8*bank +: 8]),
      .read_data(bank_data[128*bank +: 128]),
      .finish_valid(finish_valid[bank]),
      .finish_address(finish_address[bank]),
      .busy(bank_busy[bank])
    );
  end

  // Formatter and result queue
  logic         queue_write;
  logic [5:0]   queue_write_address;
  logic [255:0] queue_write_data;
  logic         queue_read;
  logic [5:0]   queue_read_address;
  logic         queue_read_grant;
  logic [255:0] queue_read_data;
  logic         formatter_busy;

  kw_formatter u_formatter (
    .clk(clk),
    .rst(rst),
    .scan_mode(scan_mode),
    .row_valid(row_valid),
    .row_zero(row_zero),
    .row_tag(row_tag),
    .row_flit(row_flit),
    .row_slot(row_slot),
    .row_error(row_error),
    .bank_data(bank_data),
    .queue_write(queue_write),
    .queue_write_address(queue_write_address),
    .queue_write_data(queue_write_data),
    .queue_read(queue_read),
    .queue_read_address(queue_read_address),
    .queue_read_grant(queue_read_grant),
    .queue_read_data(queue_read_data),
    .slot_release(slot_release),
    .slot_release_index(slot_release_index),
    .res_ready(res_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .busy(formatter_busy)
  );

  kw_result_q u_result_q (
    .clk(clk),
    .write_valid(queue_write),
    .write_address(queue_write_address),
    .write_data(queue_write_data),
    .read_request(queue_read),
    .read_address(queue_read_address),
    .read_grant(queue_read_grant),
    .read_data(queue_read_data)
  );

  // Report idle from registers
  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b0;
    end else begin
      idle <= !matcher_busy && (bank_busy == 4'd0) && !formatter_busy && !rx_pop;
    end
  end

  assign scan_out_cmb = 12'd0;

endmodule
