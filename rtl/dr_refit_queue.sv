// Refit requests of the tile's cells, sent to the top one at a time. The lowest requesting
// cell is taken into the port registers and stays there until the top answers with ready in
// the cycle the request wins the event buffer port; the next request follows at once. The
// top spaces one tile's grants four cycles apart, which is the engine's interval, and the
// kept mask of the granted request is held for the engine until its record arrives.
module dr_refit_queue
  import dr_pkg::*;
#(
  parameter int CELLS = CELLS_PER_TILE
) (
  input  logic clk,
  input  logic rst_n,
  input  logic reset_in_n,

  input  logic [CELLS-1:0] cell_request,
  input  logic [CELLS-1:0][TRACK_W-1:0] cell_index,
  input  logic [CELLS-1:0][NUM_LAYERS-1:0] cell_kept,
  output logic [CELLS-1:0] cell_take,

  output logic req_valid,
  output logic [TRACK_W-1:0] req_track,
  output logic [NUM_LAYERS-1:0] req_mask,
  input  logic req_ready,

  output logic [NUM_LAYERS-1:0] record_mask
);

  logic open;
  logic [CELLS-1:0] first;

  assign open = !req_valid || req_ready;

  // Lowest requesting cell
  always_comb begin
    first = '0;
    for (int position = CELLS - 1; position >= 0; position--) begin
      if (cell_request[position]) begin
        first = '0;
        first[position] = 1'b1;
      end
    end
  end

  assign cell_take = open ? first : '0;

  logic [TRACK_W-1:0] take_index;
  logic [NUM_LAYERS-1:0] take_kept;

  always_comb begin
    take_index = '0;
    take_kept = '0;
    for (int position = 0; position < CELLS; position++) begin
      take_index = take_index | (first[position] ? cell_index[position] : '0);
      take_kept = take_kept | (first[position] ? cell_kept[position] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else if (open) begin
      req_valid <= cell_request != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (open && (cell_request != '0)) begin
      req_track <= take_index;
      req_mask <= take_kept;
    end
    if (req_ready) begin
      record_mask <= req_mask;
    end
  end

  // The checks also wait for the tile's reset pin, which holds from the start, so that a random
  // state before the first reset edge is not checked
  a_ready_only_when_asked: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_in_n)
    !req_ready || req_valid
  );

endmodule
