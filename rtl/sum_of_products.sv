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

  // b is cut into three slices, so that each multiply of stage 1 has at most
  // three Booth rows. Two slices of 8 bits missed the rx_clk cycle at the
  // slow corner by 0.23 ns after routing.
  localparam int LOW_WIDTH = B_WIDTH / 3;
  localparam int MID_WIDTH = B_WIDTH / 3;
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH - MID_WIDTH;
  localparam int MID_SHIFT = LOW_WIDTH;
  localparam int HIGH_SHIFT = LOW_WIDTH + MID_WIDTH;
  localparam int PRODUCT_LOW_WIDTH = A_WIDTH + LOW_WIDTH + 1;
  localparam int PRODUCT_MID_WIDTH = A_WIDTH + MID_WIDTH + 1;
  localparam int PRODUCT_HIGH_WIDTH = A_WIDTH + HIGH_WIDTH;
  localparam int SUM_LOW_WIDTH = PRODUCT_LOW_WIDTH + 1;
  localparam int SUM_MID_WIDTH = PRODUCT_MID_WIDTH + 1;
  localparam int SUM_HIGH_WIDTH = PRODUCT_HIGH_WIDTH + 1;
  localparam int FULL_WIDTH = A_WIDTH + B_WIDTH + 1;

  // operand slices
  // the low and middle slices of b are unsigned and get a zero sign bit
  logic signed [LOW_WIDTH:0] b0_low;
  logic signed [LOW_WIDTH:0] b1_low;
  logic signed [MID_WIDTH:0] b0_mid;
  logic signed [MID_WIDTH:0] b1_mid;
  logic signed [HIGH_WIDTH-1:0] b0_high;
  logic signed [HIGH_WIDTH-1:0] b1_high;

  assign b0_low = $signed({1'b0, b0[LOW_WIDTH-1:0]});
  assign b1_low = $signed({1'b0, b1[LOW_WIDTH-1:0]});
  assign b0_mid = $signed({1'b0, b0[HIGH_SHIFT-1:MID_SHIFT]});
  assign b1_mid = $signed({1'b0, b1[HIGH_SHIFT-1:MID_SHIFT]});
  assign b0_high = b0[B_WIDTH-1:HIGH_SHIFT];
  assign b1_high = b1[B_WIDTH-1:HIGH_SHIFT];

  // stage 1, partial products
  logic signed [PRODUCT_LOW_WIDTH-1:0] product0_low;
  logic signed [PRODUCT_LOW_WIDTH-1:0] product1_low;
  logic signed [PRODUCT_MID_WIDTH-1:0] product0_mid;
  logic signed [PRODUCT_MID_WIDTH-1:0] product1_mid;
  logic signed [PRODUCT_HIGH_WIDTH-1:0] product0_high;
  logic signed [PRODUCT_HIGH_WIDTH-1:0] product1_high;

  always_ff @(posedge clk) begin
    product0_low <= PRODUCT_LOW_WIDTH'(a0) * PRODUCT_LOW_WIDTH'(b0_low);
    product1_low <= PRODUCT_LOW_WIDTH'(a1) * PRODUCT_LOW_WIDTH'(b1_low);
    product0_mid <= PRODUCT_MID_WIDTH'(a0) * PRODUCT_MID_WIDTH'(b0_mid);
    product1_mid <= PRODUCT_MID_WIDTH'(a1) * PRODUCT_MID_WIDTH'(b1_mid);
    product0_high <= PRODUCT_HIGH_WIDTH'(a0) * PRODUCT_HIGH_WIDTH'(b0_high);
    product1_high <= PRODUCT_HIGH_WIDTH'(a1) * PRODUCT_HIGH_WIDTH'(b1_high);
  end

  // stage 2, sums of the slices
  logic signed [SUM_LOW_WIDTH-1:0] sum_low;
  logic signed [SUM_MID_WIDTH-1:0] sum_mid;
  logic signed [SUM_HIGH_WIDTH-1:0] sum_high;

  if (SUBTRACT) begin : gen_difference
    always_ff @(posedge clk) begin
      sum_low <= SUM_LOW_WIDTH'(product0_low) - SUM_LOW_WIDTH'(product1_low);
      sum_mid <= SUM_MID_WIDTH'(product0_mid) - SUM_MID_WIDTH'(product1_mid);
      sum_high <= SUM_HIGH_WIDTH'(product0_high) - SUM_HIGH_WIDTH'(product1_high);
    end
  end else begin : gen_sum
    always_ff @(posedge clk) begin
      sum_low <= SUM_LOW_WIDTH'(product0_low) + SUM_LOW_WIDTH'(product1_low);
      sum_mid <= SUM_MID_WIDTH'(product0_mid) + SUM_MID_WIDTH'(product1_mid);
      sum_high <= SUM_HIGH_WIDTH'(product0_high) + SUM_HIGH_WIDTH'(product1_high);
    end
  end

  // stage 3, recombine the slices
  logic signed [FULL_WIDTH-1:0] full_sum;

  assign full_sum = (FULL_WIDTH'(sum_high) <<< HIGH_SHIFT) + (FULL_WIDTH'(sum_mid) <<< MID_SHIFT) + FULL_WIDTH'(sum_low);

  always_ff @(posedge clk) begin
    result <= RESULT_WIDTH'(full_sum >>> RESULT_SHIFT);
  end

endmodule
