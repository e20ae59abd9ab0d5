// Clock gate inference against reset priority
module reset_priority (
  input  logic       clk,
  input  logic       rst,
  input  logic       en,
  input  logic [7:0] d,
  output logic [7:0] reset_first,
  output logic [7:0] enable_first,
  output logic [7:0] plain
);

  always_ff @(posedge clk)
    if (rst) reset_first <= '0;
    else if (en) reset_first <= d;

  always_ff @(posedge clk)
    if (en) begin
      if (rst) enable_first <= '0;
      else enable_first <= d;
    end

  always_ff @(posedge clk)
    if (en) plain <= d;

endmodule
