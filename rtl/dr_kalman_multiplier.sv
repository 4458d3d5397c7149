// First stage of a signed multiply: the two halves of b times a, registered. The consumer adds
// high * 2**LOW_W + low with its other terms, so a sum of products needs one carry chain.
module dr_kalman_multiplier #(
  parameter int A_W = 14,
  parameter int B_W = 14,
  parameter int LOW_W = 7
) (
  input  logic clk,
  input  logic signed [A_W-1:0] a,
  input  logic signed [B_W-1:0] b,
  output logic signed [A_W+LOW_W:0] low,
  output logic signed [A_W+B_W-LOW_W-1:0] high
);

  logic signed [LOW_W:0] b_low;
  logic signed [B_W-LOW_W-1:0] b_high;

  assign b_low = $signed({1'b0, b[LOW_W-1:0]});
  assign b_high = b[B_W-1:LOW_W];

  always_ff @(posedge clk) begin
    low <= a * b_low;
    high <= a * b_high;
  end

endmodule
