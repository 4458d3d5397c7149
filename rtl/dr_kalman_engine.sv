// Kalman refit of one track: removes the one or two original hits that the kept mask leaves out from
// the finder's fit in the record and returns the six residuals of the new fit. The r-phi (three
// parameters) and r-z (two) blocks run side by side through one pipeline of five 4-cycle frames.
// Refits start only on frame boundaries of a free-running phase counter, so every multiplier can
// serve a different step in each of the four phases; a record that arrives mid-frame waits in a
// holding register for up to three cycles. Latency is 21 to 24 cycles, and a record may come every
// 4 cycles.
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

  // ---------------------------------------------------------------------------------------------
  // Configuration
  logic signed [15:0] layer_u [LAYERS];
  logic signed [W_W-1:0] layer_w [LAYERS];
  logic [15:0] phi_variance [LAYERS];
  logic [15:0] z_variance [LAYERS];

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      for (int k = 0; k < LAYERS; k++) begin
        layer_u[k] <= cfg_data[GEOMETRY_OFFSET + 32 * k +: 16];
        layer_w[k] <= cfg_data[GEOMETRY_OFFSET + 32 * k + W_LSB +: W_W];
        phi_variance[k] <= cfg_data[ERROR_OFFSET + 32 * k +: 16];
        z_variance[k] <= cfg_data[ERROR_OFFSET + 32 * k + 16 +: 16];
      end
    end
  end

  logic signed [SHORT_W-1:0] layer_u_short [LAYERS];
  logic [2:0] phi_sigma [LAYERS];
  logic [2:0] z_sigma [LAYERS];

  always_comb begin
    for (int k = 0; k < LAYERS; k++) begin
      layer_u_short[k] = SHORT_W'(layer_u[k] >>> (U_FRACTION - W_FRACTION));
      phi_sigma[k] = sigma_shift(phi_variance[k]);
      z_sigma[k] = sigma_shift(z_variance[k]);
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Frame phase and start
  logic [1:0] phase;
  logic pending;
  logic start;
  logic capture;

  // Copies of the phase drive the operand selects of each multiplier group, to keep their fan-out low
  logic [1:0] g_phase;
  logic [1:0] q_phase;
  logic [1:0] r_phase;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      phase <= '0;
      g_phase <= '0;
      q_phase <= '0;
      r_phase <= '0;
    end else begin
      phase <= phase + 2'd1;
      g_phase <= phase + 2'd1;
      q_phase <= phase + 2'd1;
      r_phase <= phase + 2'd1;
    end
  end

  // One-hot copies of the phase for the enables of each part, to keep each copy's fan-out to a few
  // hundred loads
  logic [3:0] step_a;
  logic [3:0] step_b;
  logic [3:0] step_c;
  logic [3:0] step_d;
  logic [3:0] step_e;
  logic [3:0] step_r;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      step_a <= 4'b0001;
      step_b <= 4'b0001;
      step_c <= 4'b0001;
      step_d <= 4'b0001;
      step_e <= 4'b0001;
      step_r <= 4'b0001;
    end else begin
      step_a <= {step_a[2:0], step_a[3]};
      step_b <= {step_b[2:0], step_b[3]};
      step_c <= {step_c[2:0], step_c[3]};
      step_d <= {step_d[2:0], step_d[3]};
      step_e <= {step_e[2:0], step_e[3]};
      step_r <= {step_r[2:0], step_r[3]};
    end
  end

  // A record that arrives in the last cycle of a frame goes straight into the pipeline
  assign start = (phase == 2'd3) && (pending || in_valid);
  assign capture = in_valid && !((phase == 2'd3) && !pending);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      pending <= 1'b0;
    end else if (capture) begin
      pending <= 1'b1;
    end else if (start) begin
      pending <= 1'b0;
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

  assign source_hits = pending ? held_hits : record_hits;
  assign source_fit = pending ? held_fit : in_record[D0_LSB +: 160];
  assign source_original = pending ? held_original : in_record[MASK_OFFSET +: 6];
  assign source_kept = pending ? held_kept : in_mask;
  assign source_track = pending ? held_track : in_track;

  // ---------------------------------------------------------------------------------------------
  // Decode of the removed layers
  logic [5:0] removed;
  logic [2:0] removed_count;
  logic [2:0] first_layer;
  logic [2:0] second_layer;

  assign removed = source_original & ~source_kept;

  always_comb begin
    removed_count = '0;
    first_layer = '0;
    second_layer = '0;
    for (int k = 0; k < LAYERS; k++) begin
      removed_count = removed_count + 3'(removed[k]);
    end
    for (int k = LAYERS - 1; k >= 0; k--) begin
      if (removed[k]) begin
        second_layer = first_layer;
        first_layer = 3'(k);
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Frame 0 (offsets 0 to 3): helix, covariance and the removed layers' constants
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
  logic signed [15:0] f0_phi_hit [2];
  logic signed [15:0] f0_z_hit [2];

  logic [2:0] selected [2];

  assign selected[0] = first_layer;
  assign selected[1] = second_layer;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      f0_valid <= 1'b0;
    end else if (step_a[3]) begin
      f0_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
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

      // covariance in units of 2**(e - mantissa width)
      f0_pc[0][0] <= {1'b0, source_fit[PHI_C00_LSB - D0_LSB +: PHI_MANTISSA_W]};
      f0_pc[1][1] <= {1'b0, source_fit[PHI_C11_LSB - D0_LSB +: PHI_MANTISSA_W]};
      f0_pc[2][2] <= {1'b0, source_fit[PHI_C22_LSB - D0_LSB +: PHI_MANTISSA_W]};
      f0_pc[0][1] <= {source_fit[PHI_C01_LSB - D0_LSB +: PHI_MANTISSA_W], 1'b0};
      f0_pc[1][0] <= {source_fit[PHI_C01_LSB - D0_LSB +: PHI_MANTISSA_W], 1'b0};
      f0_pc[0][2] <= {source_fit[PHI_C02_LSB - D0_LSB +: PHI_MANTISSA_W], 1'b0};
      f0_pc[2][0] <= {source_fit[PHI_C02_LSB - D0_LSB +: PHI_MANTISSA_W], 1'b0};
      f0_pc[1][2] <= {source_fit[PHI_C12_LSB - D0_LSB +: PHI_MANTISSA_W], 1'b0};
      f0_pc[2][1] <= {source_fit[PHI_C12_LSB - D0_LSB +: PHI_MANTISSA_W], 1'b0};
      f0_zc[0][0] <= {1'b0, source_fit[Z_C00_LSB - D0_LSB +: Z_MANTISSA_W]};
      f0_zc[1][1] <= {1'b0, source_fit[Z_C11_LSB - D0_LSB +: Z_MANTISSA_W]};
      f0_zc[0][1] <= {source_fit[Z_C01_LSB - D0_LSB +: Z_MANTISSA_W], 1'b0};
      f0_zc[1][0] <= {source_fit[Z_C01_LSB - D0_LSB +: Z_MANTISSA_W], 1'b0};
      f0_phi_exponent <= 4'(source_fit[PHI_EXPONENT_LSB - D0_LSB +: EXPONENT_W]) + 4'(PHI_EXPONENT_OFFSET);
      f0_z_exponent <= 4'(source_fit[Z_EXPONENT_LSB - D0_LSB +: EXPONENT_W]) + 4'(Z_EXPONENT_OFFSET);

      // constants and hits of the removed layers
      for (int j = 0; j < 2; j++) begin
        f0_short_u[j] <= layer_u_short[selected[j]];
        f0_w[j] <= layer_w[selected[j]];
        f0_u[j] <= layer_u[selected[j]];
        f0_phi_variance[j] <= phi_variance[selected[j]];
        f0_z_variance[j] <= z_variance[selected[j]];
        f0_phi_hit[j] <= source_hits[2 * COORDINATE_W * selected[j] +: COORDINATE_W];
        f0_z_hit[j] <= source_hits[2 * COORDINATE_W * selected[j] + COORDINATE_W +: COORDINATE_W];
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Scale of the innovation matrix (offset 0): variances in units of 2**(e - 10), shifted right by
  // `normal` so that they stay below 2**11
  logic [4:0] phi_normal;
  logic [4:0] z_normal;
  logic [NORMAL_BITS-1:0] phi_scaled [2];
  logic [NORMAL_BITS-1:0] z_scaled [2];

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

  function automatic logic [4:0] normal_shift(input logic [15:0] largest, input logic [3:0] exponent);
    int amount;
    amount = int'(bit_length16(largest)) + 8 - int'(exponent) - NORMAL_BITS;
    return (amount > 0) ? 5'(amount) : 5'd0;
  endfunction

  // shift(V, normal - scale) written as a right shift of V * 64
  function automatic logic [NORMAL_BITS-1:0] scaled_variance(input logic [15:0] variance, input logic [4:0] normal,
                                                            input logic [3:0] exponent);
    logic [21:0] widened;
    logic [4:0] amount;
    widened = {variance, 6'b0};
    amount = 5'(normal + exponent - 5'd2);
    return NORMAL_BITS'(widened >> amount);
  endfunction

  logic [15:0] phi_largest;
  logic [15:0] z_largest;
  logic [4:0] phi_normal_next;
  logic [4:0] z_normal_next;

  assign phi_largest = f0_two ? (f0_phi_variance[0] | f0_phi_variance[1]) : f0_phi_variance[0];
  assign z_largest = f0_two ? (f0_z_variance[0] | f0_z_variance[1]) : f0_z_variance[0];
  assign phi_normal_next = normal_shift(phi_largest, f0_phi_exponent);
  assign z_normal_next = normal_shift(z_largest, f0_z_exponent);

  always_ff @(posedge clk) begin
    if (step_a[0]) begin
      phi_normal <= phi_normal_next;
      z_normal <= z_normal_next;
      for (int j = 0; j < 2; j++) begin
        phi_scaled[j] <= scaled_variance(f0_phi_variance[j], phi_normal_next, f0_phi_exponent);
        z_scaled[j] <= scaled_variance(f0_z_variance[j], z_normal_next, f0_z_exponent);
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Covariance projections on eight shared multipliers: P = C h of the first removed layer
  // (offset 0) and the second (1), then h C h for the pairs (2 and 3)
  localparam int G_A_W = PROJECTION_W;
  localparam int G_B_W = SHORT_W;
  localparam int G_LOW_W = 6;

  logic signed [G_A_W-1:0] g_a [8];
  logic signed [G_B_W-1:0] g_b [8];
  logic signed [G_A_W+G_LOW_W:0] g_low [8];
  logic signed [G_A_W+G_B_W-G_LOW_W-1:0] g_high [8];

  logic signed [PROJECTION_W-1:0] phi_gain [2][3];
  logic signed [PROJECTION_W-1:0] z_gain [2][2];

  always_comb begin
    for (int unit = 0; unit < 8; unit++) begin
      g_a[unit] = '0;
      g_b[unit] = '0;
    end
    case (g_phase)
      2'd0, 2'd1: begin
        // C h_j, j = phase
        g_a[0] = G_A_W'(f0_pc[0][1]);
        g_a[1] = G_A_W'(f0_pc[0][2]);
        g_a[2] = G_A_W'(f0_pc[1][1]);
        g_a[3] = G_A_W'(f0_pc[1][2]);
        g_a[4] = G_A_W'(f0_pc[2][1]);
        g_a[5] = G_A_W'(f0_pc[2][2]);
        g_a[6] = G_A_W'(f0_zc[0][1]);
        g_a[7] = G_A_W'(f0_zc[1][1]);
        g_b[0] = f0_short_u[g_phase[0]];
        g_b[1] = f0_w[g_phase[0]];
        g_b[2] = f0_short_u[g_phase[0]];
        g_b[3] = f0_w[g_phase[0]];
        g_b[4] = f0_short_u[g_phase[0]];
        g_b[5] = f0_w[g_phase[0]];
        g_b[6] = f0_short_u[g_phase[0]];
        g_b[7] = f0_short_u[g_phase[0]];
      end
      2'd2: begin
        // h_a C h_a and h_b C h_a
        g_a[0] = phi_gain[0][1];
        g_a[1] = phi_gain[0][2];
        g_a[2] = phi_gain[0][1];
        g_a[3] = phi_gain[0][2];
        g_a[6] = z_gain[0][1];
        g_a[7] = z_gain[0][1];
        g_b[0] = f0_short_u[0];
        g_b[1] = f0_w[0];
        g_b[2] = f0_short_u[1];
        g_b[3] = f0_w[1];
        g_b[6] = f0_short_u[0];
        g_b[7] = f0_short_u[1];
      end
      default: begin
        // h_b C h_b
        g_a[0] = phi_gain[1][1];
        g_a[1] = phi_gain[1][2];
        g_a[6] = z_gain[1][1];
        g_b[0] = f0_short_u[1];
        g_b[1] = f0_w[1];
        g_b[6] = f0_short_u[1];
      end
    endcase
  end

  for (genvar unit = 0; unit < 8; unit++) begin : g_projection
    dr_kalman_multiplier #(
      .A_W(G_A_W),
      .B_W(G_B_W),
      .LOW_W(G_LOW_W)
    ) u_multiplier (
      .clk(clk),
      .a(g_a[unit]),
      .b(g_b[unit]),
      .low(g_low[unit]),
      .high(g_high[unit])
    );
  end

  localparam int G_PRODUCT_W = G_A_W + G_B_W;

  logic signed [G_PRODUCT_W-1:0] g_product [8];

  always_comb begin
    for (int unit = 0; unit < 8; unit++) begin
      g_product[unit] = (G_PRODUCT_W'(g_high[unit]) <<< G_LOW_W) + G_PRODUCT_W'(g_low[unit]);
    end
  end

  function automatic logic signed [PROJECTION_W-1:0] saturate_projection(input logic signed [G_PRODUCT_W+1:0] value);
    logic signed [G_PRODUCT_W+1:0] top;
    top = (G_PRODUCT_W+2)'((1 << (PROJECTION_W - 1)) - 1);
    if (value > top) begin
      return PROJECTION_W'(top);
    end else if (value < -top - 1) begin
      return PROJECTION_W'(-top - 1);
    end
    return PROJECTION_W'(value);
  endfunction

  // P = (C[i][0] * 1024 + products) >> (mantissa width), saturated
  logic signed [G_PRODUCT_W+1:0] phi_gain_sum [3];
  logic signed [G_PRODUCT_W+1:0] z_gain_sum [2];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      phi_gain_sum[i] = (((G_PRODUCT_W+2)'(f0_pc[i][0]) <<< W_FRACTION) + (G_PRODUCT_W+2)'(g_product[2 * i])
                         + (G_PRODUCT_W+2)'(g_product[2 * i + 1])) >>> PHI_MANTISSA_W;
    end
    for (int i = 0; i < 2; i++) begin
      z_gain_sum[i] = (((G_PRODUCT_W+2)'(f0_zc[i][0]) <<< W_FRACTION) + (G_PRODUCT_W+2)'(g_product[6 + i])) >>> Z_MANTISSA_W;
    end
  end

  always_ff @(posedge clk) begin
    if (step_a[1] || step_a[2]) begin
      for (int i = 0; i < 3; i++) begin
        phi_gain[step_a[2]][i] <= saturate_projection(phi_gain_sum[i]);
      end
      for (int i = 0; i < 2; i++) begin
        z_gain[step_a[2]][i] <= saturate_projection(z_gain_sum[i]);
      end
    end
  end

  // h C h = (P0 * 1024 + products) >> (10 + normal)
  logic signed [G_PRODUCT_W+1:0] phi_pair_aa;
  logic signed [G_PRODUCT_W+1:0] phi_pair_ab;
  logic signed [G_PRODUCT_W+1:0] phi_pair_bb;
  logic signed [G_PRODUCT_W+1:0] z_pair_aa;
  logic signed [G_PRODUCT_W+1:0] z_pair_ab;
  logic signed [G_PRODUCT_W+1:0] z_pair_bb;

  always_comb begin
    phi_pair_aa = ((G_PRODUCT_W+2)'(phi_gain[0][0]) <<< W_FRACTION) + (G_PRODUCT_W+2)'(g_product[0])
                  + (G_PRODUCT_W+2)'(g_product[1]);
    phi_pair_ab = ((G_PRODUCT_W+2)'(phi_gain[0][0]) <<< W_FRACTION) + (G_PRODUCT_W+2)'(g_product[2])
                  + (G_PRODUCT_W+2)'(g_product[3]);
    phi_pair_bb = ((G_PRODUCT_W+2)'(phi_gain[1][0]) <<< W_FRACTION) + (G_PRODUCT_W+2)'(g_product[0])
                  + (G_PRODUCT_W+2)'(g_product[1]);
    z_pair_aa = ((G_PRODUCT_W+2)'(z_gain[0][0]) <<< W_FRACTION) + (G_PRODUCT_W+2)'(g_product[6]);
    z_pair_ab = ((G_PRODUCT_W+2)'(z_gain[0][0]) <<< W_FRACTION) + (G_PRODUCT_W+2)'(g_product[7]);
    z_pair_bb = ((G_PRODUCT_W+2)'(z_gain[1][0]) <<< W_FRACTION) + (G_PRODUCT_W+2)'(g_product[6]);
  end

  localparam int T_W = G_PRODUCT_W + 2 - W_FRACTION;

  logic signed [T_W-1:0] phi_t_aa;
  logic signed [T_W-1:0] phi_t_ab;
  logic signed [T_W-1:0] phi_t_bb;
  logic signed [T_W-1:0] z_t_aa;
  logic signed [T_W-1:0] z_t_ab;
  logic signed [T_W-1:0] z_t_bb;

  always_ff @(posedge clk) begin
    if (step_a[3]) begin
      phi_t_aa <= T_W'(phi_pair_aa >>> W_FRACTION);
      phi_t_ab <= T_W'(phi_pair_ab >>> W_FRACTION);
      z_t_aa <= T_W'(z_pair_aa >>> W_FRACTION);
      z_t_ab <= T_W'(z_pair_ab >>> W_FRACTION);
    end
    if (step_a[0]) begin
      phi_t_bb <= T_W'(phi_pair_bb >>> W_FRACTION);
      z_t_bb <= T_W'(z_pair_bb >>> W_FRACTION);
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Residual multipliers: the biased residuals of the removed hits (offset 2), then the six new
  // residuals (phi at offsets 15 to 17, z at 16 and 17)
  localparam int RU_A_W = XP1_W;
  localparam int RU_B_W = 16;
  localparam int RW_A_W = XP2_W;
  localparam int RW_B_W = W_W;
  localparam int RZ_A_W = XZ1_W;
  localparam int RZ_B_W = 16;
  localparam int R_LOW_W = 8;
  localparam int RW_LOW_W = 6;

  logic signed [RU_A_W-1:0] ru_a [2];
  logic signed [RU_B_W-1:0] ru_b [2];
  logic signed [RW_A_W-1:0] rw_a [2];
  logic signed [RW_B_W-1:0] rw_b [2];
  logic signed [RZ_A_W-1:0] rz_a [3];
  logic signed [RZ_B_W-1:0] rz_b [3];
  logic signed [RU_A_W+R_LOW_W:0] ru_low [2];
  logic signed [RU_A_W+RU_B_W-R_LOW_W-1:0] ru_high [2];
  logic signed [RW_A_W+RW_LOW_W:0] rw_low [2];
  logic signed [RW_A_W+RW_B_W-RW_LOW_W-1:0] rw_high [2];
  logic signed [RZ_A_W+R_LOW_W:0] rz_low [3];
  logic signed [RZ_A_W+RZ_B_W-R_LOW_W-1:0] rz_high [3];

  logic signed [XP0_W-1:0] new_xp0;
  logic signed [XP1_W-1:0] new_xp1;
  logic signed [XP2_W-1:0] new_xp2;
  logic signed [XZ0_W-1:0] new_xz0;
  logic signed [XZ1_W-1:0] new_xz1;

  // layer pair of each phi step and layer triple of each z step
  logic [2:0] phi_layer [2];
  logic [2:0] z_layer [3];

  always_comb begin
    phi_layer[0] = '0;
    phi_layer[1] = 3'd1;
    z_layer[0] = '0;
    z_layer[1] = 3'd1;
    z_layer[2] = 3'd2;
    case (r_phase)
      2'd0: begin
        phi_layer[0] = 3'd2;
        phi_layer[1] = 3'd3;
      end
      2'd1: begin
        phi_layer[0] = 3'd4;
        phi_layer[1] = 3'd5;
        z_layer[0] = 3'd3;
        z_layer[1] = 3'd4;
        z_layer[2] = 3'd5;
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    if (r_phase == 2'd2) begin
      for (int j = 0; j < 2; j++) begin
        ru_a[j] = f0_xp1;
        ru_b[j] = f0_u[j];
        rw_a[j] = f0_xp2;
        rw_b[j] = f0_w[j];
        rz_a[j] = f0_xz1;
        rz_b[j] = f0_u[j];
      end
      rz_a[2] = '0;
      rz_b[2] = '0;
    end else begin
      for (int j = 0; j < 2; j++) begin
        ru_a[j] = new_xp1;
        ru_b[j] = layer_u[phi_layer[j]];
        rw_a[j] = new_xp2;
        rw_b[j] = layer_w[phi_layer[j]];
      end
      for (int j = 0; j < 3; j++) begin
        rz_a[j] = new_xz1;
        rz_b[j] = layer_u[z_layer[j]];
      end
    end
  end

  for (genvar unit = 0; unit < 2; unit++) begin : g_phi_residual
    dr_kalman_multiplier #(
      .A_W(RU_A_W),
      .B_W(RU_B_W),
      .LOW_W(R_LOW_W)
    ) u_slope (
      .clk(clk),
      .a(ru_a[unit]),
      .b(ru_b[unit]),
      .low(ru_low[unit]),
      .high(ru_high[unit])
    );

    dr_kalman_multiplier #(
      .A_W(RW_A_W),
      .B_W(RW_B_W),
      .LOW_W(RW_LOW_W)
    ) u_curvature (
      .clk(clk),
      .a(rw_a[unit]),
      .b(rw_b[unit]),
      .low(rw_low[unit]),
      .high(rw_high[unit])
    );
  end

  for (genvar unit = 0; unit < 3; unit++) begin : g_z_residual
    dr_kalman_multiplier #(
      .A_W(RZ_A_W),
      .B_W(RZ_B_W),
      .LOW_W(R_LOW_W)
    ) u_slope (
      .clk(clk),
      .a(rz_a[unit]),
      .b(rz_b[unit]),
      .low(rz_low[unit]),
      .high(rz_high[unit])
    );
  end

  // residual = ((hit << 16) - x0 * 2**14 - x1 u - (x2 w << 4)) >> 14, in quarter units
  localparam int RESIDUAL_SUM_W = 38;

  logic signed [RESIDUAL_SUM_W-1:0] phi_residual_sum [2];
  logic signed [RESIDUAL_SUM_W-1:0] z_residual_sum [3];
  logic signed [15:0] phi_residual_hit [2];
  logic signed [15:0] z_residual_hit [3];
  logic signed [XP0_W-1:0] phi_residual_x0;
  logic signed [XZ0_W-1:0] z_residual_x0;

  // The B step of the biased residuals reads frame 0; the B step of the new residuals reads the
  // hits of frame 4 and the layer that its A step took one cycle before.
  logic [2:0] phi_layer_q [2];
  logic [2:0] z_layer_q [3];

  always_ff @(posedge clk) begin
    phi_layer_q <= phi_layer;
    z_layer_q <= z_layer;
  end

  always_comb begin
    if (step_r[3]) begin
      for (int j = 0; j < 2; j++) begin
        phi_residual_hit[j] = f0_phi_hit[j];
        z_residual_hit[j] = f0_z_hit[j];
      end
      z_residual_hit[2] = '0;
      phi_residual_x0 = f0_xp0;
      z_residual_x0 = f0_xz0;
    end else begin
      for (int j = 0; j < 2; j++) begin
        phi_residual_hit[j] = f4_hits[2 * COORDINATE_W * phi_layer_q[j] +: COORDINATE_W];
      end
      for (int j = 0; j < 3; j++) begin
        z_residual_hit[j] = f4_hits[2 * COORDINATE_W * z_layer_q[j] + COORDINATE_W +: COORDINATE_W];
      end
      phi_residual_x0 = new_xp0;
      z_residual_x0 = new_xz0;
    end
  end

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      phi_residual_sum[j] = (RESIDUAL_SUM_W'(phi_residual_hit[j]) <<< (U_FRACTION + 2))
                            - (RESIDUAL_SUM_W'(phi_residual_x0) <<< U_FRACTION)
                            - (RESIDUAL_SUM_W'(ru_high[j]) <<< R_LOW_W) - RESIDUAL_SUM_W'(ru_low[j])
                            - (((RESIDUAL_SUM_W'(rw_high[j]) <<< RW_LOW_W) + RESIDUAL_SUM_W'(rw_low[j]))
                               <<< (U_FRACTION - W_FRACTION));
    end
    for (int j = 0; j < 3; j++) begin
      z_residual_sum[j] = (RESIDUAL_SUM_W'(z_residual_hit[j]) <<< (U_FRACTION + 2))
                          - (RESIDUAL_SUM_W'(z_residual_x0) <<< U_FRACTION)
                          - (RESIDUAL_SUM_W'(rz_high[j]) <<< R_LOW_W) - RESIDUAL_SUM_W'(rz_low[j]);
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

  // biased residuals of the removed hits, valid at offsets 4 to 7
  logic signed [INNOVATION_W-1:0] phi_innovation [2];
  logic signed [INNOVATION_W-1:0] z_innovation [2];

  // new residuals, quarter units
  logic signed [RESIDUAL_W-1:0] phi_residual [LAYERS];
  logic signed [RESIDUAL_W-1:0] z_residual [LAYERS];

  always_ff @(posedge clk) begin
    if (step_r[3]) begin
      for (int j = 0; j < 2; j++) begin
        phi_innovation[j] <= saturate_innovation(phi_residual_sum[j] >>> U_FRACTION);
        z_innovation[j] <= saturate_innovation(z_residual_sum[j] >>> U_FRACTION);
      end
    end else begin
      for (int j = 0; j < 2; j++) begin
        phi_residual[phi_layer_q[j]] <= RESIDUAL_W'(phi_residual_sum[j] >>> U_FRACTION);
      end
      if (!step_r[0]) begin
        for (int j = 0; j < 3; j++) begin
          z_residual[z_layer_q[j]] <= RESIDUAL_W'(z_residual_sum[j] >>> U_FRACTION);
        end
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

  // R = V - h C h (offset 5)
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

  always_ff @(posedge clk) begin
    if (step_b[1]) begin
      phi_r_aa <= saturate_matrix($signed({1'b0, f1_phi_scaled[0]}) - (phi_t_aa >>> f1_phi_normal));
      phi_r_bb <= saturate_matrix($signed({1'b0, f1_phi_scaled[1]}) - (phi_t_bb >>> f1_phi_normal));
      phi_r_ab <= saturate_matrix(-(phi_t_ab >>> f1_phi_normal));
      z_r_aa <= saturate_matrix($signed({1'b0, f1_z_scaled[0]}) - (z_t_aa >>> f1_z_normal));
      z_r_bb <= saturate_matrix($signed({1'b0, f1_z_scaled[1]}) - (z_t_bb >>> f1_z_normal));
      z_r_ab <= saturate_matrix(-(z_t_ab >>> f1_z_normal));
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Solve on eight shared multipliers: determinants (offset 6), adj(R) r (7), s (10) and P s (12
  // for phi, 13 for z)
  localparam int Q_A_W = 14;
  localparam int Q_B_W = 14;
  localparam int Q_LOW_W = 7;

  logic signed [Q_A_W-1:0] q_a [8];
  logic signed [Q_B_W-1:0] q_b [8];
  logic signed [Q_A_W+Q_LOW_W:0] q_low [8];
  logic signed [Q_A_W+Q_B_W-Q_LOW_W-1:0] q_high [8];

  logic signed [VECTOR_W-1:0] phi_vector [2];
  logic signed [VECTOR_W-1:0] z_vector [2];
  logic [RECIPROCAL_W-1:0] phi_inverse;
  logic [RECIPROCAL_W-1:0] z_inverse;
  logic signed [GAIN_W-1:0] phi_solved [2];
  logic signed [GAIN_W-1:0] z_solved [2];
  logic signed [PROJECTION_W-1:0] f3_phi_gain [2][3];
  logic signed [PROJECTION_W-1:0] f3_z_gain [2][2];

  always_comb begin
    for (int unit = 0; unit < 8; unit++) begin
      q_a[unit] = '0;
      q_b[unit] = '0;
    end
    case (q_phase)
      2'd0: begin
        // P s, phi
        for (int i = 0; i < 3; i++) begin
          q_a[2 * i] = Q_A_W'(f3_phi_gain[0][i]);
          q_b[2 * i] = Q_B_W'(phi_solved[0]);
          q_a[2 * i + 1] = Q_A_W'(f3_phi_gain[1][i]);
          q_b[2 * i + 1] = Q_B_W'(phi_solved[1]);
        end
      end
      2'd1: begin
        // P s, z
        for (int i = 0; i < 2; i++) begin
          q_a[2 * i] = Q_A_W'(f3_z_gain[0][i]);
          q_b[2 * i] = Q_B_W'(z_solved[0]);
          q_a[2 * i + 1] = Q_A_W'(f3_z_gain[1][i]);
          q_b[2 * i + 1] = Q_B_W'(z_solved[1]);
        end
      end
      2'd2: begin
        // determinants and s
        q_a[0] = Q_A_W'(phi_r_aa);
        q_b[0] = Q_B_W'(phi_r_bb);
        q_a[1] = Q_A_W'(phi_r_ab);
        q_b[1] = Q_B_W'(phi_r_ab);
        q_a[2] = Q_A_W'(z_r_aa);
        q_b[2] = Q_B_W'(z_r_bb);
        q_a[3] = Q_A_W'(z_r_ab);
        q_b[3] = Q_B_W'(z_r_ab);
        q_a[4] = Q_A_W'(phi_vector[0]);
        q_b[4] = Q_B_W'({1'b0, phi_inverse});
        q_a[5] = Q_A_W'(phi_vector[1]);
        q_b[5] = Q_B_W'({1'b0, phi_inverse});
        q_a[6] = Q_A_W'(z_vector[0]);
        q_b[6] = Q_B_W'({1'b0, z_inverse});
        q_a[7] = Q_A_W'(z_vector[1]);
        q_b[7] = Q_B_W'({1'b0, z_inverse});
      end
      default: begin
        // adj(R) r
        q_a[0] = Q_A_W'(phi_r_bb);
        q_b[0] = Q_B_W'(phi_innovation[0]);
        q_a[1] = Q_A_W'(phi_r_ab);
        q_b[1] = Q_B_W'(phi_innovation[1]);
        q_a[2] = Q_A_W'(phi_r_aa);
        q_b[2] = Q_B_W'(phi_innovation[1]);
        q_a[3] = Q_A_W'(phi_r_ab);
        q_b[3] = Q_B_W'(phi_innovation[0]);
        q_a[4] = Q_A_W'(z_r_bb);
        q_b[4] = Q_B_W'(z_innovation[0]);
        q_a[5] = Q_A_W'(z_r_ab);
        q_b[5] = Q_B_W'(z_innovation[1]);
        q_a[6] = Q_A_W'(z_r_aa);
        q_b[6] = Q_B_W'(z_innovation[1]);
        q_a[7] = Q_A_W'(z_r_ab);
        q_b[7] = Q_B_W'(z_innovation[0]);
      end
    endcase
  end

  for (genvar unit = 0; unit < 8; unit++) begin : g_solve
    dr_kalman_multiplier #(
      .A_W(Q_A_W),
      .B_W(Q_B_W),
      .LOW_W(Q_LOW_W)
    ) u_multiplier (
      .clk(clk),
      .a(q_a[unit]),
      .b(q_b[unit]),
      .low(q_low[unit]),
      .high(q_high[unit])
    );
  end

  localparam int Q_PRODUCT_W = Q_A_W + Q_B_W;

  logic signed [Q_PRODUCT_W-1:0] q_product [8];

  always_comb begin
    for (int unit = 0; unit < 8; unit++) begin
      q_product[unit] = (Q_PRODUCT_W'(q_high[unit]) <<< Q_LOW_W) + Q_PRODUCT_W'(q_low[unit]);
    end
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
  logic f2_two;
  logic f2_skip;
  logic f2_over;
  logic signed [XP0_W-1:0] f2_xp0;
  logic signed [XP1_W-1:0] f2_xp1;
  logic signed [XP2_W-1:0] f2_xp2;
  logic signed [XZ0_W-1:0] f2_xz0;
  logic signed [XZ1_W-1:0] f2_xz1;
  logic [4:0] f2_phi_normal;
  logic [4:0] f2_z_normal;
  logic signed [PROJECTION_W-1:0] f2_phi_gain [2][3];
  logic signed [PROJECTION_W-1:0] f2_z_gain [2][2];
  logic signed [INNOVATION_W-1:0] f2_phi_innovation;
  logic signed [INNOVATION_W-1:0] f2_z_innovation;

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
      f2_phi_normal <= f1_phi_normal;
      f2_z_normal <= f1_z_normal;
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
    .value(phi_inverse)
  );

  dr_kalman_reciprocal #(
    .DET_W(DET_W)
  ) u_z_reciprocal (
    .clk(clk),
    .determinant(z_determinant[DET_W-1:0]),
    .top(z_top),
    .value(z_inverse)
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
  logic [4:0] phi_spread;
  logic [4:0] z_spread;

  assign phi_spread_next = spread_of(phi_adjugate[0], phi_adjugate[1]);
  assign z_spread_next = spread_of(z_adjugate[0], z_adjugate[1]);

  always_ff @(posedge clk) begin
    if (step_c[1]) begin
      phi_spread <= phi_spread_next;
      z_spread <= z_spread_next;
      for (int j = 0; j < 2; j++) begin
        phi_vector[j] <= normalized(phi_adjugate[j], phi_spread_next);
        z_vector[j] <= normalized(z_adjugate[j], z_spread_next);
      end
    end
  end

  // correction shift (offset 10): top + 7 + 6 + normal - 12 - (spread - 11)
  logic signed [7:0] phi_correction_shift;
  logic signed [7:0] z_correction_shift;

  always_ff @(posedge clk) begin
    if (step_c[2]) begin
      phi_correction_shift <= 8'(phi_top) + 8'(f2_phi_normal) + 8'd12 - 8'(phi_spread);
      z_correction_shift <= 8'(z_top) + 8'(f2_z_normal) + 8'd12 - 8'(z_spread);
    end
  end

  // s = (v * reciprocal) >> 12 (offset 11)
  always_ff @(posedge clk) begin
    if (step_c[3]) begin
      phi_solved[0] <= GAIN_W'(q_product[4] >>> GAIN_SHIFT);
      phi_solved[1] <= GAIN_W'(q_product[5] >>> GAIN_SHIFT);
      z_solved[0] <= GAIN_W'(q_product[6] >>> GAIN_SHIFT);
      z_solved[1] <= GAIN_W'(q_product[7] >>> GAIN_SHIFT);
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Frame 3 (offsets 12 to 15)
  logic f3_valid;
  logic [HELD_W-1:0] f3_hits;
  logic [5:0] f3_original;
  logic [5:0] f3_removed;
  logic [TRACK_W-1:0] f3_track;
  logic f3_skip;
  logic f3_over;
  logic signed [XP0_W-1:0] f3_xp0;
  logic signed [XP1_W-1:0] f3_xp1;
  logic signed [XP2_W-1:0] f3_xp2;
  logic signed [XZ0_W-1:0] f3_xz0;
  logic signed [XZ1_W-1:0] f3_xz1;
  logic signed [7:0] f3_phi_correction_shift;
  logic signed [7:0] f3_z_correction_shift;
  logic f3_phi_bad;
  logic f3_z_bad;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      f3_valid <= 1'b0;
    end else if (step_d[3]) begin
      f3_valid <= f2_valid;
    end
  end

  // A correction shift below zero means a gain too large to scale: degenerate, as det <= 0
  always_ff @(posedge clk) begin
    if (step_d[3]) begin
      f3_hits <= f2_hits;
      f3_original <= f2_original;
      f3_removed <= f2_removed;
      f3_track <= f2_track;
      f3_skip <= f2_skip;
      f3_over <= f2_over;
      f3_xp0 <= f2_xp0;
      f3_xp1 <= f2_xp1;
      f3_xp2 <= f2_xp2;
      f3_xz0 <= f2_xz0;
      f3_xz1 <= f2_xz1;
      f3_phi_correction_shift <= phi_correction_shift;
      f3_z_correction_shift <= z_correction_shift;
      f3_phi_bad <= !f2_skip && (phi_determinant_bad || (phi_correction_shift < 0));
      f3_z_bad <= !f2_skip && (z_determinant_bad || (z_correction_shift < 0));
      f3_phi_gain <= f2_phi_gain;
      f3_z_gain <= f2_z_gain;
    end
  end

  // x' = x - (P s >> shift), saturated; the finder's helix where nothing is removed or the block
  // is degenerate (offsets 14 and 15)
  // A shift of 28 or more leaves only the sign of the 29-bit sum
  function automatic logic signed [Q_PRODUCT_W:0] correction(input logic signed [Q_PRODUCT_W:0] sum,
                                                            input logic signed [7:0] amount);
    logic [4:0] limited;
    limited = (amount > 8'sd28) ? 5'd28 : amount[4:0];
    return sum >>> limited;
  endfunction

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

  logic phi_keep;
  logic z_keep;

  assign phi_keep = f3_skip || f3_phi_bad;
  assign z_keep = f3_skip || f3_z_bad;

  always_ff @(posedge clk) begin
    if (step_d[2]) begin
      if (phi_keep) begin
        new_xp0 <= f3_xp0;
        new_xp1 <= f3_xp1;
        new_xp2 <= f3_xp2;
      end else begin
        new_xp0 <= XP0_W'(refitted(XZ0_W'(f3_xp0), correction(phi_correction_sum[0], f3_phi_correction_shift), XP0_W));
        new_xp1 <= XP1_W'(refitted(XZ0_W'(f3_xp1), correction(phi_correction_sum[1], f3_phi_correction_shift), XP1_W));
        new_xp2 <= XP2_W'(refitted(XZ0_W'(f3_xp2), correction(phi_correction_sum[2], f3_phi_correction_shift), XP2_W));
      end
    end
    if (step_d[3]) begin
      if (z_keep) begin
        new_xz0 <= f3_xz0;
        new_xz1 <= f3_xz1;
      end else begin
        new_xz0 <= refitted(f3_xz0, correction(z_correction_sum[0], f3_z_correction_shift), XZ0_W);
        new_xz1 <= refitted(f3_xz1, correction(z_correction_sum[1], f3_z_correction_shift), XZ1_W);
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Frame 4 (offsets 16 to 19) and the residual codes
  logic f4_valid;
  logic [HELD_W-1:0] f4_hits;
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

  // |d| in sixteenths of a standard deviation: (|d| << 2) >> sigma shift
  function automatic logic [23:0] sigma_units(input logic signed [RESIDUAL_W-1:0] value, input logic [2:0] sigma);
    logic [RESIDUAL_W-1:0] magnitude;
    magnitude = value[RESIDUAL_W-1] ? RESIDUAL_W'(-value) : RESIDUAL_W'(value);
    return ({3'b0, magnitude} << 2) >> sigma;
  endfunction

  // Three code units take layers 0 to 2 at offset 18 and layers 3 to 5 at offset 19
  localparam int HALF = LAYERS / 2;

  logic [11:0] code [HALF];
  logic [11:0] first_codes [HALF];

  always_comb begin
    for (int unit = 0; unit < HALF; unit++) begin
      logic [24:0] total;
      int layer;
      layer = step_e[3] ? unit + HALF : unit;
      total = 25'(sigma_units(phi_residual[layer], phi_sigma[layer])) + 25'(sigma_units(z_residual[layer], z_sigma[layer]));
      if (!f4_original[layer]) begin
        code[unit] = '0;
      end else if (f4_fallback && f4_removed[layer]) begin
        code[unit] = 12'(RESIDUAL_MAX);
      end else if (total > 25'(RESIDUAL_MAX)) begin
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
