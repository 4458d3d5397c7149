// Refit requests of the eight tiles, registered at the spine and served round robin in the port
// cycles that survivor reads and candidate writes leave free. The winner's ready is registered,
// so that the tile sees it in the cycle its record read holds the port. The record is read
// three cycles later and goes out on the 512-bit refit bus through two spine stages, with one
// valid for each tile. The configuration beat takes the same bus, to every tile at once.
module dr_refit_arbiter
  import dr_pkg::*;
#(
  parameter int COLUMNS = NUM_TILES / 2
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [NUM_TILES-1:0] req_valid,
  input  logic [NUM_TILES-1:0][TRACK_W-1:0] req_track,
  input  logic [NUM_TILES-1:0][NUM_LAYERS-1:0] req_mask,
  output logic [NUM_TILES-1:0] req_ready,

  input  logic port_taken,
  input  logic [SRAM_ADDRESS_W-1:0] sweep_base,
  output logic refit_read,
  output logic [SRAM_ADDRESS_W-1:0] refit_address,
  input  logic [RECORD_W-1:0] read_data,

  input  logic config_send,
  input  logic [RECORD_W-1:0] config_beat,

  output logic [NUM_TILES-1:0] rec_valid,
  output logic [COLUMNS-1:0] rec_config,
  output logic [COLUMNS-1:0][TRACK_W-1:0] rec_track,
  output logic [COLUMNS-1:0][RECORD_W-1:0] rec_data,

  output logic count_refits_one,
  output logic count_refits_two,
  output logic idle
);

  localparam int TILE_W = $clog2(NUM_TILES);
  localparam int READ_STAGES = 3;

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Requests at the spine, with their record addresses added up here already
  logic [NUM_TILES-1:0] request;
  logic [NUM_TILES-1:0][TRACK_W-1:0] request_track;
  logic [NUM_TILES-1:0][NUM_LAYERS-1:0] request_mask;
  logic [NUM_TILES-1:0][SRAM_ADDRESS_W-1:0] request_address;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request <= '0;
    end else begin
      request <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_track <= req_track;
    request_mask <= req_mask;
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      request_address[tile] <= sweep_base + SRAM_ADDRESS_W'(req_track[tile]);
    end
  end

  // Round robin. A granted request is seen here for three more cycles before the tile's next one,
  // and skipping it for those cycles also keeps one tile's records four cycles apart.
  logic [NUM_TILES-1:0] granted_1;
  logic [NUM_TILES-1:0] granted_2;
  logic [NUM_TILES-1:0] granted_3;
  logic [NUM_TILES-1:0] eligible;
  logic [TILE_W-1:0] first;
  logic [TILE_W-1:0] winner;
  logic found;

  assign eligible = request & ~granted_1 & ~granted_2 & ~granted_3;

  always_comb begin
    winner = first;
    found = 1'b0;
    for (int offset = NUM_TILES - 1; offset >= 0; offset--) begin
      if (eligible[TILE_W'(32'(first) + offset)]) begin
        winner = TILE_W'(32'(first) + offset);
        found = 1'b1;
      end
    end
  end

  logic grant;
  logic [NUM_TILES-1:0] grant_vector;

  assign grant = found && !port_taken && !config_send;
  assign grant_vector = grant ? (NUM_TILES'(1) << winner) : '0;
  assign refit_read = grant;
  assign refit_address = request_address[winner];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first <= '0;
      granted_1 <= '0;
      granted_2 <= '0;
      granted_3 <= '0;
      req_ready <= '0;
    end else begin
      if (grant) begin
        first <= winner + 1'b1;
      end
      granted_1 <= grant_vector;
      granted_2 <= granted_1;
      granted_3 <= granted_2;
      req_ready <= grant_vector;
    end
  end

  // Read pipeline up to the read registers of the macros
  logic [READ_STAGES-1:0] read_valid;
  logic [TILE_W-1:0] read_tile [READ_STAGES];
  logic [TRACK_W-1:0] read_track [READ_STAGES];
  logic [NUM_LAYERS-1:0] read_mask [READ_STAGES];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[READ_STAGES-2:0], grant};
    end
  end

  always_ff @(posedge clk) begin
    read_tile[0] <= winner;
    read_track[0] <= request_track[winner];
    read_mask[0] <= request_mask[winner];
    for (int stage = 1; stage < READ_STAGES; stage++) begin
      read_tile[stage] <= read_tile[stage-1];
      read_track[stage] <= read_track[stage-1];
      read_mask[stage] <= read_mask[stage-1];
    end
  end

  logic record_ready;
  logic [TILE_W-1:0] record_tile;
  logic [TRACK_W-1:0] record_track;
  logic [NUM_LAYERS-1:0] record_mask;

  assign record_ready = read_valid[READ_STAGES-1];
  assign record_tile = read_tile[READ_STAGES-1];
  assign record_track = read_track[READ_STAGES-1];
  assign record_mask = read_mask[READ_STAGES-1];

  // Refits by the number of hits removed
  logic [2:0] removed;

  assign removed = count_hits(read_data[MASK_OFFSET +: NUM_LAYERS] & ~record_mask);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_refits_one <= 1'b0;
      count_refits_two <= 1'b0;
    end else begin
      count_refits_one <= record_ready && (removed == 3'd1);
      count_refits_two <= record_ready && (removed == 3'd2);
    end
  end

  // Spine stages. The second is built once for each tile column, over the column, and column c
  // feeds tile c in the top row and tile 7 - c in the bottom row.
  logic [NUM_TILES-1:0] spine_valid;
  logic spine_config;
  logic [TRACK_W-1:0] spine_track;
  logic [RECORD_W-1:0] spine_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      spine_valid <= '0;
      spine_config <= 1'b0;
      rec_valid <= '0;
      rec_config <= '0;
    end else begin
      if (config_send) begin
        spine_valid <= '1;
      end else begin
        spine_valid <= record_ready ? (NUM_TILES'(1) << record_tile) : '0;
      end
      spine_config <= config_send;
      rec_valid <= spine_valid;
      rec_config <= {COLUMNS{spine_config}};
    end
  end

  // The bus only moves with a record or the configuration beat
  always_ff @(posedge clk) begin
    if (config_send || record_ready) begin
      spine_track <= record_track;
      spine_data <= config_send ? config_beat : read_data;
    end
  end

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    always_ff @(posedge clk) begin
      if (spine_valid[column] || spine_valid[NUM_TILES-1-column]) begin
        rec_track[column] <= spine_track;
        rec_data[column] <= spine_data;
      end
    end
  end

  assign idle = (read_valid == '0) && (spine_valid == '0) && (rec_valid == '0);

  a_config_alone: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_n)
    !config_send || ((read_valid == '0) && (request == '0) && (req_valid == '0))
  );

endmodule
