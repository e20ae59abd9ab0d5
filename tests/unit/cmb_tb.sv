// Combine region testbench

module cmb_tb;

  parameter int LANES = 8;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         rx_push = 1'b0;
  logic [255:0] rx_data = '0;
  logic [2:0]   rx_expert = '0;
  logic [4:0]   rx_tag = '0;
  logic [2:0]   rx_flit = '0;
  logic         rx_pop;
  logic         rec_valid = 1'b0;
  logic [4:0]   rec_tag = '0;
  logic [7:0]   rec_bitmap = '0;
  logic [63:0]  rec_weights = '0;
  logic         rec_error = 1'b0;
  logic         done_valid;
  logic [4:0]   done_tag;
  logic         res_valid;
  logic [255:0] res_data;
  logic         res_ready = 1'b0;
  logic         drop_unmatched;
  logic         idle;
  logic [7:0]   format_wait = 8'd16;
  logic [5:0]   scan_out_cmb;

  kw_cmb #(.LANES(LANES)) dut (
    .clk(clk),
    .rst(rst),
    .scan_mode(1'b0),
    .rx_push(rx_push),
    .rx_data(rx_data),
    .rx_expert(rx_expert),
    .rx_tag(rx_tag),
    .rx_flit(rx_flit),
    .rx_pop(rx_pop),
    .rec_valid(rec_valid),
    .rec_tag(rec_tag),
    .rec_bitmap(rec_bitmap),
    .rec_weights(rec_weights),
    .rec_error(rec_error),
    .done_valid(done_valid),
    .done_tag(done_tag),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .drop_unmatched(drop_unmatched),
    .idle(idle),
    .format_wait(format_wait),
    .scan_out_cmb(scan_out_cmb)
  );

  always #5 clk = ~clk;

  int credits = 8;
  int drops = 0;
  int done_count [32];
  int ready_mode = 1;
  int output_file;
  int cycle = 0;
  int returns_accepted = 0;
  int first_return_cycle = -1;
  int last_pop_cycle = 0;

  // Watch the outputs at every edge
  always @(posedge clk) begin
    if (!rst) begin
      cycle <= cycle + 1;
      if (rx_pop) begin
        credits = credits + 1;
        last_pop_cycle = cycle;
      end
      if (drop_unmatched) begin
        drops++;
      end
      if (done_valid) begin
        done_count[done_tag]++;
      end
      if (res_valid && res_ready) begin
        $fdisplay(output_file, "flit %064h", res_data);
      end
    end
  end

  // Drive res_ready as a registered can-take flag
  always @(posedge clk) begin
    case (ready_mode)
      0: res_ready <= 1'b1;
      1: res_ready <= ($urandom_range(0, 3) != 0);
      default: res_ready <= 1'b0;
    endcase
  end

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  initial begin
    int scenario;
    string path;
    string output_path;
    string line;
    string command;
    int tag;
    int expert;
    int flit;
    int error;
    int count;
    int wait_cycles;
    logic [7:0] bitmap;
    logic [63:0] weights;
    logic [255:0] data;
    int seen_idle;

    if (!$value$plusargs("cases=%s", path) || !$value$plusargs("out=%s", output_path)) begin
      $display("cmb_tb: need +cases and +out");
      $fatal(1);
    end
    if ($value$plusargs("format_wait=%d", wait_cycles)) begin
      format_wait = 8'(wait_cycles);
    end
    scenario = $fopen(path, "r");
    output_file = $fopen(output_path, "w");
    if (scenario == 0 || output_file == 0) begin
      $display("cmb_tb: cannot open the scenario or the output");
      $fatal(1);
    end
    $display("cmb_tb: LANES=%0d, FORMAT_WAIT=%0d, scenario %s", LANES, format_wait, path);

    repeat (20) step();
    rst = 1'b0;
    repeat (4) step();

    while ($fgets(line, scenario) > 0) begin
      void'($sscanf(line, "%s", command));
      if (command == "R") begin
        void'($sscanf(line, "%s %d %h %h %d", command, tag, bitmap, weights, error));
        rec_valid = 1'b1;
        rec_tag = 5'(tag);
        rec_bitmap = bitmap;
        rec_weights = weights;
        rec_error = error[0];
        step();
        rec_valid = 1'b0;
        repeat (8) step();
      end else if (command == "X") begin
        void'($sscanf(line, "%s %d %d %d %h", command, tag, expert, flit, data));
        while (credits == 0) begin
          step();
        end
        rx_push = 1'b1;
        rx_tag = 5'(tag);
        rx_expert = 3'(expert);
        rx_flit = 3'(flit);
        rx_data = data;
        credits = credits - 1;
        returns_accepted++;
        if (first_return_cycle < 0) begin
          first_return_cycle = cycle;
        end
        step();
        rx_push = 1'b0;
      end else if (command == "W") begin
        void'($sscanf(line, "%s %d", command, wait_cycles));
        repeat (wait_cycles) step();
      end else if (command == "P") begin
        void'($sscanf(line, "%s %d", command, ready_mode));
      end else if (command == "D") begin
        void'($sscanf(line, "%s %d %d", command, tag, count));
        wait_cycles = 0;
        while (done_count[tag] < count && wait_cycles < 50000) begin
          step();
          wait_cycles++;
        end
        if (done_count[tag] < count) begin
          $display("cmb_tb: TIMEOUT waiting for tag %0d to be done", tag);
          break;
        end
      end else if (command == "E") begin
        seen_idle = 0;
        for (int wait_step = 0; wait_step < 50000 && seen_idle < 8; wait_step++) begin
          step();
          seen_idle = idle ? seen_idle + 1 : 0;
        end
      end
    end
    $fclose(scenario);
    $display("cmb_tb: %0d returns pushed, %0d drops, last pop at cycle %0d", returns_accepted, drops, last_pop_cycle);
    $fdisplay(output_file, "drops %0d", drops);
    $fdisplay(output_file, "idle %0d", idle);
    $fclose(output_file);
    $finish;
  end

endmodule
