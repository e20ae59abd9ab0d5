// Dispatch buffer

module kw_dispatch_buf (
  input  logic         clk,
  input  logic         scan_mode,
  input  logic [3:0]   write_en,
  input  logic [7:0]   write_addr,
  input  logic [255:0] write_data,
  input  logic         read_en,
  input  logic [7:0]   read_addr,
  output logic [255:0] read_data
);

  // Split each row over four macros, 64 bits each, each with its own write enable
  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic [7:0] address;

    // Share the single port between parser writes and replicator reads
    assign address = write_en[m] ? write_addr : read_addr;

    kw_sram_256x64 u_sram (
      .clk          (clk),
      .chip_enable  (write_en[m] | read_en),
      .write_enable (write_en[m]),
      .address      (address),
      .write_data   (write_data[64*m +: 64]),
      .read_data    (read_data[64*m +: 64])
    );
  end

  // Check port ownership
  port_exclusive : assert property (@(posedge clk) disable iff (scan_mode) !((write_en != 4'd0) && read_en));

endmodule
