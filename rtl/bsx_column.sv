module bsx_column
  import bsx_pkg::*;
(
  input  logic                          clk,
  input  logic                          shift_clk,
  input  logic                          sample_clk,
  input  logic [2*WEIGHT_BITS-1:0]      weight,
  input  logic signed [COEF_BITS-1:0]   coef_i,
  input  logic signed [COEF_BITS-1:0]   coef_q,
  input  logic [3:0]                    exponent,
  input  logic                          first,
  input  logic [4:0]                    shift,
  output logic signed [SAMPLE_BITS-1:0] sample_i,
  output logic signed [SAMPLE_BITS-1:0] sample_q
);

  localparam int SCALED_BITS = ACC_BITS + 1;
  localparam logic [SAMPLE_BITS-1:0] SAMPLE_MAX = {1'b0, {(SAMPLE_BITS - 1){1'b1}}};
  localparam logic [SAMPLE_BITS-1:0] SAMPLE_MIN = {1'b1, {(SAMPLE_BITS - 1){1'b0}}};

  logic signed [WEIGHT_BITS-1:0]  weight_i_reg;
  logic signed [WEIGHT_BITS-1:0]  weight_q_reg;
  logic signed [COEF_BITS-1:0]    coef_i_reg;
  logic signed [COEF_BITS-1:0]    coef_q_reg;
  logic [3:0]                     exponent_pipe [3:5];
  logic                           first_pipe [3:5];
  logic signed [PRODUCT_BITS-1:0] product_i;
  logic signed [PRODUCT_BITS-1:0] product_q;
  logic signed [ALIGNED_BITS-1:0] widened_i;
  logic signed [ALIGNED_BITS-1:0] widened_q;
  logic signed [ALIGNED_BITS-1:0] aligned_i;
  logic signed [ALIGNED_BITS-1:0] aligned_q;
  logic                           first_i;
  logic                           first_q;
  logic signed [ACC_BITS-1:0]     acc_i;
  logic signed [ACC_BITS-1:0]     acc_q;
  logic [4:0]                     shift_i;
  logic [4:0]                     shift_q;
  logic signed [SCALED_BITS-1:0]  doubled_i;
  logic signed [SCALED_BITS-1:0]  doubled_q;
  logic signed [SCALED_BITS-1:0]  shifted_i;
  logic signed [SCALED_BITS-1:0]  shifted_q;

  // the shift keeps one bit below the result, which is the rounding bit, so rounding half
  // up is an increment of the 16 bits that survive saturation.
  function automatic logic [SAMPLE_BITS-1:0] saturate(input logic [SCALED_BITS-1:0] shifted);
    logic [SCALED_BITS-2:0] truncated;
    logic                   round;
    logic                   carry;
    logic                   high_zero;
    logic                   high_ones;
    logic                   in_range;
    truncated = shifted[SCALED_BITS-1:1];
    round = shifted[0];
    carry = round && (&truncated[SAMPLE_BITS-2:0]);
    high_zero = ~|truncated[SCALED_BITS-2:SAMPLE_BITS];
    high_ones = &truncated[SCALED_BITS-2:SAMPLE_BITS];
    in_range = (high_zero && !truncated[SAMPLE_BITS-1] && !carry) || (high_ones && (truncated[SAMPLE_BITS-1] || carry));
    if (in_range) begin
      return truncated[SAMPLE_BITS-1:0] + SAMPLE_BITS'(round);
    end
    return truncated[SCALED_BITS-2] ? SAMPLE_MIN : SAMPLE_MAX;
  endfunction

  // weight and beam registers
  always_ff @(posedge clk) begin
    weight_i_reg <= weight[2*WEIGHT_BITS-1:WEIGHT_BITS];
    weight_q_reg <= weight[WEIGHT_BITS-1:0];
    coef_i_reg <= coef_i;
    coef_q_reg <= coef_q;
    exponent_pipe[3] <= exponent;
    first_pipe[3] <= first;
  end

  // multiply
  bsx_complex_multiply u_multiply (
    .clk       (clk),
    .weight_i  (weight_i_reg),
    .weight_q  (weight_q_reg),
    .coef_i    (coef_i_reg),
    .coef_q    (coef_q_reg),
    .product_i (product_i),
    .product_q (product_q)
  );

  always_ff @(posedge clk) begin
    exponent_pipe[4] <= exponent_pipe[3];
    exponent_pipe[5] <= exponent_pipe[4];
    first_pipe[4] <= first_pipe[3];
    first_pipe[5] <= first_pipe[4];
  end

  // alignment, with first and shift copied for I and Q to halve their loads
  assign widened_i = ALIGNED_BITS'(product_i);
  assign widened_q = ALIGNED_BITS'(product_q);

  always_ff @(posedge clk) begin
    aligned_i <= widened_i <<< exponent_pipe[5];
    aligned_q <= widened_q <<< exponent_pipe[5];
    first_i <= first_pipe[5];
    first_q <= first_pipe[5];
  end

  // accumulate
  always_ff @(posedge clk) begin
    acc_i <= first_i ? ACC_BITS'(aligned_i) : acc_i + ACC_BITS'(aligned_i);
    acc_q <= first_q ? ACC_BITS'(aligned_q) : acc_q + ACC_BITS'(aligned_q);
  end

  // shift of the tone's last beam, held while its sum is scaled
  always_ff @(posedge shift_clk) begin
    shift_i <= shift;
    shift_q <= shift;
  end

  // scaling
  assign doubled_i = {acc_i, 1'b0};
  assign doubled_q = {acc_q, 1'b0};
  assign shifted_i = doubled_i >>> shift_i;
  assign shifted_q = doubled_q >>> shift_q;

  // the samples load once a tone, when the accumulators hold its sum
  always_ff @(posedge sample_clk) begin
    sample_i <= saturate(shifted_i);
    sample_q <= saturate(shifted_q);
  end

endmodule
