// Registered multiply-add of the Kalman engine, product = a * b + c * 2**C_SHIFT (or - c). The
// operands of the next cycle come in as a, the radix-4 Booth digits of b and c, and are registered
// here, so the cycle of the product starts at the partial products' selects. With SPLIT each select
// is held twice, one copy for each half of its row, for rows too wide for one register to drive.
module dr_kalman_multiplier
  import dr_refit_pkg::*;
#(
  parameter int A_W = 14,
  parameter int B_W = 14,
  parameter int P_W = A_W + B_W,
  parameter bit ADDEND = 1'b0,
  parameter int C_W = 1,
  parameter int C_SHIFT = 0,
  parameter bit C_NEGATE = 1'b0,
  parameter bit SPLIT = 1'b0
) (
  input  logic clk,
  input  logic signed [A_W-1:0] a_next,
  input  logic [4*((B_W+1)/2)-1:0] digits_next,
  input  logic signed [C_W-1:0] c_next,
  output logic signed [P_W-1:0] product
);

  localparam int DIGITS = (B_W + 1) / 2;
  localparam int ROW_W = A_W + 1;

  // Each row is added as unsigned with its sign bit inverted, which adds 2**(ROW_W - 1) to it, and
  // this constant takes those back. It also holds the 1 of -c = ~c + 1.
  function automatic logic [P_W-1:0] sign_constant();
    logic [P_W-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      total = total - (P_W'(1) << (ROW_W - 1 + 2 * i));
    end
    if (ADDEND && C_NEGATE) begin
      total = total + (P_W'(1) << C_SHIFT);
    end
    return total;
  endfunction

  localparam logic [P_W-1:0] SIGNS = sign_constant();

  // operand registers
  localparam int COPIES = SPLIT ? 2 : 1;
  localparam int HALF_ROW = (ROW_W + 1) / 2;

  logic signed [A_W-1:0] a;
  logic [DIGITS-1:0] plus_one [COPIES];
  logic [DIGITS-1:0] plus_two [COPIES];
  logic [DIGITS-1:0] minus_one [COPIES];
  logic [DIGITS-1:0] minus_two [COPIES];

  always_ff @(posedge clk) begin
    a <= a_next;
    for (int copy = 0; copy < COPIES; copy++) begin
      for (int i = 0; i < DIGITS; i++) begin
        {minus_two[copy][i], minus_one[copy][i], plus_two[copy][i], plus_one[copy][i]} <= digits_next[4 * i +: 4];
      end
    end
  end

  logic signed [C_W-1:0] c;

  if (ADDEND) begin : g_addend
    always_ff @(posedge clk) begin
      c <= C_NEGATE ? ~c_next : c_next;
    end
  end else begin : g_no_addend
    assign c = '0;
  end

  // partial products
  localparam logic [ROW_W-1:0] LOW_HALF = (ROW_W'(1) << HALF_ROW) - ROW_W'(1);

  logic [ROW_W-1:0] single;
  logic [ROW_W-1:0] double;
  logic [ROW_W-1:0] row [DIGITS];
  logic [P_W-1:0] sum;

  assign single = ROW_W'(a);
  assign double = {a, 1'b0};

  function automatic logic [ROW_W-1:0] selected(input logic plus_one_select, input logic plus_two_select,
                                                input logic minus_one_select, input logic minus_two_select);
    return ({ROW_W{plus_one_select}} & single) | ({ROW_W{plus_two_select}} & double)
           | ({ROW_W{minus_one_select}} & ~single) | ({ROW_W{minus_two_select}} & ~double);
  endfunction

  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      row[i] = selected(plus_one[0][i], plus_two[0][i], minus_one[0][i], minus_two[0][i]);
      if (SPLIT) begin
        row[i] = (row[i] & LOW_HALF)
                 | (selected(plus_one[COPIES-1][i], plus_two[COPIES-1][i], minus_one[COPIES-1][i],
                             minus_two[COPIES-1][i]) & ~LOW_HALF);
      end
      row[i][ROW_W-1] = !row[i][ROW_W-1];
    end
    sum = SIGNS;
    if (ADDEND) begin
      sum = sum + (P_W'(c) << C_SHIFT);
    end
    for (int i = 0; i < DIGITS; i++) begin
      sum = sum + (P_W'(row[i]) << (2 * i)) + (P_W'(minus_one[0][i] | minus_two[0][i]) << (2 * i));
    end
  end

  always_ff @(posedge clk) begin
    product <= sum;
  end

endmodule
