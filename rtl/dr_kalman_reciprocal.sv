// Reciprocal of a positive determinant: the leading one and the next seven bits, registered, then
// a 128-entry table whose value the consumer registers (the operand register of its multiplier).
// 1 / det = value * 2**-(top + 13).
module dr_kalman_reciprocal #(
  parameter int DET_W = 24
) (
  input  logic clk,
  input  logic [DET_W-1:0] determinant,
  output logic [4:0] top,
  output logic [dr_refit_pkg::RECIPROCAL_W-1:0] value
);
  import dr_refit_pkg::*;

  localparam int STEPS = 1 << RECIPROCAL_INDEX;

  logic [RECIPROCAL_W-1:0] table_entry [STEPS];

  always_comb begin
    for (int index = 0; index < STEPS; index++) begin
      table_entry[index] = reciprocal_entry(index);
    end
  end

  // leading one
  logic [4:0] leading;
  logic [DET_W+RECIPROCAL_INDEX-1:0] aligned;
  logic [RECIPROCAL_INDEX-1:0] index_q;

  always_comb begin
    leading = '0;
    for (int bit_index = 0; bit_index < DET_W; bit_index++) begin
      if (determinant[bit_index]) begin
        leading = 5'(bit_index);
      end
    end
  end

  assign aligned = {determinant, {RECIPROCAL_INDEX{1'b0}}} >> leading;

  always_ff @(posedge clk) begin
    top <= leading;
    index_q <= aligned[RECIPROCAL_INDEX-1:0];
  end

  // table
  assign value = table_entry[index_q];

endmodule
