module bsx_complex_multiply
  import bsx_pkg::*;
(
  input  logic                           clk,
  input  logic signed [WEIGHT_BITS-1:0]  weight_i,
  input  logic signed [WEIGHT_BITS-1:0]  weight_q,
  input  logic signed [COEF_BITS-1:0]    coef_i,
  input  logic signed [COEF_BITS-1:0]    coef_q,
  output logic signed [PRODUCT_BITS-1:0] product_i,
  output logic signed [PRODUCT_BITS-1:0] product_q
);

  localparam int LOW_BITS = 4;
  localparam int HIGH_BITS = COEF_BITS - LOW_BITS;
  localparam int LOW_SUM_BITS = 16;
  localparam int HIGH_SUM_BITS = 17;

  logic signed [LOW_BITS:0]          coef_i_low;
  logic signed [LOW_BITS:0]          coef_q_low;
  logic signed [HIGH_BITS-1:0]       coef_i_high;
  logic signed [HIGH_BITS-1:0]       coef_q_high;
  logic signed [LOW_SUM_BITS-1:0]    low_i;
  logic signed [LOW_SUM_BITS-1:0]    low_q;
  logic signed [HIGH_SUM_BITS-1:0]   high_i;
  logic signed [HIGH_SUM_BITS-1:0]   high_q;

  // the coefficient is split at bit 4 so that each half of the complex product is
  // a short sum of partial products, and the two halves meet in the second stage.
  assign coef_i_low = {1'b0, coef_i[LOW_BITS-1:0]};
  assign coef_q_low = {1'b0, coef_q[LOW_BITS-1:0]};
  assign coef_i_high = coef_i[COEF_BITS-1:LOW_BITS];
  assign coef_q_high = coef_q[COEF_BITS-1:LOW_BITS];

  // stage 1: partial sums
  always_ff @(posedge clk) begin
    low_i <= weight_i * coef_i_low - weight_q * coef_q_low;
    low_q <= weight_i * coef_q_low + weight_q * coef_i_low;
    high_i <= weight_i * coef_i_high - weight_q * coef_q_high;
    high_q <= weight_i * coef_q_high + weight_q * coef_i_high;
  end

  // stage 2: final add
  always_ff @(posedge clk) begin
    product_i <= (PRODUCT_BITS'(high_i) <<< LOW_BITS) + PRODUCT_BITS'(low_i);
    product_q <= (PRODUCT_BITS'(high_q) <<< LOW_BITS) + PRODUCT_BITS'(low_q);
  end

endmodule
