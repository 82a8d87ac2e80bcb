module clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // the cell's latch is open while clk is low, so it holds the value taken at the falling edge
  logic latched = 1'b0;

  always_ff @(negedge clk) latched <= enable || test_enable;

  assign gclk = clk && latched;

endmodule
