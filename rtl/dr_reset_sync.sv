// Reset synchronizer: asserts at once, releases after two clock edges
module dr_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;
  logic scan_mode_n;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // The tester controls the reset directly in scan mode. The bypass is built from named cells
  // so that scan_mode at 0 is a controlling input on the pin path, which a synthesized mux with
  // a consensus term would not be, and timing and the crossing check then see no arc from the
  // raw reset past the synchronizer.
  INVx1_ASAP7_75t_R u_bypass_select (
    .A(scan_mode),
    .Y(scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(scan_mode),
    .A2(rst_n_in),
    .B1(scan_mode_n),
    .B2(second_stage),
    .Y(rst_n_out)
  );

endmodule
