// Kalman refit of one track. We remove the one or two original hits that the kept mask leaves out
// from the finder's fit and return the six residuals of the new fit, with the r-phi and r-z blocks
// side by side in five 4-cycle frames of a free-running phase counter, so that each shared
// multiplier serves a different step in each phase. Every multiplier keeps its operands (a, b as
// Booth digits, and a constant term) in registers loaded a cycle ahead, which leaves no operand
// select or recoding in the cycle of a product.
module dr_kalman_engine
  import dr_refit_pkg::*;
(
  input  logic clk,
  input  logic rst_n_sync,
  input  logic cfg_valid,
  input  logic [511:0] cfg_data,
  input  logic in_valid,
  input  logic [dr_pkg::TRACK_W-1:0] in_track,
  input  logic [5:0] in_mask,
  input  logic [511:0] in_record,
  output logic out_valid,
  output logic [dr_pkg::TRACK_W-1:0] out_track,
  output logic [71:0] out_residuals
);

  localparam int TRACK_W = dr_pkg::TRACK_W;
  localparam int PC_W = PHI_MANTISSA_W + 1;
  localparam int ZC_W = Z_MANTISSA_W + 1;
  localparam int DET_W = 2 * INNOVATION_MATRIX_W;
  localparam int VECTOR_FULL_W = INNOVATION_MATRIX_W + INNOVATION_W + 1;

  function automatic logic [4:0] bit_length16(input logic [15:0] value);
    logic [4:0] length;
    length = '0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (value[bit_index]) begin
        length = 5'(bit_index + 1);
      end
    end
    return length;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Configuration, with each layer's residual scales and variance lengths decoded as it is loaded
  logic signed [15:0] layer_u [LAYERS];
  logic signed [W_W-1:0] layer_w [LAYERS];
  logic [15:0] phi_variance [LAYERS];
  logic [15:0] z_variance [LAYERS];
  logic [2:0] phi_sigma [LAYERS];
  logic [2:0] z_sigma [LAYERS];
  logic [4:0] phi_length [LAYERS];
  logic [4:0] z_length [LAYERS];

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      for (int k = 0; k < LAYERS; k++) begin
        layer_u[k] <= cfg_data[GEOMETRY_OFFSET + 32 * k +: 16];
        layer_w[k] <= cfg_data[GEOMETRY_OFFSET + 32 * k + W_LSB +: W_W];
        phi_variance[k] <= cfg_data[ERROR_OFFSET + 32 * k +: 16];
        z_variance[k] <= cfg_data[ERROR_OFFSET + 32 * k + 16 +: 16];
        phi_sigma[k] <= sigma_shift(cfg_data[ERROR_OFFSET + 32 * k +: 16]);
        z_sigma[k] <= sigma_shift(cfg_data[ERROR_OFFSET + 32 * k + 16 +: 16]);
        phi_length[k] <= bit_length16(cfg_data[ERROR_OFFSET + 32 * k +: 16]);
        z_length[k] <= bit_length16(cfg_data[ERROR_OFFSET + 32 * k + 16 +: 16]);
      end
    end
  end

  logic signed [SHORT_W-1:0] layer_u_short [LAYERS];

  always_comb begin
    for (int k = 0; k < LAYERS; k++) begin
      layer_u_short[k] = SHORT_W'(layer_u[k] >>> (U_FRACTION - W_FRACTION));
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Frame phase and start
  logic [1:0] phase;
  logic pending;
  logic pending_data;
  logic start;
  logic capture;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // one-hot phase, a copy for each part to keep the fan-out low
  logic [3:0] step_a;
  logic [3:0] step_b;
  logic [3:0] step_c;
  logic [3:0] step_d;
  logic [3:0] step_e;
  logic [3:0] step_r;
  logic [3:0] step_f;
  logic [3:0] step_g;
  logic [3:0] step_q;
  logic [3:0] step_s;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      step_a <= 4'b0001;
      step_b <= 4'b0001;
      step_c <= 4'b0001;
      step_d <= 4'b0001;
      step_e <= 4'b0001;
      step_r <= 4'b0001;
      step_f <= 4'b0001;
      step_g <= 4'b0001;
      step_q <= 4'b0001;
      step_s <= 4'b0001;
    end else begin
      step_a <= {step_a[2:0], step_a[3]};
      step_b <= {step_b[2:0], step_b[3]};
      step_c <= {step_c[2:0], step_c[3]};
      step_d <= {step_d[2:0], step_d[3]};
      step_e <= {step_e[2:0], step_e[3]};
      step_r <= {step_r[2:0], step_r[3]};
      step_f <= {step_f[2:0], step_f[3]};
      step_g <= {step_g[2:0], step_g[3]};
      step_q <= {step_q[2:0], step_q[3]};
      step_s <= {step_s[2:0], step_s[3]};
    end
  end

  // A record that arrives in the last cycle of a frame goes straight into the pipeline
  assign start = (phase == 2'd3) && (pending || in_valid);
  assign capture = in_valid && !((phase == 2'd3) && !pending);

  // copy of pending for the source selects
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      pending <= 1'b0;
      pending_data <= 1'b0;
    end else if (capture) begin
      pending <= 1'b1;
      pending_data <= 1'b1;
    end else if (start) begin
      pending <= 1'b0;
      pending_data <= 1'b0;
    end
  end

  // holding register
  localparam int HELD_W = 2 * LAYERS * COORDINATE_W;
  logic [HELD_W-1:0] held_hits;
  logic [159:0] held_fit;
  logic [5:0] held_original;
  logic [5:0] held_kept;
  logic [TRACK_W-1:0] held_track;
  logic [HELD_W-1:0] record_hits;

  always_comb begin
    for (int k = 0; k < LAYERS; k++) begin
      record_hits[2 * COORDINATE_W * k +: COORDINATE_W] = in_record[LAYER_STRIDE * k + PHI_OFFSET +: COORDINATE_W];
      record_hits[2 * COORDINATE_W * k + COORDINATE_W +: COORDINATE_W] = in_record[LAYER_STRIDE * k + Z_OFFSET +: COORDINATE_W];
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      held_hits <= record_hits;
      held_fit <= in_record[D0_LSB +: 160];
      held_original <= in_record[MASK_OFFSET +: 6];
      held_kept <= in_mask;
      held_track <= in_track;
    end
  end

  logic [HELD_W-1:0] source_hits;
  logic [159:0] source_fit;
  logic [5:0] source_original;
  logic [5:0] source_kept;
  logic [TRACK_W-1:0] source_track;

  assign source_hits = pending_data ? held_hits : record_hits;
  assign source_fit = pending_data ? held_fit : in_record[D0_LSB +: 160];
  assign source_original = pending_data ? held_original : in_record[MASK_OFFSET +: 6];
  assign source_kept = pending_data ? held_kept : in_mask;
  assign source_track = pending_data ? held_track : in_track;

  // ---------------------------------------------------------------------------------------------
  // Decode of the removed layers
  logic [5:0] removed;
  logic [2:0] removed_count;

  assign removed = source_original & ~source_kept;

  always_comb begin
    removed_count = '0;
    for (int k = 0; k < LAYERS; k++) begin
      removed_count = removed_count + 3'(removed[k]);
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Frame 0 (offsets 0 to 3): helix, covariance and the removed layers' constants. These registers
  // load at every frame boundary, and f0_valid tells whether a refit came with them.
  logic f0_valid;
  logic [HELD_W-1:0] f0_hits;
  logic [5:0] f0_original;
  logic [5:0] f0_removed;
  logic [TRACK_W-1:0] f0_track;
  logic f0_two;
  logic f0_skip;
  logic f0_over;
  logic signed [XP0_W-1:0] f0_xp0;
  logic signed [XP1_W-1:0] f0_xp1;
  logic signed [XP2_W-1:0] f0_xp2;
  logic signed [XZ0_W-1:0] f0_xz0;
  logic signed [XZ1_W-1:0] f0_xz1;
  logic signed [PC_W-1:0] f0_pc [3][3];
  logic signed [ZC_W-1:0] f0_zc [2][2];
  logic [3:0] f0_phi_exponent;
  logic [3:0] f0_z_exponent;
  logic signed [SHORT_W-1:0] f0_short_u [2];
  logic signed [W_W-1:0] f0_w [2];
  logic signed [15:0] f0_u [2];
  logic [15:0] f0_phi_variance [2];
  logic [15:0] f0_z_variance [2];
  logic [4:0] f0_phi_length [2];
  logic [4:0] f0_z_length [2];
  logic signed [15:0] f0_phi_hit [2];
  logic signed [15:0] f0_z_hit [2];

  // entering frame 0
  logic signed [PC_W-1:0] n0_pc [3][3];
  logic signed [ZC_W-1:0] n0_zc [2][2];
  logic signed [SHORT_W-1:0] n0_short_u [2];
  logic signed [W_W-1:0] n0_w [2];

  // first and second removed layer, one-hot
  logic [LAYERS-1:0] selected [2];

  assign selected[0] = removed & ~(removed - 6'd1);
  assign selected[1] = (removed & ~selected[0]) & ~((removed & ~selected[0]) - 6'd1);

  function automatic logic [15:0] pick16(input logic [LAYERS-1:0] one_hot, input logic [15:0] values [LAYERS]);
    logic [15:0] value;
    value = '0;
    for (int k = 0; k < LAYERS; k++) begin
      value = value | (values[k] & {16{one_hot[k]}});
    end
    return value;
  endfunction

  function automatic logic [4:0] pick5(input logic [LAYERS-1:0] one_hot, input logic [4:0] values [LAYERS]);
    logic [4:0] value;
    value = '0;
    for (int k = 0; k < LAYERS; k++) begin
      value = value | (values[k] & {5{one_hot[k]}});
    end
    return value;
  endfunction

  logic [15:0] layer_u_bits [LAYERS];
  logic [15:0] layer_u_short_bits [LAYERS];
  logic [15:0] layer_w_bits [LAYERS];
  logic [15:0] phi_hit_bits [LAYERS];
  logic [15:0] z_hit_bits [LAYERS];

  always_comb begin
    for (int k = 0; k < LAYERS; k++) begin
      layer_u_bits[k] = layer_u[k];
      layer_u_short_bits[k] = 16'(layer_u_short[k]);
      layer_w_bits[k] = 16'(layer_w[k]);
      phi_hit_bits[k] = source_hits[2 * COORDINATE_W * k +: COORDINATE_W];
      z_hit_bits[k] = source_hits[2 * COORDINATE_W * k + COORDINATE_W +: COORDINATE_W];
    end
  end

  // covariance in units of 2**(e - mantissa width)
  always_comb begin
    n0_pc[0][0] = {1'b0, source_fit[PHI_C00_LSB - D0_LSB +: PHI_MANTISSA_W]};
    n0_pc[1][1] = {1'b0, source_fit[PHI_C11_LSB - D0_LSB +: PHI_MANTISSA_W]};
    n0_pc[2][2] = {1'b0, source_fit[PHI_C22_LSB - D0_LSB +: PHI_MANTISSA_W]};
    n0_pc[0][1] = {source_fit[PHI_C01_LSB - D0_LSB +: PHI_MANTISSA_W], 1'b0};
    n0_pc[1][0] = {source_fit[PHI_C01_LSB - D0_LSB +: PHI_MANTISSA_W], 1'b0};
    n0_pc[0][2] = {source_fit[PHI_C02_LSB - D0_LSB +: PHI_MANTISSA_W], 1'b0};
    n0_pc[2][0] = {source_fit[PHI_C02_LSB - D0_LSB +: PHI_MANTISSA_W], 1'b0};
    n0_pc[1][2] = {source_fit[PHI_C12_LSB - D0_LSB +: PHI_MANTISSA_W], 1'b0};
    n0_pc[2][1] = {source_fit[PHI_C12_LSB - D0_LSB +: PHI_MANTISSA_W], 1'b0};
    n0_zc[0][0] = {1'b0, source_fit[Z_C00_LSB - D0_LSB +: Z_MANTISSA_W]};
    n0_zc[1][1] = {1'b0, source_fit[Z_C11_LSB - D0_LSB +: Z_MANTISSA_W]};
    n0_zc[0][1] = {source_fit[Z_C01_LSB - D0_LSB +: Z_MANTISSA_W], 1'b0};
    n0_zc[1][0] = {source_fit[Z_C01_LSB - D0_LSB +: Z_MANTISSA_W], 1'b0};
    for (int j = 0; j < 2; j++) begin
      n0_short_u[j] = SHORT_W'(pick16(selected[j], layer_u_short_bits));
      n0_w[j] = W_W'(pick16(selected[j], layer_w_bits));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      f0_valid <= 1'b0;
    end else if (step_a[3]) begin
      f0_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (step_f[3]) begin
      f0_hits <= source_hits;
      f0_original <= source_original;
      f0_removed <= removed;
      f0_track <= source_track;
      f0_two <= (removed_count == 3'd2);
      f0_skip <= (removed_count == 3'd0) || (removed_count > 3'd2);
      f0_over <= (removed_count > 3'd2);

      // helix in quarter units
      f0_xp0 <= $signed(source_fit[D0_LSB - D0_LSB +: D0_W]);
      f0_xp1 <= {source_fit[PHI0_LSB - D0_LSB +: PHI0_W], 1'b0};
      f0_xp2 <= {source_fit[CURVATURE_LSB - D0_LSB +: CURVATURE_W], 1'b0};
      f0_xz0 <= {source_fit[Z0_LSB - D0_LSB +: Z0_W], 2'b00};
      f0_xz1 <= {source_fit[COT_LSB - D0_LSB +: COT_W], 2'b00};

      f0_pc <= n0_pc;
      f0_zc <= n0_zc;
      f0_phi_exponent <= 4'(source_fit[PHI_EXPONENT_LSB - D0_LSB +: EXPONENT_W]) + 4'(PHI_EXPONENT_OFFSET);
      f0_z_exponent <= 4'(source_fit[Z_EXPONENT_LSB - D0_LSB +: EXPONENT_W]) + 4'(Z_EXPONENT_OFFSET);

      // constants and hits of the removed layers
      f0_short_u <= n0_short_u;
      f0_w <= n0_w;
      for (int j = 0; j < 2; j++) begin
        f0_u[j] <= pick16(selected[j], layer_u_bits);
        f0_phi_variance[j] <= pick16(selected[j], phi_variance);
        f0_z_variance[j] <= pick16(selected[j], z_variance);
        f0_phi_length[j] <= pick5(selected[j], phi_length);
        f0_z_length[j] <= pick5(selected[j], z_length);
        f0_phi_hit[j] <= pick16(selected[j], phi_hit_bits);
        f0_z_hit[j] <= pick16(selected[j], z_hit_bits);
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Scale of the innovation matrix (offsets 0 and 1): variances in units of 2**(e - 10), shifted
  // right by normal = max(0, length + 8 - e - 11) to stay below 2**11, where length is the larger
  // bit length of the two variances. The shift of V * 64 is normal + e - 2 = max(e - 2, length - 5),
  // which we register at offset 0 and apply at offset 1.
  logic [4:0] phi_normal;
  logic [4:0] z_normal;
  logic [4:0] phi_amount;
  logic [4:0] z_amount;
  logic [NORMAL_BITS-1:0] phi_scaled [2];
  logic [NORMAL_BITS-1:0] z_scaled [2];

  function automatic logic [4:0] normal_shift(input logic [4:0] length, input logic [3:0] exponent);
    int amount;
    amount = int'(length) + 8 - int'(exponent) - NORMAL_BITS;
    return (amount > 0) ? 5'(amount) : 5'd0;
  endfunction

  function automatic logic [4:0] scale_amount(input logic [4:0] length, input logic [3:0] exponent);
    int from_length;
    int from_exponent;
    from_length = int'(length) + 8 - NORMAL_BITS - 2;
    from_exponent = int'(exponent) - 2;
    return (from_length > from_exponent) ? 5'(from_length) : 5'(from_exponent);
  endfunction

  // V * 64 >> amount
  function automatic logic [NORMAL_BITS-1:0] scaled_variance(input logic [15:0] variance, input logic [4:0] amount);
    logic [21:0] widened;
    widened = {variance, 6'b0};
    return NORMAL_BITS'(widened >> amount);
  endfunction

  logic [4:0] phi_largest;
  logic [4:0] z_largest;

  assign phi_largest = (f0_two && (f0_phi_length[1] > f0_phi_length[0])) ? f0_phi_length[1] : f0_phi_length[0];
  assign z_largest = (f0_two && (f0_z_length[1] > f0_z_length[0])) ? f0_z_length[1] : f0_z_length[0];

  always_ff @(posedge clk) begin
    if (step_a[0]) begin
      phi_normal <= normal_shift(phi_largest, f0_phi_exponent);
      z_normal <= normal_shift(z_largest, f0_z_exponent);
      phi_amount <= scale_amount(phi_largest, f0_phi_exponent);
      z_amount <= scale_amount(z_largest, f0_z_exponent);
    end
    if (step_a[1]) begin
      for (int j = 0; j < 2; j++) begin
        phi_scaled[j] <= scaled_variance(f0_phi_variance[j], phi_amount);
        z_scaled[j] <= scaled_variance(f0_z_variance[j], z_amount);
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Covariance projections: P = C h of the first removed layer (offset 0) and the second (1), then
  // h C h for the pairs (2 and 3), each unit giving a * b + c * 1024
  //
  // unit  a: phase 0, 1 / 2 / 3     b: phase 0 / 1 / 2 / 3     c: phase 0, 1 / 2 / 3
  // 0     C01  / P_a1 / P_b1        u_a / u_b / u_a / u_b      C00  / P_a0 / P_b0
  // 1     C02  / P_a2 / P_b2        w_a / w_b / w_a / w_b      -
  // 2     C11  / P_a1 / -           u_a / u_b / u_b / -        C10  / P_a0 / -
  // 3     C12  / P_a2 / -           w_a / w_b / w_b / -        -
  // 4     C21  / -    / -           u_a / u_b / -   / -        C20  / -    / -
  // 5     C22  / -    / -           w_a / w_b / -   / -        -
  // 6     zC01 / zP_a1 / zP_b1      u_a / u_b / u_a / u_b      zC00 / zP_a0 / zP_b0
  // 7     zC11 / zP_a1 / -          u_a / u_b / u_b / -        zC10 / zP_a0 / -
  // A unit marked - serves no step in that phase and takes whatever operands are simplest. The b of
  // phase 0 is picked from the digits of the layer constants as the record enters.
  localparam int G_A_W = PROJECTION_W;
  localparam int G_B_W = SHORT_W;
  localparam int G_DIGITS_W = 4 * ((G_B_W + 1) / 2);
  localparam int G_SUM_W = G_A_W + G_B_W + 2;

  logic signed [G_A_W-1:0] g_a_next [8];
  logic [G_DIGITS_W-1:0] g_digits_next [8];
  logic signed [PROJECTION_W-1:0] g_c_next [8];
  logic signed [G_SUM_W-1:0] g_product [8];

  logic signed [PROJECTION_W-1:0] phi_gain [2][3];
  logic signed [PROJECTION_W-1:0] z_gain [2][2];
  logic signed [PROJECTION_W-1:0] phi_gain_next [3];
  logic signed [PROJECTION_W-1:0] z_gain_next [2];

  function automatic logic [G_DIGITS_W-1:0] pick_digits(input logic [LAYERS-1:0] one_hot,
                                                        input logic [G_DIGITS_W-1:0] values [LAYERS]);
    logic [G_DIGITS_W-1:0] value;
    value = '0;
    for (int k = 0; k < LAYERS; k++) begin
      value = value | (values[k] & {G_DIGITS_W{one_hot[k]}});
    end
    return value;
  endfunction

  // Booth digits of u (Q1.10) and w
  logic [G_DIGITS_W-1:0] layer_short_u_digits [LAYERS];
  logic [G_DIGITS_W-1:0] layer_w_digits [LAYERS];
  logic [G_DIGITS_W-1:0] entering_u_digits;
  logic [G_DIGITS_W-1:0] entering_w_digits;
  logic [G_DIGITS_W-1:0] f0_short_u_digits [2];
  logic [G_DIGITS_W-1:0] f0_w_digits [2];

  always_comb begin
    for (int k = 0; k < LAYERS; k++) begin
      layer_short_u_digits[k] = G_DIGITS_W'(booth_digits(18'(layer_u_short[k]), 1'b0));
      layer_w_digits[k] = G_DIGITS_W'(booth_digits(18'(layer_w[k]), 1'b0));
    end
    entering_u_digits = pick_digits(selected[0], layer_short_u_digits);
    entering_w_digits = pick_digits(selected[0], layer_w_digits);
    for (int j = 0; j < 2; j++) begin
      f0_short_u_digits[j] = G_DIGITS_W'(booth_digits(18'(f0_short_u[j]), 1'b0));
      f0_w_digits[j] = G_DIGITS_W'(booth_digits(18'(f0_w[j]), 1'b0));
    end
  end

  // covariance terms in frame 0 and entering
  logic signed [G_A_W-1:0] g_covariance [8];
  logic signed [G_A_W-1:0] g_covariance_next [8];
  logic signed [PROJECTION_W-1:0] g_constant [8];
  logic signed [PROJECTION_W-1:0] g_constant_next [8];
  // gains of phases 2 and 3
  logic signed [G_A_W-1:0] g_gain_next [8];
  logic signed [PROJECTION_W-1:0] g_constant_gain_next [8];
  // b of phase 2 from the first layer (a, b, a, b) or the second (a, b, b, b)
  localparam logic [7:0] G_ALTERNATE = 8'b0111_0011;
  localparam logic [7:0] G_W = 8'b0010_1010;
  localparam logic [7:0] G_ADDEND = 8'b1101_0101;

  always_comb begin
    g_covariance[0] = G_A_W'(f0_pc[0][1]);
    g_covariance[1] = G_A_W'(f0_pc[0][2]);
    g_covariance[2] = G_A_W'(f0_pc[1][1]);
    g_covariance[3] = G_A_W'(f0_pc[1][2]);
    g_covariance[4] = G_A_W'(f0_pc[2][1]);
    g_covariance[5] = G_A_W'(f0_pc[2][2]);
    g_covariance[6] = G_A_W'(f0_zc[0][1]);
    g_covariance[7] = G_A_W'(f0_zc[1][1]);
    g_covariance_next[0] = G_A_W'(n0_pc[0][1]);
    g_covariance_next[1] = G_A_W'(n0_pc[0][2]);
    g_covariance_next[2] = G_A_W'(n0_pc[1][1]);
    g_covariance_next[3] = G_A_W'(n0_pc[1][2]);
    g_covariance_next[4] = G_A_W'(n0_pc[2][1]);
    g_covariance_next[5] = G_A_W'(n0_pc[2][2]);
    g_covariance_next[6] = G_A_W'(n0_zc[0][1]);
    g_covariance_next[7] = G_A_W'(n0_zc[1][1]);
    g_gain_next[0] = phi_gain_next[1];
    g_gain_next[1] = phi_gain_next[2];
    g_gain_next[2] = phi_gain_next[1];
    g_gain_next[3] = phi_gain_next[2];
    g_gain_next[4] = phi_gain_next[1];
    g_gain_next[5] = phi_gain_next[2];
    g_gain_next[6] = z_gain_next[1];
    g_gain_next[7] = z_gain_next[1];
    for (int unit = 0; unit < 8; unit++) begin
      g_constant[unit] = '0;
      g_constant_next[unit] = '0;
      g_constant_gain_next[unit] = '0;
    end
    g_constant[0] = PROJECTION_W'(f0_pc[0][0]);
    g_constant[2] = PROJECTION_W'(f0_pc[1][0]);
    g_constant[4] = PROJECTION_W'(f0_pc[2][0]);
    g_constant[6] = PROJECTION_W'(f0_zc[0][0]);
    g_constant[7] = PROJECTION_W'(f0_zc[1][0]);
    g_constant_next[0] = PROJECTION_W'(n0_pc[0][0]);
    g_constant_next[2] = PROJECTION_W'(n0_pc[1][0]);
    g_constant_next[4] = PROJECTION_W'(n0_pc[2][0]);
    g_constant_next[6] = PROJECTION_W'(n0_zc[0][0]);
    g_constant_next[7] = PROJECTION_W'(n0_zc[1][0]);
    g_constant_gain_next[0] = phi_gain_next[0];
    g_constant_gain_next[2] = phi_gain_next[0];
    g_constant_gain_next[4] = PROJECTION_W'(f0_pc[2][0]);
    g_constant_gain_next[6] = z_gain_next[0];
    g_constant_gain_next[7] = z_gain_next[0];

    // operands of the next phase
    for (int unit = 0; unit < 8; unit++) begin
      if (step_g[3]) begin
        g_a_next[unit] = g_covariance_next[unit];
        g_c_next[unit] = g_constant_next[unit];
        g_digits_next[unit] = G_W[unit] ? entering_w_digits : entering_u_digits;
      end else if (step_g[0]) begin
        g_a_next[unit] = g_covariance[unit];
        g_c_next[unit] = g_constant[unit];
        g_digits_next[unit] = G_W[unit] ? f0_w_digits[1] : f0_short_u_digits[1];
      end else begin
        g_a_next[unit] = (unit == 4 || unit == 5) ? g_covariance[unit] : g_gain_next[unit];
        g_c_next[unit] = g_constant_gain_next[unit];
        if (step_g[1] && G_ALTERNATE[unit]) begin
          g_digits_next[unit] = G_W[unit] ? f0_w_digits[0] : f0_short_u_digits[0];
        end else begin
          g_digits_next[unit] = G_W[unit] ? f0_w_digits[1] : f0_short_u_digits[1];
        end
      end
    end
  end

  for (genvar unit = 0; unit < 8; unit++) begin : g_projection
    dr_kalman_multiplier #(
      .A_W(G_A_W),
      .B_W(G_B_W),
      .P_W(G_SUM_W),
      .ADDEND(G_ADDEND[unit]),
      .C_W(PROJECTION_W),
      .C_SHIFT(W_FRACTION)
    ) u_multiplier (
      .clk(clk),
      .a_next(g_a_next[unit]),
      .digits_next(g_digits_next[unit]),
      .c_next(g_c_next[unit]),
      .product(g_product[unit])
    );
  end

  function automatic logic signed [PROJECTION_W-1:0] saturate_projection(input logic signed [G_SUM_W-1:0] value);
    logic signed [G_SUM_W-1:0] top;
    top = G_SUM_W'((1 << (PROJECTION_W - 1)) - 1);
    if (value > top) begin
      return PROJECTION_W'(top);
    end else if (value < -top - 1) begin
      return PROJECTION_W'(-top - 1);
    end
    return PROJECTION_W'(value);
  endfunction

  // P = (C[i][0] * 1024 + products) >> (mantissa width), saturated
  logic signed [G_SUM_W-1:0] phi_gain_sum [3];
  logic signed [G_SUM_W-1:0] z_gain_sum [2];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      phi_gain_sum[i] = (g_product[2 * i] + g_product[2 * i + 1]) >>> PHI_MANTISSA_W;
      phi_gain_next[i] = saturate_projection(phi_gain_sum[i]);
    end
    for (int i = 0; i < 2; i++) begin
      z_gain_sum[i] = g_product[6 + i] >>> Z_MANTISSA_W;
      z_gain_next[i] = saturate_projection(z_gain_sum[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (step_a[1] || step_a[2]) begin
      for (int i = 0; i < 3; i++) begin
        phi_gain[step_a[2]][i] <= phi_gain_next[i];
      end
      for (int i = 0; i < 2; i++) begin
        z_gain[step_a[2]][i] <= z_gain_next[i];
      end
    end
  end

  // h C h = (P0 * 1024 + products) >> (10 + normal)
  logic signed [G_SUM_W-1:0] phi_pair_a;
  logic signed [G_SUM_W-1:0] phi_pair_ab;

  assign phi_pair_a = g_product[0] + g_product[1];
  assign phi_pair_ab = g_product[2] + g_product[3];

  localparam int T_W = G_SUM_W - W_FRACTION;

  logic signed [T_W-1:0] phi_t_aa;
  logic signed [T_W-1:0] phi_t_ab;
  logic signed [T_W-1:0] phi_t_bb;
  logic signed [T_W-1:0] z_t_aa;
  logic signed [T_W-1:0] z_t_ab;
  logic signed [T_W-1:0] z_t_bb;

  always_ff @(posedge clk) begin
    if (step_a[3]) begin
      phi_t_aa <= T_W'(phi_pair_a >>> W_FRACTION);
      phi_t_ab <= T_W'(phi_pair_ab >>> W_FRACTION);
      z_t_aa <= T_W'(g_product[6] >>> W_FRACTION);
      z_t_ab <= T_W'(g_product[7] >>> W_FRACTION);
    end
    if (step_a[0]) begin
      phi_t_bb <= T_W'(phi_pair_a >>> W_FRACTION);
      z_t_bb <= T_W'(g_product[6] >>> W_FRACTION);
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Residual multiply-adds: the biased residuals of the removed hits (products at offset 2), then
  // the new residuals (r-phi layers 0 and 1 at offset 15, 2 and 3 at 16, 4 and 5 at 17, r-z layers
  // 0 to 2 at 16 and 3 to 5 at 17). A slope unit gives (hit << 16) - x1 u and a curvature unit
  // -(x0 << 10) - x2 w, so an r-phi residual is the sum of the two and an r-z one the slope unit's
  // less x0 << 14.
  localparam int RU_A_W = XP1_W;
  localparam int RU_B_W = 16;
  localparam int RU_P_W = 34;
  localparam int RW_A_W = XP2_W;
  localparam int RW_B_W = W_W;
  localparam int RW_P_W = 30;
  localparam int RZ_A_W = XZ1_W;
  localparam int RZ_B_W = 16;
  localparam int RZ_P_W = 35;
  localparam int RU_DIGITS_W = 4 * ((RU_B_W + 1) / 2);
  localparam int RW_DIGITS_W = 4 * ((RW_B_W + 1) / 2);

  logic signed [RU_A_W-1:0] ru_a_next [2];
  logic [RU_DIGITS_W-1:0] ru_digits_next [2];
  logic signed [15:0] ru_c_next [2];
  logic signed [RW_A_W-1:0] rw_a_next [2];
  logic [RW_DIGITS_W-1:0] rw_digits_next [2];
  logic signed [XP0_W-1:0] rw_c_next [2];
  logic signed [RZ_A_W-1:0] rz_a_next [3];
  logic [RU_DIGITS_W-1:0] rz_digits_next [3];
  logic signed [15:0] rz_c_next [3];
  logic signed [RU_P_W-1:0] ru_product [2];
  logic signed [RW_P_W-1:0] rw_product [2];
  logic signed [RZ_P_W-1:0] rz_product [3];
  // x0 of the next r-z sum
  logic signed [XZ0_W-1:0] z_offset;

  logic signed [XP0_W-1:0] new_xp0;
  logic signed [XP1_W-1:0] new_xp1;
  logic signed [XP2_W-1:0] new_xp2;
  logic signed [XZ0_W-1:0] new_xz0;
  logic signed [XZ1_W-1:0] new_xz1;
  // as written (r-phi at offset 14, r-z at 15)
  logic signed [XP0_W-1:0] new_xp0_next;
  logic signed [XP1_W-1:0] new_xp1_next;
  logic signed [XP2_W-1:0] new_xp2_next;
  logic signed [XZ1_W-1:0] new_xz1_next;

  logic [HELD_W-1:0] f3_hits;
  logic [HELD_W-1:0] f4_hits;

  function automatic logic signed [15:0] phi_hit_of(input logic [HELD_W-1:0] hits, input int layer);
    return hits[2 * COORDINATE_W * layer +: COORDINATE_W];
  endfunction

  function automatic logic signed [15:0] z_hit_of(input logic [HELD_W-1:0] hits, input int layer);
    return hits[2 * COORDINATE_W * layer + COORDINATE_W +: COORDINATE_W];
  endfunction

  // Booth digits of -u and -w
  logic [RU_DIGITS_W-1:0] layer_u_negative [LAYERS];
  logic [RW_DIGITS_W-1:0] layer_w_negative [LAYERS];
  logic [RU_DIGITS_W-1:0] f0_u_negative [2];
  logic [RW_DIGITS_W-1:0] f0_w_negative [2];

  always_comb begin
    for (int k = 0; k < LAYERS; k++) begin
      layer_u_negative[k] = RU_DIGITS_W'(booth_digits(18'(layer_u[k]), 1'b1));
      layer_w_negative[k] = RW_DIGITS_W'(booth_digits(18'(layer_w[k]), 1'b1));
    end
    for (int j = 0; j < 2; j++) begin
      f0_u_negative[j] = RU_DIGITS_W'(booth_digits(18'(f0_u[j]), 1'b1));
      f0_w_negative[j] = RW_DIGITS_W'(booth_digits(18'(f0_w[j]), 1'b1));
    end
  end

  // operands of the next phase
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      if (step_s[1]) begin
        // biased residuals of the removed hits
        ru_a_next[j] = f0_xp1;
        ru_digits_next[j] = f0_u_negative[j];
        ru_c_next[j] = f0_phi_hit[j];
        rw_a_next[j] = f0_xp2;
        rw_digits_next[j] = f0_w_negative[j];
        rw_c_next[j] = f0_xp0;
      end else if (step_s[2]) begin
        // new residuals: layers j, 2 + j, 4 + j in phases 3, 0, 1
        ru_a_next[j] = new_xp1_next;
        ru_digits_next[j] = layer_u_negative[j];
        ru_c_next[j] = phi_hit_of(f3_hits, j);
        rw_a_next[j] = new_xp2_next;
        rw_digits_next[j] = layer_w_negative[j];
        rw_c_next[j] = new_xp0_next;
      end else begin
        ru_a_next[j] = new_xp1;
        ru_digits_next[j] = step_s[3] ? layer_u_negative[2 + j] : layer_u_negative[4 + j];
        ru_c_next[j] = step_s[3] ? phi_hit_of(f3_hits, 2 + j) : phi_hit_of(f4_hits, 4 + j);
        rw_a_next[j] = new_xp2;
        rw_digits_next[j] = step_s[3] ? layer_w_negative[2 + j] : layer_w_negative[4 + j];
        rw_c_next[j] = new_xp0;
      end
    end
    for (int j = 0; j < 3; j++) begin
      if (step_s[1]) begin
        rz_a_next[j] = f0_xz1;
        rz_digits_next[j] = (j < 2) ? f0_u_negative[j % 2] : '0;
        rz_c_next[j] = (j < 2) ? f0_z_hit[j % 2] : '0;
      end else begin
        // new residuals: layers j, 3 + j in phases 0, 1 (phase 3 serves no step)
        rz_a_next[j] = step_s[3] ? new_xz1_next : new_xz1;
        rz_digits_next[j] = step_s[0] ? layer_u_negative[3 + j] : layer_u_negative[j];
        rz_c_next[j] = step_s[0] ? z_hit_of(f4_hits, 3 + j) : z_hit_of(f3_hits, j);
      end
    end
  end

  always_ff @(posedge clk) begin
    z_offset <= step_s[2] ? f0_xz0 : new_xz0;
  end

  for (genvar unit = 0; unit < 2; unit++) begin : g_phi_residual
    dr_kalman_multiplier #(
      .A_W(RU_A_W),
      .B_W(RU_B_W),
      .P_W(RU_P_W),
      .ADDEND(1'b1),
      .C_W(16),
      .C_SHIFT(U_FRACTION + 2),
      .SPLIT(1'b1)
    ) u_slope (
      .clk(clk),
      .a_next(ru_a_next[unit]),
      .digits_next(ru_digits_next[unit]),
      .c_next(ru_c_next[unit]),
      .product(ru_product[unit])
    );

    dr_kalman_multiplier #(
      .A_W(RW_A_W),
      .B_W(RW_B_W),
      .P_W(RW_P_W),
      .ADDEND(1'b1),
      .C_W(XP0_W),
      .C_SHIFT(W_FRACTION),
      .C_NEGATE(1'b1)
    ) u_curvature (
      .clk(clk),
      .a_next(rw_a_next[unit]),
      .digits_next(rw_digits_next[unit]),
      .c_next(rw_c_next[unit]),
      .product(rw_product[unit])
    );
  end

  for (genvar unit = 0; unit < 3; unit++) begin : g_z_residual
    dr_kalman_multiplier #(
      .A_W(RZ_A_W),
      .B_W(RZ_B_W),
      .P_W(RZ_P_W),
      .ADDEND(1'b1),
      .C_W(16),
      .C_SHIFT(U_FRACTION + 2),
      .SPLIT(1'b1)
    ) u_slope (
      .clk(clk),
      .a_next(rz_a_next[unit]),
      .digits_next(rz_digits_next[unit]),
      .c_next(rz_c_next[unit]),
      .product(rz_product[unit])
    );
  end

  // residual = ((hit << 16) - x0 * 2**14 - x1 u - (x2 w << 4)) >> 14, in quarter units
  localparam int RESIDUAL_SUM_W = 38;

  logic signed [RESIDUAL_SUM_W-1:0] phi_residual_sum [2];
  logic signed [RESIDUAL_SUM_W-1:0] z_residual_sum [3];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      phi_residual_sum[j] = RESIDUAL_SUM_W'(ru_product[j]) + (RESIDUAL_SUM_W'(rw_product[j]) <<< (U_FRACTION - W_FRACTION));
    end
    for (int j = 0; j < 3; j++) begin
      z_residual_sum[j] = RESIDUAL_SUM_W'(rz_product[j]) - (RESIDUAL_SUM_W'(z_offset) <<< U_FRACTION);
    end
  end

  function automatic logic signed [INNOVATION_W-1:0] saturate_innovation(input logic signed [RESIDUAL_SUM_W-1:0] value);
    logic signed [RESIDUAL_SUM_W-1:0] top;
    top = RESIDUAL_SUM_W'((1 << (INNOVATION_W - 1)) - 1);
    if (value > top) begin
      return INNOVATION_W'(top);
    end else if (value < -top - 1) begin
      return INNOVATION_W'(-top - 1);
    end
    return INNOVATION_W'(value);
  endfunction

  // biased residuals of the removed hits, valid at offsets 4 to 7, saturated where they are read
  localparam int RAW_W = RESIDUAL_SUM_W - U_FRACTION;

  logic signed [RAW_W-1:0] phi_innovation_raw [2];
  logic signed [RAW_W-1:0] z_innovation_raw [2];
  logic signed [INNOVATION_W-1:0] phi_innovation [2];
  logic signed [INNOVATION_W-1:0] z_innovation [2];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      phi_innovation[j] = saturate_innovation(RESIDUAL_SUM_W'(phi_innovation_raw[j]));
      z_innovation[j] = saturate_innovation(RESIDUAL_SUM_W'(z_innovation_raw[j]));
    end
  end

  // new residuals, quarter units
  logic signed [RESIDUAL_W-1:0] phi_residual [LAYERS];
  logic signed [RESIDUAL_W-1:0] z_residual [LAYERS];

  always_ff @(posedge clk) begin
    if (step_r[3]) begin
      for (int j = 0; j < 2; j++) begin
        phi_innovation_raw[j] <= RAW_W'(phi_residual_sum[j] >>> U_FRACTION);
        z_innovation_raw[j] <= RAW_W'(z_residual_sum[j] >>> U_FRACTION);
      end
    end
    for (int j = 0; j < 2; j++) begin
      if (step_r[0]) begin
        phi_residual[j] <= RESIDUAL_W'(phi_residual_sum[j] >>> U_FRACTION);
      end
      if (step_r[1]) begin
        phi_residual[2 + j] <= RESIDUAL_W'(phi_residual_sum[j] >>> U_FRACTION);
      end
      if (step_r[2]) begin
        phi_residual[4 + j] <= RESIDUAL_W'(phi_residual_sum[j] >>> U_FRACTION);
      end
    end
    for (int j = 0; j < 3; j++) begin
      if (step_r[1]) begin
        z_residual[j] <= RESIDUAL_W'(z_residual_sum[j] >>> U_FRACTION);
      end
      if (step_r[2]) begin
        z_residual[3 + j] <= RESIDUAL_W'(z_residual_sum[j] >>> U_FRACTION);
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Frame 1 (offsets 4 to 7)
  logic f1_valid;
  logic [HELD_W-1:0] f1_hits;
  logic [5:0] f1_original;
  logic [5:0] f1_removed;
  logic [TRACK_W-1:0] f1_track;
  logic f1_two;
  logic f1_skip;
  logic f1_over;
  logic signed [XP0_W-1:0] f1_xp0;
  logic signed [XP1_W-1:0] f1_xp1;
  logic signed [XP2_W-1:0] f1_xp2;
  logic signed [XZ0_W-1:0] f1_xz0;
  logic signed [XZ1_W-1:0] f1_xz1;
  logic [4:0] f1_phi_normal;
  logic [4:0] f1_z_normal;
  logic [NORMAL_BITS-1:0] f1_phi_scaled [2];
  logic [NORMAL_BITS-1:0] f1_z_scaled [2];
  logic signed [PROJECTION_W-1:0] f1_phi_gain [2][3];
  logic signed [PROJECTION_W-1:0] f1_z_gain [2][2];

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      f1_valid <= 1'b0;
    end else if (step_b[3]) begin
      f1_valid <= f0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step_b[3]) begin
      f1_hits <= f0_hits;
      f1_original <= f0_original;
      f1_removed <= f0_removed;
      f1_track <= f0_track;
      f1_two <= f0_two;
      f1_skip <= f0_skip;
      f1_over <= f0_over;
      f1_xp0 <= f0_xp0;
      f1_xp1 <= f0_xp1;
      f1_xp2 <= f0_xp2;
      f1_xz0 <= f0_xz0;
      f1_xz1 <= f0_xz1;
      f1_phi_normal <= phi_normal;
      f1_z_normal <= z_normal;
      f1_phi_scaled <= phi_scaled;
      f1_z_scaled <= z_scaled;
      f1_phi_gain <= phi_gain;
      f1_z_gain <= z_gain;
    end
  end

  // R = V - h C h (R_aa and R_ab at offset 4, R_bb at offset 5)
  localparam int M_W = INNOVATION_MATRIX_W;

  function automatic logic signed [M_W-1:0] saturate_matrix(input logic signed [T_W:0] value);
    logic signed [T_W:0] top;
    top = (T_W+1)'((1 << (M_W - 1)) - 1);
    if (value > top) begin
      return M_W'(top);
    end else if (value < -top - 1) begin
      return M_W'(-top - 1);
    end
    return M_W'(value);
  endfunction

  logic signed [M_W-1:0] phi_r_aa;
  logic signed [M_W-1:0] phi_r_bb;
  logic signed [M_W-1:0] phi_r_ab;
  logic signed [M_W-1:0] z_r_aa;
  logic signed [M_W-1:0] z_r_bb;
  logic signed [M_W-1:0] z_r_ab;
  logic signed [M_W-1:0] phi_r_bb_next;
  logic signed [M_W-1:0] z_r_bb_next;

  assign phi_r_bb_next = saturate_matrix($signed({1'b0, f1_phi_scaled[1]}) - (phi_t_bb >>> f1_phi_normal));
  assign z_r_bb_next = saturate_matrix($signed({1'b0, f1_z_scaled[1]}) - (z_t_bb >>> f1_z_normal));

  always_ff @(posedge clk) begin
    if (step_b[0]) begin
      phi_r_aa <= saturate_matrix($signed({1'b0, f1_phi_scaled[0]}) - (phi_t_aa >>> f1_phi_normal));
      phi_r_ab <= saturate_matrix(-(phi_t_ab >>> f1_phi_normal));
      z_r_aa <= saturate_matrix($signed({1'b0, f1_z_scaled[0]}) - (z_t_aa >>> f1_z_normal));
      z_r_ab <= saturate_matrix(-(z_t_ab >>> f1_z_normal));
    end
    if (step_b[1]) begin
      phi_r_bb <= phi_r_bb_next;
      z_r_bb <= z_r_bb_next;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Solve on eight shared multipliers: determinants (offset 6), adj(R) r (7), s (10) and P s (12
  // for r-phi, 13 for r-z). a by b:
  //
  // unit  phase 0 (P s, r-phi)   phase 1 (P s, r-z)   phase 2 (det; s)       phase 3 (adj(R) r)
  // 0     P_a0 s_a               zP_a0 zs_a           R_bb R_aa              R_bb r_a
  // 1     P_b0 s_b               zP_b0 zs_b           R_ab R_ab              R_ab r_b
  // 2     P_a1 s_a               zP_a1 zs_a           zR_bb zR_aa            R_aa r_b
  // 3     P_b1 s_b               zP_b1 zs_b           zR_ab zR_ab            R_ab r_a
  // 4     P_a2 s_a               -                    v_a y                  zR_bb zr_a
  // 5     P_b2 s_b               -                    v_b y                  zR_ab zr_b
  // 6     -                      -                    zv_a zy                zR_aa zr_b
  // 7     -                      -                    zv_b zy                zR_ab zr_a
  // b, which the units take as Booth digits, comes from registers in every phase.
  localparam int Q_A_W = 14;
  localparam int Q_B_W = 14;
  localparam int Q_PRODUCT_W = Q_A_W + Q_B_W;
  localparam int Q_DIGITS_W = 4 * ((Q_B_W + 1) / 2);

  logic signed [Q_A_W-1:0] q_a_next [8];
  logic signed [Q_B_W-1:0] q_b_next [8];
  logic signed [Q_PRODUCT_W-1:0] q_product [8];

  logic signed [VECTOR_W-1:0] phi_vector_next [2];
  logic signed [VECTOR_W-1:0] z_vector_next [2];
  logic [RECIPROCAL_W-1:0] phi_inverse_next;
  logic [RECIPROCAL_W-1:0] z_inverse_next;
  logic signed [GAIN_W-1:0] z_solved [2];
  logic signed [PROJECTION_W-1:0] f2_phi_gain [2][3];
  logic signed [PROJECTION_W-1:0] f3_z_gain [2][2];
  logic signed [GAIN_W-1:0] phi_solved_next [2];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      phi_solved_next[j] = GAIN_W'(q_product[4 + j] >>> GAIN_SHIFT);
    end
  end

  // operands of the next phase
  always_comb begin
    for (int unit = 0; unit < 8; unit++) begin
      q_a_next[unit] = '0;
      q_b_next[unit] = '0;
    end
    if (step_q[3]) begin
      // P s, r-phi
      for (int i = 0; i < 3; i++) begin
        q_a_next[2 * i] = Q_A_W'(f2_phi_gain[0][i]);
        q_b_next[2 * i] = Q_B_W'(phi_solved_next[0]);
        q_a_next[2 * i + 1] = Q_A_W'(f2_phi_gain[1][i]);
        q_b_next[2 * i + 1] = Q_B_W'(phi_solved_next[1]);
      end
    end else if (step_q[0]) begin
      // P s, r-z
      for (int i = 0; i < 2; i++) begin
        q_a_next[2 * i] = Q_A_W'(f3_z_gain[0][i]);
        q_b_next[2 * i] = Q_B_W'(z_solved[0]);
        q_a_next[2 * i + 1] = Q_A_W'(f3_z_gain[1][i]);
        q_b_next[2 * i + 1] = Q_B_W'(z_solved[1]);
      end
    end else if (step_q[1]) begin
      // determinants and s
      q_a_next[0] = Q_A_W'(phi_r_bb_next);
      q_b_next[0] = Q_B_W'(phi_r_aa);
      q_a_next[1] = Q_A_W'(phi_r_ab);
      q_b_next[1] = Q_B_W'(phi_r_ab);
      q_a_next[2] = Q_A_W'(z_r_bb_next);
      q_b_next[2] = Q_B_W'(z_r_aa);
      q_a_next[3] = Q_A_W'(z_r_ab);
      q_b_next[3] = Q_B_W'(z_r_ab);
      q_a_next[4] = Q_A_W'(phi_vector_next[0]);
      q_b_next[4] = Q_B_W'({1'b0, phi_inverse_next});
      q_a_next[5] = Q_A_W'(phi_vector_next[1]);
      q_b_next[5] = Q_B_W'({1'b0, phi_inverse_next});
      q_a_next[6] = Q_A_W'(z_vector_next[0]);
      q_b_next[6] = Q_B_W'({1'b0, z_inverse_next});
      q_a_next[7] = Q_A_W'(z_vector_next[1]);
      q_b_next[7] = Q_B_W'({1'b0, z_inverse_next});
    end else begin
      // adj(R) r
      q_a_next[0] = Q_A_W'(phi_r_bb);
      q_b_next[0] = Q_B_W'(phi_innovation[0]);
      q_a_next[1] = Q_A_W'(phi_r_ab);
      q_b_next[1] = Q_B_W'(phi_innovation[1]);
      q_a_next[2] = Q_A_W'(phi_r_aa);
      q_b_next[2] = Q_B_W'(phi_innovation[1]);
      q_a_next[3] = Q_A_W'(phi_r_ab);
      q_b_next[3] = Q_B_W'(phi_innovation[0]);
      q_a_next[4] = Q_A_W'(z_r_bb);
      q_b_next[4] = Q_B_W'(z_innovation[0]);
      q_a_next[5] = Q_A_W'(z_r_ab);
      q_b_next[5] = Q_B_W'(z_innovation[1]);
      q_a_next[6] = Q_A_W'(z_r_aa);
      q_b_next[6] = Q_B_W'(z_innovation[1]);
      q_a_next[7] = Q_A_W'(z_r_ab);
      q_b_next[7] = Q_B_W'(z_innovation[0]);
    end
  end

  for (genvar unit = 0; unit < 8; unit++) begin : g_solve
    dr_kalman_multiplier #(
      .A_W(Q_A_W),
      .B_W(Q_B_W)
    ) u_multiplier (
      .clk(clk),
      .a_next(q_a_next[unit]),
      .digits_next(Q_DIGITS_W'(booth_digits(18'(q_b_next[unit]), 1'b0))),
      .c_next(1'b0),
      .product(q_product[unit])
    );
  end

  // determinant (offset 7): R_aa R_bb - R_ab^2 for two hits, R_aa for one
  logic signed [DET_W:0] phi_determinant;
  logic signed [DET_W:0] z_determinant;
  logic phi_matrix_bad;
  logic z_matrix_bad;

  always_ff @(posedge clk) begin
    if (step_c[3]) begin
      if (f1_two) begin
        phi_determinant <= (DET_W+1)'(q_product[0] - q_product[1]);
        z_determinant <= (DET_W+1)'(q_product[2] - q_product[3]);
      end else begin
        phi_determinant <= (DET_W+1)'(phi_r_aa);
        z_determinant <= (DET_W+1)'(z_r_aa);
      end
      phi_matrix_bad <= (phi_r_aa <= 0);
      z_matrix_bad <= (z_r_aa <= 0);
    end
  end

  // adj(R) r (offset 8): for one hit, r itself
  logic signed [VECTOR_FULL_W:0] phi_adjugate [2];
  logic signed [VECTOR_FULL_W:0] z_adjugate [2];
  logic f2_two;
  logic signed [INNOVATION_W-1:0] f2_phi_innovation;
  logic signed [INNOVATION_W-1:0] f2_z_innovation;

  always_ff @(posedge clk) begin
    if (step_c[0]) begin
      if (f2_two) begin
        phi_adjugate[0] <= (VECTOR_FULL_W+1)'(q_product[0] - q_product[1]);
        phi_adjugate[1] <= (VECTOR_FULL_W+1)'(q_product[2] - q_product[3]);
        z_adjugate[0] <= (VECTOR_FULL_W+1)'(q_product[4] - q_product[5]);
        z_adjugate[1] <= (VECTOR_FULL_W+1)'(q_product[6] - q_product[7]);
      end else begin
        phi_adjugate[0] <= (VECTOR_FULL_W+1)'(f2_phi_innovation);
        phi_adjugate[1] <= '0;
        z_adjugate[0] <= (VECTOR_FULL_W+1)'(f2_z_innovation);
        z_adjugate[1] <= '0;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Frame 2 (offsets 8 to 11)
  logic f2_valid;
  logic [HELD_W-1:0] f2_hits;
  logic [5:0] f2_original;
  logic [5:0] f2_removed;
  logic [TRACK_W-1:0] f2_track;
  logic f2_skip;
  logic f2_over;
  logic signed [XP0_W-1:0] f2_xp0;
  logic signed [XP1_W-1:0] f2_xp1;
  logic signed [XP2_W-1:0] f2_xp2;
  logic signed [XZ0_W-1:0] f2_xz0;
  logic signed [XZ1_W-1:0] f2_xz1;
  logic [7:0] f2_phi_normal_12;
  logic [7:0] f2_z_normal_12;
  logic signed [PROJECTION_W-1:0] f2_z_gain [2][2];

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      f2_valid <= 1'b0;
    end else if (step_c[3]) begin
      f2_valid <= f1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step_c[3]) begin
      f2_hits <= f1_hits;
      f2_original <= f1_original;
      f2_removed <= f1_removed;
      f2_track <= f1_track;
      f2_two <= f1_two;
      f2_skip <= f1_skip;
      f2_over <= f1_over;
      f2_xp0 <= f1_xp0;
      f2_xp1 <= f1_xp1;
      f2_xp2 <= f1_xp2;
      f2_xz0 <= f1_xz0;
      f2_xz1 <= f1_xz1;
      f2_phi_normal_12 <= 8'(f1_phi_normal) + 8'd12;
      f2_z_normal_12 <= 8'(f1_z_normal) + 8'd12;
      f2_phi_gain <= f1_phi_gain;
      f2_z_gain <= f1_z_gain;
      f2_phi_innovation <= phi_innovation[0];
      f2_z_innovation <= z_innovation[0];
    end
  end

  // reciprocals (offsets 8 and 9)
  logic [4:0] phi_top;
  logic [4:0] z_top;

  dr_kalman_reciprocal #(
    .DET_W(DET_W)
  ) u_phi_reciprocal (
    .clk(clk),
    .determinant(phi_determinant[DET_W-1:0]),
    .top(phi_top),
    .value(phi_inverse_next)
  );

  dr_kalman_reciprocal #(
    .DET_W(DET_W)
  ) u_z_reciprocal (
    .clk(clk),
    .determinant(z_determinant[DET_W-1:0]),
    .top(z_top),
    .value(z_inverse_next)
  );

  logic phi_determinant_bad;
  logic z_determinant_bad;

  always_ff @(posedge clk) begin
    if (step_c[0]) begin
      phi_determinant_bad <= phi_matrix_bad || (phi_determinant <= 0);
      z_determinant_bad <= z_matrix_bad || (z_determinant <= 0);
    end
  end

  // adj(R) r normalized to 12 bits (offset 9): shift(v, spread - 11) = (v << 11) >> spread
  function automatic logic [4:0] spread_of(input logic signed [VECTOR_FULL_W:0] first,
                                           input logic signed [VECTOR_FULL_W:0] second);
    logic [VECTOR_FULL_W:0] merged;
    logic [4:0] length;
    merged = (first ^ {(VECTOR_FULL_W+1){first[VECTOR_FULL_W]}}) | (second ^ {(VECTOR_FULL_W+1){second[VECTOR_FULL_W]}});
    length = '0;
    for (int bit_index = 0; bit_index <= VECTOR_FULL_W; bit_index++) begin
      if (merged[bit_index]) begin
        length = 5'(bit_index + 1);
      end
    end
    return length;
  endfunction

  function automatic logic signed [VECTOR_W-1:0] normalized(input logic signed [VECTOR_FULL_W:0] value,
                                                            input logic [4:0] spread);
    logic signed [VECTOR_FULL_W+VECTOR_W:0] widened;
    widened = (VECTOR_FULL_W+VECTOR_W+1)'(value) <<< (VECTOR_W - 1);
    return VECTOR_W'(widened >>> spread);
  endfunction

  logic [4:0] phi_spread_next;
  logic [4:0] z_spread_next;

  assign phi_spread_next = spread_of(phi_adjugate[0], phi_adjugate[1]);
  assign z_spread_next = spread_of(z_adjugate[0], z_adjugate[1]);

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      phi_vector_next[j] = normalized(phi_adjugate[j], phi_spread_next);
      z_vector_next[j] = normalized(z_adjugate[j], z_spread_next);
    end
  end

  logic [4:0] phi_spread;
  logic [4:0] z_spread;

  always_ff @(posedge clk) begin
    if (step_c[1]) begin
      phi_spread <= phi_spread_next;
      z_spread <= z_spread_next;
    end
  end

  // correction shift (offset 10): top + 7 + 6 + normal - 12 - (spread - 11), with normal + 12 from
  // frame 2
  logic signed [7:0] phi_correction_shift;
  logic signed [7:0] z_correction_shift;

  always_ff @(posedge clk) begin
    if (step_c[2]) begin
      phi_correction_shift <= 8'(phi_top) + f2_phi_normal_12 - 8'(phi_spread);
      z_correction_shift <= 8'(z_top) + f2_z_normal_12 - 8'(z_spread);
    end
  end

  // s = (v * reciprocal) >> 12 (offset 11), the r-phi pair straight into the operand registers
  always_ff @(posedge clk) begin
    if (step_c[3]) begin
      z_solved[0] <= GAIN_W'(q_product[6] >>> GAIN_SHIFT);
      z_solved[1] <= GAIN_W'(q_product[7] >>> GAIN_SHIFT);
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Frame 3 (offsets 12 to 15)
  logic f3_valid;
  logic [5:0] f3_original;
  logic [5:0] f3_removed;
  logic [TRACK_W-1:0] f3_track;
  logic f3_over;
  logic signed [XP0_W-1:0] f3_xp0;
  logic signed [XP1_W-1:0] f3_xp1;
  logic signed [XP2_W-1:0] f3_xp2;
  logic signed [XZ0_W-1:0] f3_xz0;
  logic signed [XZ1_W-1:0] f3_xz1;
  logic [4:0] f3_phi_shift [3];
  logic [4:0] f3_z_shift [2];
  logic f3_phi_bad;
  logic f3_z_bad;
  logic f3_phi_keep;
  logic f3_z_keep;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      f3_valid <= 1'b0;
    end else if (step_d[3]) begin
      f3_valid <= f2_valid;
    end
  end

  // A correction shift below zero means a gain too large to scale: degenerate, as det <= 0. A shift
  // of 28 or more leaves only the sign of the 29-bit sum, so the shift is kept to 28, one copy for
  // each helix term.
  logic phi_bad_next;
  logic z_bad_next;

  assign phi_bad_next = !f2_skip && (phi_determinant_bad || (phi_correction_shift < 0));
  assign z_bad_next = !f2_skip && (z_determinant_bad || (z_correction_shift < 0));

  always_ff @(posedge clk) begin
    if (step_d[3]) begin
      f3_hits <= f2_hits;
      f3_original <= f2_original;
      f3_removed <= f2_removed;
      f3_track <= f2_track;
      f3_over <= f2_over;
      f3_xp0 <= f2_xp0;
      f3_xp1 <= f2_xp1;
      f3_xp2 <= f2_xp2;
      f3_xz0 <= f2_xz0;
      f3_xz1 <= f2_xz1;
      for (int i = 0; i < 3; i++) begin
        f3_phi_shift[i] <= (phi_correction_shift > 8'sd28) ? 5'd28 : phi_correction_shift[4:0];
      end
      for (int i = 0; i < 2; i++) begin
        f3_z_shift[i] <= (z_correction_shift > 8'sd28) ? 5'd28 : z_correction_shift[4:0];
      end
      f3_phi_bad <= phi_bad_next;
      f3_z_bad <= z_bad_next;
      f3_phi_keep <= f2_skip || phi_bad_next;
      f3_z_keep <= f2_skip || z_bad_next;
      f3_z_gain <= f2_z_gain;
    end
  end

  // x' = x - (P s >> shift), saturated; the finder's helix where nothing is removed or the block
  // is degenerate (offsets 14 and 15)
  function automatic logic signed [XZ0_W-1:0] refitted(input logic signed [XZ0_W-1:0] value,
                                                       input logic signed [Q_PRODUCT_W:0] change,
                                                       input int width);
    logic signed [Q_PRODUCT_W+1:0] difference;
    logic signed [Q_PRODUCT_W+1:0] top;
    difference = (Q_PRODUCT_W+2)'(value) - (Q_PRODUCT_W+2)'(change);
    top = ((Q_PRODUCT_W+2)'(1) <<< (width - 1)) - (Q_PRODUCT_W+2)'(1);
    if (difference > top) begin
      return XZ0_W'(top);
    end else if (difference < -top - (Q_PRODUCT_W+2)'(1)) begin
      return XZ0_W'(-top - (Q_PRODUCT_W+2)'(1));
    end
    return XZ0_W'(difference);
  endfunction

  logic signed [Q_PRODUCT_W:0] phi_correction_sum [3];
  logic signed [Q_PRODUCT_W:0] z_correction_sum [2];

  always_ff @(posedge clk) begin
    if (step_d[1]) begin
      for (int i = 0; i < 3; i++) begin
        phi_correction_sum[i] <= (Q_PRODUCT_W+1)'(q_product[2 * i]) + (Q_PRODUCT_W+1)'(q_product[2 * i + 1]);
      end
    end
    if (step_d[2]) begin
      for (int i = 0; i < 2; i++) begin
        z_correction_sum[i] <= (Q_PRODUCT_W+1)'(q_product[2 * i]) + (Q_PRODUCT_W+1)'(q_product[2 * i + 1]);
      end
    end
  end

  logic signed [XZ0_W-1:0] new_xz0_next;

  always_comb begin
    if (f3_phi_keep) begin
      new_xp0_next = f3_xp0;
      new_xp1_next = f3_xp1;
      new_xp2_next = f3_xp2;
    end else begin
      new_xp0_next = XP0_W'(refitted(XZ0_W'(f3_xp0), phi_correction_sum[0] >>> f3_phi_shift[0], XP0_W));
      new_xp1_next = XP1_W'(refitted(XZ0_W'(f3_xp1), phi_correction_sum[1] >>> f3_phi_shift[1], XP1_W));
      new_xp2_next = XP2_W'(refitted(XZ0_W'(f3_xp2), phi_correction_sum[2] >>> f3_phi_shift[2], XP2_W));
    end
    if (f3_z_keep) begin
      new_xz0_next = f3_xz0;
      new_xz1_next = f3_xz1;
    end else begin
      new_xz0_next = refitted(f3_xz0, z_correction_sum[0] >>> f3_z_shift[0], XZ0_W);
      new_xz1_next = refitted(f3_xz1, z_correction_sum[1] >>> f3_z_shift[1], XZ1_W);
    end
  end

  always_ff @(posedge clk) begin
    if (step_d[2]) begin
      new_xp0 <= new_xp0_next;
      new_xp1 <= new_xp1_next;
      new_xp2 <= new_xp2_next;
    end
    if (step_d[3]) begin
      new_xz0 <= new_xz0_next;
      new_xz1 <= new_xz1_next;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Frame 4 (offsets 16 to 19) and the residual codes
  logic f4_valid;
  logic [5:0] f4_original;
  logic [5:0] f4_removed;
  logic [TRACK_W-1:0] f4_track;
  logic f4_fallback;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      f4_valid <= 1'b0;
    end else if (step_e[3]) begin
      f4_valid <= f3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step_e[3]) begin
      f4_hits <= f3_hits;
      f4_original <= f3_original;
      f4_removed <= f3_removed;
      f4_track <= f3_track;
      f4_fallback <= f3_over || f3_phi_bad || f3_z_bad;
    end
  end

  // |d| in sixteenths of a standard deviation, (|d| << 2) >> sigma shift, kept to 4095: the code
  // is the sum of the two, kept to 4095, which a larger term would reach anyway
  function automatic logic [11:0] sigma_units(input logic signed [RESIDUAL_W-1:0] value, input logic [2:0] sigma);
    logic [RESIDUAL_W-1:0] magnitude;
    logic [RESIDUAL_W+1:0] scaled;
    magnitude = value[RESIDUAL_W-1] ? RESIDUAL_W'(-value) : RESIDUAL_W'(value);
    scaled = ({2'b0, magnitude} << 2) >> sigma;
    return (|scaled[RESIDUAL_W+1:12]) ? 12'(RESIDUAL_MAX) : scaled[11:0];
  endfunction

  // three code units, layers 0 to 2 at offset 18 and 3 to 5 at offset 19
  localparam int HALF = LAYERS / 2;

  logic [11:0] code [HALF];
  logic [11:0] first_codes [HALF];
  logic code_upper [HALF];
  logic [2:0] code_phi_scale [HALF];
  logic [2:0] code_z_scale [HALF];
  logic code_original [HALF];
  logic code_removed [HALF];

  // scales and flags of the next code step
  always_ff @(posedge clk) begin
    for (int unit = 0; unit < HALF; unit++) begin
      code_upper[unit] <= step_e[2];
      code_phi_scale[unit] <= step_e[2] ? phi_sigma[unit + HALF] : phi_sigma[unit];
      code_z_scale[unit] <= step_e[2] ? z_sigma[unit + HALF] : z_sigma[unit];
      code_original[unit] <= step_e[2] ? f4_original[unit + HALF] : f4_original[unit];
      code_removed[unit] <= step_e[2] ? (f4_fallback && f4_removed[unit + HALF]) : (f4_fallback && f4_removed[unit]);
    end
  end

  always_comb begin
    for (int unit = 0; unit < HALF; unit++) begin
      logic [12:0] total;
      logic signed [RESIDUAL_W-1:0] phi_value;
      logic signed [RESIDUAL_W-1:0] z_value;
      phi_value = code_upper[unit] ? phi_residual[unit + HALF] : phi_residual[unit];
      z_value = code_upper[unit] ? z_residual[unit + HALF] : z_residual[unit];
      total = 13'(sigma_units(phi_value, code_phi_scale[unit])) + 13'(sigma_units(z_value, code_z_scale[unit]));
      if (!code_original[unit]) begin
        code[unit] = '0;
      end else if (code_removed[unit]) begin
        code[unit] = 12'(RESIDUAL_MAX);
      end else if (total > 13'(RESIDUAL_MAX)) begin
        code[unit] = 12'(RESIDUAL_MAX);
      end else begin
        code[unit] = total[11:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_e[2]) begin
      first_codes <= code;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= f4_valid && (step_e[3]);
    end
  end

  always_ff @(posedge clk) begin
    if (step_e[3]) begin
      out_track <= f4_track;
      for (int unit = 0; unit < HALF; unit++) begin
        out_residuals[12 * unit +: 12] <= first_codes[unit];
        out_residuals[12 * (unit + HALF) +: 12] <= code[unit];
      end
    end
  end

endmodule
