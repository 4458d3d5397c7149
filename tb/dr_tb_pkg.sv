// Bench types, record fields and the SRAM fault setting
package dr_tb_pkg;

  // SRAM fault, read by every macro model
  bit fault_enable = 1'b0;
  int fault_macro = 0;
  int fault_address = 0;
  int fault_bit = 0;
  bit fault_value = 1'b0;

  localparam int CELLS = dr_pkg::CELLS_PER_TILE;
  localparam int CAPACITY = 8 * CELLS;
  localparam int INBUF_DEPTH = 8;
  localparam int LAYERS = 6;

  // candidate stream items
  localparam int ITEM_BEAT = 0;
  localparam int ITEM_GAP = 1;
  localparam int ITEM_CFG = 2;
  localparam int ITEM_DRAIN = 3;

  typedef struct packed {
    logic [1:0]   kind;
    logic         sop;
    logic         eop;
    logic [511:0] data;
    logic [31:0]  count;
    logic [11:0]  address;
    logic [31:0]  value;
  } stim_item_t;

  typedef struct packed {
    logic         sop;
    logic         eop;
    logic [511:0] data;
  } surv_beat_t;

  // counters, in address order from 0x080
  localparam int COUNTERS = 10;
  localparam logic [11:0] COUNTER_BASE = 12'h080;

  function automatic string counter_name(input int number);
    case (number)
      0: return "EVENTS_IN";
      1: return "CANDIDATES_IN";
      2: return "CANDIDATES_DROPPED";
      3: return "CANDIDATES_OUTSIDE";
      4: return "EVENTS_TRUNCATED";
      5: return "EVENTS_OUT";
      6: return "SURVIVORS_OUT";
      7: return "REFITS_ONE";
      8: return "REFITS_TWO";
      9: return "SWEEPS";
      default: return "";
    endcase
  endfunction

  function automatic int counter_number(input string name);
    for (int number = 0; number < COUNTERS; number++) begin
      if (counter_name(number) == name) return number;
    end
    return -1;
  endfunction

  // record fields
  function automatic logic [11:0] hit_id(input logic [511:0] record, input int layer);
    return record[56 * layer +: 12];
  endfunction

  function automatic logic [11:0] residual(input logic [511:0] record, input int layer);
    return record[56 * layer + 44 +: 12];
  endfunction

  function automatic logic [5:0] hit_mask(input logic [511:0] record);
    return record[341:336];
  endfunction

  function automatic int popcount(input logic [5:0] mask);
    int total = 0;
    for (int layer = 0; layer < LAYERS; layer++) total += int'(mask[layer]);
    return total;
  endfunction

endpackage
