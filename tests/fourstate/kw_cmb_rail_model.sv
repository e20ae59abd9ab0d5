// Combine region model with its rail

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

  // Rail state, set by the testbench's regulator
  logic rail_on = 1'b0;

  // Drive every output unknown while the rail is off, and idle while it is on
  assign rx_pop = rail_on ? 1'b0 : 1'bx;
  assign done_valid = rail_on ? 1'b0 : 1'bx;
  assign done_tag = rail_on ? 5'd0 : 5'bx;
  assign res_valid = rail_on ? 1'b0 : 1'bx;
  assign res_data = rail_on ? 256'd0 : 256'bx;
  assign drop_unmatched = rail_on ? 1'b0 : 1'bx;
  assign idle = rail_on ? 1'b1 : 1'bx;
  assign scan_out_cmb = rail_on ? 12'd0 : 12'bx;

endmodule
