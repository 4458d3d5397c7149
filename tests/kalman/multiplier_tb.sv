// Multiply-add unit of the Kalman engine against exact products, in each form the engine uses
`timescale 1ns / 1ps

module multiplier_tb;
  import dr_refit_pkg::*;

  localparam int SAMPLES = 40000;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  // operands, drawn anew for every sample
  logic signed [17:0] a;
  logic signed [15:0] b;
  logic signed [17:0] c;
  bit wrong;

  // projection: a * b + c * 1024
  logic signed [27:0] projection_product;

  dr_kalman_multiplier #(
    .A_W(14),
    .B_W(12),
    .P_W(28),
    .ADDEND(1'b1),
    .C_W(14),
    .C_SHIFT(10)
  ) u_projection (
    .clk(clk),
    .a_next(a[13:0]),
    .digits_next(24'(booth_digits(18'(b[11:0]), 1'b0))),
    .c_next(c[13:0]),
    .product(projection_product)
  );

  // solve: a * b
  logic signed [27:0] solve_product;

  dr_kalman_multiplier #(
    .A_W(14),
    .B_W(14)
  ) u_solve (
    .clk(clk),
    .a_next(a[13:0]),
    .digits_next(28'(booth_digits(18'(b[13:0]), 1'b0))),
    .c_next(1'b0),
    .product(solve_product)
  );

  // r-phi slope: (c << 16) - a * b, selects held twice
  logic signed [33:0] slope_product;

  dr_kalman_multiplier #(
    .A_W(16),
    .B_W(16),
    .P_W(34),
    .ADDEND(1'b1),
    .C_W(16),
    .C_SHIFT(16),
    .SPLIT(1'b1)
  ) u_slope (
    .clk(clk),
    .a_next(a[15:0]),
    .digits_next(32'(booth_digits(18'(b), 1'b1))),
    .c_next(c[15:0]),
    .product(slope_product)
  );

  // r-phi curvature: -(c << 10) - a * b
  logic signed [29:0] curvature_product;

  dr_kalman_multiplier #(
    .A_W(12),
    .B_W(12),
    .P_W(30),
    .ADDEND(1'b1),
    .C_W(18),
    .C_SHIFT(10),
    .C_NEGATE(1'b1)
  ) u_curvature (
    .clk(clk),
    .a_next(a[11:0]),
    .digits_next(24'(booth_digits(18'(b[11:0]), 1'b1))),
    .c_next(c),
    .product(curvature_product)
  );

  // r-z slope: (c << 16) - a * b
  logic signed [34:0] z_slope_product;

  dr_kalman_multiplier #(
    .A_W(18),
    .B_W(16),
    .P_W(35),
    .ADDEND(1'b1),
    .C_W(16),
    .C_SHIFT(16),
    .SPLIT(1'b1)
  ) u_z_slope (
    .clk(clk),
    .a_next(a),
    .digits_next(32'(booth_digits(18'(b), 1'b1))),
    .c_next(c[15:0]),
    .product(z_slope_product)
  );

  // exact results of one sample
  function automatic longint sign(input longint value, input int width);
    return (value << (64 - width)) >>> (64 - width);
  endfunction

  longint expected [5];
  longint seen [5];
  int errors = 0;

  initial begin
    wrong = $test$plusargs("wrong");
    for (int sample = 0; sample < SAMPLES; sample++) begin
      a = 18'($urandom);
      b = 16'($urandom);
      c = 18'($urandom);

      // the most negative operands, alone and together
      if (sample % 5 == 1) begin
        a = 18'h20000 >> (2 * ((sample / 5) % 4));
      end
      if (sample % 7 == 2) begin
        b = 16'h8000 >> (2 * ((sample / 7) % 3));
      end
      if (sample % 11 == 3) begin
        c = 18'h20000 >> (2 * ((sample / 11) % 4));
      end

      expected[0] = (sign(a, 14) * sign(b, 12)) + (sign(c, 14) <<< 10);
      expected[1] = sign(a, 14) * sign(b, 14);
      expected[2] = (sign(c, 16) <<< 16) - sign(a, 16) * sign(b, 16);
      expected[3] = -(sign(c, 18) <<< 10) - sign(a, 12) * sign(b, 12);
      expected[4] = (sign(c, 16) <<< 16) - sign(a, 18) * sign(b, 16);
      if (wrong && sample == SAMPLES / 2) begin
        expected[2] = expected[2] + 1;
      end

      // operands are taken at one edge and the product at the next
      @(negedge clk);
      @(negedge clk);
      seen[0] = projection_product;
      seen[1] = solve_product;
      seen[2] = slope_product;
      seen[3] = curvature_product;
      seen[4] = z_slope_product;
      for (int unit = 0; unit < 5; unit++) begin
        if (seen[unit] != expected[unit]) begin
          if (errors < 10) begin
            $display("BENCH FAIL: unit %0d, a %0d b %0d c %0d: %0d, expected %0d", unit, a, b, c, seen[unit],
                     expected[unit]);
          end
          errors++;
        end
      end
    end
    $display("FIGURE samples %0d", SAMPLES);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
