// Refit record fields, configuration decode and the fixed-point formats of the Kalman engine
package dr_refit_pkg;

  localparam int LAYERS = 6;

  // Layer fields: signed phi and z of each layer
  localparam int LAYER_STRIDE = 56;
  localparam int PHI_OFFSET = 12;
  localparam int Z_OFFSET = 28;
  localparam int COORDINATE_W = 16;
  localparam int MASK_OFFSET = 336;

  // Helix, quarter and half units of the coordinates as noted
  localparam int D0_LSB = 342;          // Q16.2
  localparam int D0_W = 18;
  localparam int PHI0_LSB = 360;        // Q14.1
  localparam int PHI0_W = 15;
  localparam int CURVATURE_LSB = 375;   // Q10.1
  localparam int CURVATURE_W = 11;
  localparam int Z0_LSB = 386;          // Q16.0
  localparam int Z0_W = 16;
  localparam int COT_LSB = 402;         // Q16.0
  localparam int COT_W = 16;

  // Covariance blocks: a 3-bit block exponent, unsigned diagonal and signed off-diagonal mantissas
  localparam int PHI_EXPONENT_LSB = 418;
  localparam int PHI_C00_LSB = 421;
  localparam int PHI_C11_LSB = 430;
  localparam int PHI_C22_LSB = 439;
  localparam int PHI_C01_LSB = 448;
  localparam int PHI_C02_LSB = 457;
  localparam int PHI_C12_LSB = 466;
  localparam int PHI_MANTISSA_W = 9;
  localparam int Z_EXPONENT_LSB = 475;
  localparam int Z_C00_LSB = 478;
  localparam int Z_C11_LSB = 486;
  localparam int Z_C01_LSB = 494;
  localparam int Z_MANTISSA_W = 8;
  localparam int EXPONENT_W = 3;
  localparam int PHI_EXPONENT_OFFSET = 2;
  localparam int Z_EXPONENT_OFFSET = 6;

  // Configuration beat
  localparam int GEOMETRY_OFFSET = 0;
  localparam int ERROR_OFFSET = 192;
  localparam int W_LSB = 16;
  localparam int W_W = 12;

  // Engine formats
  localparam int U_FRACTION = 14;
  localparam int W_FRACTION = 10;
  localparam int SHORT_W = 12;          // u cut to Q1.10 and w on the covariance path
  localparam int PROJECTION_FRACTION = 10;
  localparam int PROJECTION_W = 14;
  localparam int INNOVATION_W = 13;
  localparam int NORMAL_BITS = 11;
  localparam int INNOVATION_MATRIX_W = NORMAL_BITS + 1;
  localparam int VECTOR_W = 12;
  localparam int GAIN_SHIFT = 12;
  localparam int GAIN_W = 13;
  localparam int RECIPROCAL_INDEX = 7;
  localparam int RECIPROCAL_GUARD = 6;
  localparam int RECIPROCAL_W = 13;
  localparam int RESIDUAL_W = 21;       // quarter units
  localparam int RESIDUAL_MAX = 4095;

  // Saturation widths of the refitted helix, quarter units
  localparam int XP0_W = 18;
  localparam int XP1_W = 16;
  localparam int XP2_W = 12;
  localparam int XZ0_W = 18;
  localparam int XZ1_W = 18;

  // Reciprocal of 1 + (index + 0.5) / 128, scaled by 2**(2 * INDEX + GUARD) and rounded
  function automatic logic [RECIPROCAL_W-1:0] reciprocal_entry(input int index);
    longint steps;
    longint scale;
    steps = longint'(1) << RECIPROCAL_INDEX;
    scale = longint'(1) << (2 * RECIPROCAL_INDEX + RECIPROCAL_GUARD + 2);
    return RECIPROCAL_W'((scale / (2 * steps + 2 * longint'(index) + 1) + 1) >> 1);
  endfunction

  // Radix-4 Booth digits of a signed operand of up to 18 bits, each as four one-hot selects
  // {-2a, -a, +2a, +a} in bits [4i+3:4i], or those of -b with negate
  localparam int BOOTH_MAX_DIGITS = 9;

  function automatic logic [4*BOOTH_MAX_DIGITS-1:0] booth_digits(input logic [2*BOOTH_MAX_DIGITS-1:0] b,
                                                                 input logic negate);
    logic [2*BOOTH_MAX_DIGITS:0] bits;
    logic [4*BOOTH_MAX_DIGITS-1:0] digits;
    bits = {b, 1'b0};
    for (int i = 0; i < BOOTH_MAX_DIGITS; i++) begin
      logic high;
      logic one;
      logic two;
      high = bits[2 * i + 2];
      one = bits[2 * i + 1] ^ bits[2 * i];
      two = (bits[2 * i + 1] & bits[2 * i] & !high) | (!bits[2 * i + 1] & !bits[2 * i] & high);
      if (high ^ negate) begin
        digits[4 * i +: 4] = {two, one, 2'b00};
      end else begin
        digits[4 * i +: 4] = {2'b00, two, one};
      end
    end
    return digits;
  endfunction

  // log2 of a layer's standard deviation, rounded down, from its variance in Q14.2
  function automatic logic [2:0] sigma_shift(input logic [15:0] variance);
    int length;
    int value;
    length = 0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (variance[bit_index]) begin
        length = bit_index + 1;
      end
    end
    value = (length > 0) ? ((length - 1) / 2 - 1) : 0;
    return (value > 0) ? 3'(value) : 3'd0;
  endfunction

endpackage
