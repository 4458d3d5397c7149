// Survivor output. Draining tokens leave the ring in the west turn and come along the spine
// into a small queue, which holds back the ring when it fills. A survivor is read from the event buffer once a credit is there
// and the next entry is known, so that the end of the event can be flagged on its last beat.
// The record read back is merged with the token's kept mask, residuals and index and sent from
// the port registers at the east edge. An event without survivors sends one empty beat.
module dr_surv_out
  import dr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic tail_push,
  input  logic tail_valid,
  input  token_t tail_token,
  input  logic [1:0][SRAM_ADDRESS_W-1:0] drain_base,
  input  logic [1:0] drain_truncated,
  output logic ring_hold,

  output logic survivor_read,
  output logic survivor_read_copy,
  output logic [SRAM_ADDRESS_W-1:0] survivor_address,
  input  logic [RECORD_W-1:0] read_data,

  output logic drain_done,
  output logic drain_parity,
  output logic [TRACK_W-1:0] drain_last_index,

  output logic [RECORD_W-1:0] surv_data,
  output logic surv_valid,
  output logic surv_sop,
  output logic surv_eop,
  input  logic surv_credit,

  output logic count_events_out,
  output logic count_survivors_out,
  output logic idle
);

  localparam int DEPTH = 8;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = POINTER_W + 1;
  // The request reads the port one cycle later, and the record spends three more in the buffer
  // and one in the record register here
  localparam int READ_STAGES = 5;

  // Holding the ring takes two cycles to act, and with the tap register up to three more tokens
  // arrive by then; one more entry is kept spare
  localparam logic [COUNT_W-1:0] HOLD_LEVEL = COUNT_W'(DEPTH - 4);

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Tap register on the way from the west turn
  logic tap_push;
  logic tap_valid;
  logic tap_parity;
  logic [TRACK_W-1:0] tap_index;
  logic [NUM_LAYERS-1:0] tap_kept;
  logic [NUM_LAYERS*RESIDUAL_W-1:0] tap_residuals;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tap_push <= 1'b0;
    end else begin
      tap_push <= tail_push;
    end
  end

  always_ff @(posedge clk) begin
    tap_valid <= tail_valid;
    tap_parity <= tail_token.parity;
    tap_index <= tail_token.index;
    tap_kept <= tail_token.kept;
    tap_residuals <= tail_token.residuals;
  end

  typedef struct packed {
    logic marker;
    logic truncated;
    logic parity;
    logic [SRAM_ADDRESS_W-1:0] address;
    logic [TRACK_W-1:0] index;
    logic [NUM_LAYERS-1:0] kept;
    logic [NUM_LAYERS*RESIDUAL_W-1:0] residuals;
  } entry_t;

  // Drain queue
  entry_t queue [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0] count;
  entry_t incoming;
  entry_t first;
  entry_t second;
  logic pop;

  always_comb begin
    incoming.marker = !tap_valid;
    incoming.truncated = drain_truncated[tap_parity];
    incoming.parity = tap_parity;
    incoming.address = drain_base[tap_parity] + SRAM_ADDRESS_W'(tap_index);
    incoming.index = tap_index;
    incoming.kept = tap_kept;
    incoming.residuals = tap_residuals;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (tap_push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + COUNT_W'(tap_push) - COUNT_W'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (tap_push) begin
      queue[write_pointer] <= incoming;
    end
  end

  assign first = queue[read_pointer];
  assign second = queue[read_pointer + 1'b1];
  assign ring_hold = count >= HOLD_LEVEL;

  // Credits
  logic credit_in;
  logic [7:0] credits;
  logic issue;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_in <= 1'b0;
      credits <= '0;
    end else begin
      credit_in <= surv_credit;
      credits <= credits + 8'(credit_in) - 8'(issue);
    end
  end

  // Issue: a survivor once its successor is known, or the event's end
  logic any_sent;
  logic issue_survivor;
  logic issue_empty;
  logic close_event;

  assign issue_survivor = (count >= COUNT_W'(2)) && !first.marker && (credits != '0);
  assign issue_empty = (count != '0) && first.marker && !any_sent && (credits != '0);
  assign close_event = (count != '0) && first.marker && (any_sent || (credits != '0));
  assign issue = issue_survivor || issue_empty;
  assign pop = issue_survivor || close_event;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      any_sent <= 1'b0;
      survivor_read <= 1'b0;
      survivor_read_copy <= 1'b0;
      drain_done <= 1'b0;
    end else begin
      if (close_event) begin
        any_sent <= 1'b0;
      end else if (issue_survivor) begin
        any_sent <= 1'b1;
      end
      survivor_read <= issue_survivor;
      survivor_read_copy <= issue_survivor;
      drain_done <= close_event;
    end
  end

  always_ff @(posedge clk) begin
    survivor_address <= first.address;
    drain_parity <= first.parity;
    drain_last_index <= first.index;
  end

  // Beat pipeline alongside the read
  logic [READ_STAGES-1:0] beat_valid;
  logic beat_empty [READ_STAGES];
  logic beat_sop [READ_STAGES];
  logic beat_eop [READ_STAGES];
  entry_t beat_entry [READ_STAGES];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= {beat_valid[READ_STAGES-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    beat_empty[0] <= issue_empty;
    beat_sop[0] <= issue_empty || !any_sent;
    beat_eop[0] <= issue_empty || second.marker;
    beat_entry[0] <= first;
    for (int stage = 1; stage < READ_STAGES; stage++) begin
      beat_empty[stage] <= beat_empty[stage-1];
      beat_sop[stage] <= beat_sop[stage-1];
      beat_eop[stage] <= beat_eop[stage-1];
      beat_entry[stage] <= beat_entry[stage-1];
    end
  end

  // Merge with the record, registered first after its way along the spine
  logic [RECORD_W-1:0] record;
  logic [RECORD_W-1:0] merged;

  always_ff @(posedge clk) begin
    if (beat_valid[READ_STAGES-2]) begin
      record <= read_data;
    end
  end

  entry_t last_entry;

  assign last_entry = beat_entry[READ_STAGES-1];

  always_comb begin
    merged = record;
    for (int layer = 0; layer < NUM_LAYERS; layer++) begin
      merged[layer*LAYER_STRIDE + RESIDUAL_OFFSET +: RESIDUAL_W] = last_entry.residuals[layer*RESIDUAL_W +: RESIDUAL_W];
    end
    merged[MASK_OFFSET +: NUM_LAYERS] = last_entry.kept;
    merged[INDEX_OFFSET +: 8] = 8'(last_entry.index);
    merged[EMPTY_BIT] = 1'b0;
    merged[TRUNCATED_BIT] = last_entry.truncated;
    if (beat_empty[READ_STAGES-1]) begin
      merged = '0;
      merged[EMPTY_BIT] = 1'b1;
      merged[TRUNCATED_BIT] = last_entry.truncated;
    end
  end

  // East port registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      surv_valid <= 1'b0;
      surv_sop <= 1'b0;
      surv_eop <= 1'b0;
      surv_data <= '0;
      count_events_out <= 1'b0;
      count_survivors_out <= 1'b0;
    end else begin
      surv_valid <= beat_valid[READ_STAGES-1];
      surv_sop <= beat_valid[READ_STAGES-1] && beat_sop[READ_STAGES-1];
      surv_eop <= beat_valid[READ_STAGES-1] && beat_eop[READ_STAGES-1];
      if (beat_valid[READ_STAGES-1]) begin
        surv_data <= merged;
      end
      count_events_out <= beat_valid[READ_STAGES-1] && beat_eop[READ_STAGES-1];
      count_survivors_out <= beat_valid[READ_STAGES-1] && !beat_empty[READ_STAGES-1];
    end
  end

  assign idle = (count == '0) && (beat_valid == '0) && !surv_valid;

  a_queue_room: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_n)
    !tap_push || (count < COUNT_W'(DEPTH)) || pop
  );

endmodule
