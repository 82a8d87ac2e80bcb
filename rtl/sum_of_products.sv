module sum_of_products #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter bit SUBTRACT = 1'b0,
  parameter int RESULT_SHIFT = 0,
  parameter int RESULT_WIDTH = A_WIDTH + B_WIDTH + 1
) (
  input  logic clk,
  input  logic signed [A_WIDTH-1:0] a0,
  input  logic signed [B_WIDTH-1:0] b0,
  input  logic signed [A_WIDTH-1:0] a1,
  input  logic signed [B_WIDTH-1:0] b1,
  output logic signed [RESULT_WIDTH-1:0] result
);

  localparam int LOW_WIDTH = B_WIDTH / 2;
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;
  localparam int PRODUCT_LOW_WIDTH = A_WIDTH + LOW_WIDTH + 1;
  localparam int PRODUCT_HIGH_WIDTH = A_WIDTH + HIGH_WIDTH;
  localparam int SUM_LOW_WIDTH = PRODUCT_LOW_WIDTH + 1;
  localparam int SUM_HIGH_WIDTH = PRODUCT_HIGH_WIDTH + 1;
  localparam int FULL_WIDTH = A_WIDTH + B_WIDTH + 1;

  // operand halves
  // the low half of b is unsigned and gets a zero sign bit
  logic signed [LOW_WIDTH:0] b0_low;
  logic signed [LOW_WIDTH:0] b1_low;
  logic signed [HIGH_WIDTH-1:0] b0_high;
  logic signed [HIGH_WIDTH-1:0] b1_high;

  assign b0_low = $signed({1'b0, b0[LOW_WIDTH-1:0]});
  assign b1_low = $signed({1'b0, b1[LOW_WIDTH-1:0]});
  assign b0_high = b0[B_WIDTH-1:LOW_WIDTH];
  assign b1_high = b1[B_WIDTH-1:LOW_WIDTH];

  // stage 1, partial products
  logic signed [PRODUCT_LOW_WIDTH-1:0] product0_low;
  logic signed [PRODUCT_LOW_WIDTH-1:0] product1_low;
  logic signed [PRODUCT_HIGH_WIDTH-1:0] product0_high;
  logic signed [PRODUCT_HIGH_WIDTH-1:0] product1_high;

  always_ff @(posedge clk) begin
    product0_low <= PRODUCT_LOW_WIDTH'(a0) * PRODUCT_LOW_WIDTH'(b0_low);
    product1_low <= PRODUCT_LOW_WIDTH'(a1) * PRODUCT_LOW_WIDTH'(b1_low);
    product0_high <= PRODUCT_HIGH_WIDTH'(a0) * PRODUCT_HIGH_WIDTH'(b0_high);
    product1_high <= PRODUCT_HIGH_WIDTH'(a1) * PRODUCT_HIGH_WIDTH'(b1_high);
  end

  // stage 2, sums of the halves
  logic signed [SUM_LOW_WIDTH-1:0] sum_low;
  logic signed [SUM_HIGH_WIDTH-1:0] sum_high;

  if (SUBTRACT) begin : gen_difference
    always_ff @(posedge clk) begin
      sum_low <= SUM_LOW_WIDTH'(product0_low) - SUM_LOW_WIDTH'(product1_low);
      sum_high <= SUM_HIGH_WIDTH'(product0_high) - SUM_HIGH_WIDTH'(product1_high);
    end
  end else begin : gen_sum
    always_ff @(posedge clk) begin
      sum_low <= SUM_LOW_WIDTH'(product0_low) + SUM_LOW_WIDTH'(product1_low);
      sum_high <= SUM_HIGH_WIDTH'(product0_high) + SUM_HIGH_WIDTH'(product1_high);
    end
  end

  // stage 3, recombine the halves
  logic signed [FULL_WIDTH-1:0] full_sum;

  assign full_sum = (FULL_WIDTH'(sum_high) <<< LOW_WIDTH) + FULL_WIDTH'(sum_low);

  always_ff @(posedge clk) begin
    result <= RESULT_WIDTH'(full_sum >>> RESULT_SHIFT);
  end

endmodule
