// Accumulator bank testbench

module bank_tb;

  parameter int LANES = 8;
  localparam int SLOT = 16 / LANES;
  // Report of a final write, in cycles after the slot start, for a read three slots later
  localparam int FINISH_DELAY = (SLOT == 2) ? 1 : 7;
  localparam int MAX = 20000;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [3:0]   phase = 4'b0001;
  logic         op_valid = 1'b0;
  logic         op_first = 1'b0;
  logic         op_last = 1'b0;
  logic [7:0]   op_address = 8'd0;
  logic [63:0]  op_elements = 64'd0;
  logic [15:0]  op_weight = 16'd0;
  logic         format_read = 1'b0;
  logic [7:0]   format_address = 8'd0;
  logic [127:0] read_data;
  logic         finish_valid;
  logic [7:0]   finish_address;
  logic         busy;

  kw_acc_bank #(.LANES(LANES)) dut (
    .clk(clk),
    .rst(rst),
    .scan_mode(1'b0),
    .phase(phase),
    .op_valid(op_valid),
    .op_first(op_first),
    .op_last(op_last),
    .op_address(op_address),
    .op_elements(op_elements),
    .op_weight(op_weight),
    .format_read(format_read),
    .format_address(format_address),
    .read_data(read_data),
    .finish_valid(finish_valid),
    .finish_address(finish_address),
    .busy(busy)
  );

  always #5 clk = ~clk;

  logic         slot_valid [MAX];
  logic         slot_first [MAX];
  logic         slot_last [MAX];
  logic [7:0]   slot_address [MAX];
  logic [63:0]  slot_elements [MAX];
  logic [15:0]  slot_weight [MAX];
  logic         slot_format [MAX];
  logic [7:0]   slot_format_address [MAX];
  logic [127:0] slot_expected [MAX];

  int failures = 0;
  int checks = 0;

  task automatic fail(string message);
    failures++;
    if (failures <= 20) begin
      $display("bank_tb: MISMATCH %s", message);
    end
  endtask

  initial begin
    int handle;
    int count;
    int finish_expected [int];
    string path;
    count = 0;
    if (!$value$plusargs("cases=%s", path)) begin
      $display("bank_tb: no +cases file");
      $fatal(1);
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("bank_tb: cannot open %s", path);
      $fatal(1);
    end
    while ($fscanf(handle, "%d %d %d %h %h %h %d %h %h\n", slot_valid[count], slot_first[count], slot_last[count],
                   slot_address[count], slot_elements[count], slot_weight[count], slot_format[count],
                   slot_format_address[count], slot_expected[count]) == 9) begin
      count++;
    end
    $fclose(handle);
    if (count == 0) begin
      $display("bank_tb: no slots read");
      $fatal(1);
    end
    $display("bank_tb: LANES=%0d, %0d slots", LANES, count);

    // Hold reset for a few cycles
    repeat (4) @(posedge clk);
    #1;
    rst = 1'b0;

    // Drive one slot every SLOT cycles and check reads and final writes
    for (int cycle = 0; cycle < count * SLOT + 16; cycle++) begin
      int slot;
      slot = cycle / SLOT;
      phase = 4'(1 << (cycle % SLOT));
      if (phase[0]) begin
        op_valid = slot < count ? slot_valid[slot] : 1'b0;
        op_first = slot < count ? slot_first[slot] : 1'b0;
        op_last = slot < count ? slot_last[slot] : 1'b0;
        op_address = slot < count ? slot_address[slot] : 8'd0;
        op_elements = slot < count ? slot_elements[slot] : 64'd0;
        op_weight = slot < count ? slot_weight[slot] : 16'd0;
        format_read = slot < count ? slot_format[slot] : 1'b0;
        format_address = slot < count ? slot_format_address[slot] : 8'd0;
        if (op_valid && op_last) begin
          finish_expected[cycle + FINISH_DELAY] = int'(op_address);
        end
      end
      #1;
      if (phase[1] && slot < count && slot_format[slot]) begin
        checks++;
        if (read_data !== slot_expected[slot]) begin
          fail($sformatf("slot %0d row %02h: got %032h, expected %032h", slot, slot_format_address[slot], read_data,
                         slot_expected[slot]));
        end
      end
      if (finish_expected.exists(cycle)) begin
        checks++;
        if (!finish_valid || finish_address != 8'(finish_expected[cycle])) begin
          fail($sformatf("cycle %0d: final write of row %02h not reported", cycle, finish_expected[cycle]));
        end
      end else if (finish_valid) begin
        fail($sformatf("cycle %0d: unexpected final write of row %02h", cycle, finish_address));
      end
      @(posedge clk);
      #1;
    end
    if (busy) begin
      fail("bank still busy after the schedule");
    end
    $display("bank_tb: %0d checks, %0d mismatches", checks, failures);
    if (failures != 0) begin
      $display("bank_tb: FAIL");
    end else begin
      $display("bank_tb: PASS");
    end
    $finish;
  end

endmodule
