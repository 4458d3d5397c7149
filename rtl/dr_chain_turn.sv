// Ring slot register in the east turn, between the top and bottom rows of tiles
module dr_chain_turn
  import dr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic advance,
  input  logic in_valid,
  input  logic [TOKEN_W-1:0] in_token,
  output logic out_valid,
  output logic [TOKEN_W-1:0] out_token
);

  // Kind and last flag are reset, the rest is data
  logic [2:0] out_flags;
  logic [TOKEN_W-4:0] out_payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_flags <= {KIND_DRAIN, 1'b0};
    end else if (advance) begin
      out_valid <= in_valid;
      out_flags <= in_token[TOKEN_W-1 -: 3];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_payload <= in_token[TOKEN_W-4:0];
    end
  end

  assign out_token = {out_flags, out_payload};

endmodule
