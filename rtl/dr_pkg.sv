// Sizes, record layout and chain token of the duplicate-removal block
package dr_pkg;

  // Chain cells per tile: 6, or another size from 6 to 18 given on the command line
`ifdef DR_CELLS_PER_TILE
  localparam int CELLS_PER_TILE = `DR_CELLS_PER_TILE;
`else
  localparam int CELLS_PER_TILE = 6;
`endif

  localparam int NUM_TILES = 8;
  localparam int CAPACITY = NUM_TILES * CELLS_PER_TILE;
  localparam int TRACK_W = $clog2(CAPACITY);
  localparam int INBUF_DEPTH = 8;

  // Above 128 records an event no longer fits one half of the buffer, which is then a ring
  localparam bit RING_BUFFER = (CAPACITY > 128);
  localparam int SRAM_WORDS = 256;
  localparam int SRAM_ADDRESS_W = 8;

  // Ring slots: a boundary register in every tile, the head, the east turn, the tail and one
  // register half way round the west turn
  localparam int RING_SLOTS = NUM_TILES * (CELLS_PER_TILE + 1) + 4;

  // Record layout
  localparam int RECORD_W = 512;
  localparam int NUM_LAYERS = 6;
  localparam int HIT_ID_W = 12;
  localparam int RESIDUAL_W = 12;
  localparam int LAYER_STRIDE = 56;
  localparam int HIT_ID_OFFSET = 0;
  localparam int RESIDUAL_OFFSET = 44;
  localparam int MASK_OFFSET = 336;
  localparam int INDEX_OFFSET = 502;
  localparam int EMPTY_BIT = 510;
  localparam int TRUNCATED_BIT = 511;

  // Configuration beat on the refit bus
  localparam int LAYER_GEOM_OFFSET = 0;
  localparam int LAYER_ERR_OFFSET = 192;
  localparam int MIN_HITS_OFFSET = 384;
  localparam int MAX_SWEEPS_OFFSET = 388;
  localparam logic [2:0] MIN_HITS_RESET = 3'd4;
  localparam logic [1:0] MAX_SWEEPS_RESET = 2'd3;


  // Token kinds; a token slot without a track can still carry the last flag as a marker
  typedef enum logic [1:0] {
    KIND_LOAD = 2'd1,
    KIND_ROTATE = 2'd2,
    KIND_DRAIN = 2'd3
  } token_kind_t;

  // A rotating token is marked when it turns at the head: it then comes from a higher index
  // than every cell it meets, and below the head from a lower one, so no index compare is needed
  typedef struct packed {
    token_kind_t kind;
    logic last;
    logic turned;
    logic parity;
    logic [TRACK_W-1:0] index;
    logic [NUM_LAYERS-1:0] original;
    logic [NUM_LAYERS-1:0] kept;
    logic [NUM_LAYERS*HIT_ID_W-1:0] hit_ids;
    logic [NUM_LAYERS*RESIDUAL_W-1:0] residuals;
  } token_t;

  localparam int TOKEN_W = $bits(token_t);

  function automatic logic [2:0] count_hits(input logic [NUM_LAYERS-1:0] mask);
    logic [2:0] total;
    total = '0;
    for (int layer = 0; layer < NUM_LAYERS; layer++) begin
      total = total + 3'(mask[layer]);
    end
    return total;
  endfunction

  function automatic logic [NUM_LAYERS*HIT_ID_W-1:0] record_hit_ids(input logic [RECORD_W-1:0] record);
    logic [NUM_LAYERS*HIT_ID_W-1:0] ids;
    for (int layer = 0; layer < NUM_LAYERS; layer++) begin
      ids[layer*HIT_ID_W +: HIT_ID_W] = record[layer*LAYER_STRIDE + HIT_ID_OFFSET +: HIT_ID_W];
    end
    return ids;
  endfunction

  function automatic logic [NUM_LAYERS*RESIDUAL_W-1:0] record_residuals(input logic [RECORD_W-1:0] record);
    logic [NUM_LAYERS*RESIDUAL_W-1:0] residuals;
    for (int layer = 0; layer < NUM_LAYERS; layer++) begin
      residuals[layer*RESIDUAL_W +: RESIDUAL_W] = record[layer*LAYER_STRIDE + RESIDUAL_OFFSET +: RESIDUAL_W];
    end
    return residuals;
  endfunction

endpackage
