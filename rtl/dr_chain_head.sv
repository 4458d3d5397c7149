// Head and tail of the ring in the west strip. The tail register takes the last tile's token and
// the turn register carries it half way up the west turn. From there a rotating token turns into
// the head register, and a draining token or the drain marker leaves towards the survivor output.
// Otherwise the head takes what the chain control inserts: a new candidate, the end-of-load
// marker or the drain marker.
module dr_chain_head
  import dr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic advance,
  input  logic drain,

  input  logic insert_candidate,
  input  logic insert_marker,
  input  logic [RECORD_W-1:0] candidate_record,
  input  logic [TRACK_W-1:0] insert_index,
  input  logic insert_parity,
  input  logic insert_last,

  output logic head_valid,
  output logic [TOKEN_W-1:0] head_token,

  input  logic tail_in_valid,
  input  logic [TOKEN_W-1:0] tail_in_token,
  output logic turn_valid,
  output token_t turn_token,
  output logic turn_push
);

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Tail and turn registers
  logic tail_valid;
  logic [2:0] tail_flags;
  logic [TOKEN_W-4:0] tail_payload;
  logic [2:0] turn_flags;
  logic [TOKEN_W-4:0] turn_payload;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail_valid <= 1'b0;
      tail_flags <= {KIND_DRAIN, 1'b0};
      turn_valid <= 1'b0;
      turn_flags <= {KIND_DRAIN, 1'b0};
    end else if (advance) begin
      tail_valid <= tail_in_valid;
      tail_flags <= tail_in_token[TOKEN_W-1 -: 3];
      turn_valid <= tail_valid;
      turn_flags <= tail_flags;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      tail_payload <= tail_in_token[TOKEN_W-4:0];
      turn_payload <= tail_payload;
    end
  end

  assign turn_token = {turn_flags, turn_payload};

  logic turning;

  assign turning = turn_valid && (turn_token.kind == KIND_ROTATE);
  assign turn_push = advance && (turn_token.kind == KIND_DRAIN) && (turn_valid || turn_token.last);

  // New candidate token
  token_t candidate;
  logic [NUM_LAYERS-1:0] candidate_mask;

  assign candidate_mask = candidate_record[MASK_OFFSET +: NUM_LAYERS];

  always_comb begin
    candidate.kind = KIND_LOAD;
    candidate.last = insert_last;
    candidate.turned = 1'b0;
    candidate.parity = insert_parity;
    candidate.index = insert_index;
    candidate.original = candidate_mask;
    candidate.kept = candidate_mask;
    candidate.hit_ids = record_hit_ids(candidate_record);
    candidate.residuals = record_residuals(candidate_record);
  end

  // Head register
  logic next_valid;
  token_t next_token;

  always_comb begin
    next_valid = 1'b0;
    next_token = candidate;
    next_token.last = 1'b0;
    if (turning) begin
      next_valid = 1'b1;
      next_token = turn_token;
      next_token.turned = 1'b1;
    end else if (drain) begin
      next_token.kind = KIND_DRAIN;
      next_token.last = 1'b1;
    end else if (insert_candidate) begin
      next_valid = 1'b1;
      next_token.last = insert_last;
    end else if (insert_marker) begin
      next_token.last = 1'b1;
    end
  end

  logic [2:0] head_flags;
  logic [TOKEN_W-4:0] head_payload;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      head_flags <= {KIND_DRAIN, 1'b0};
    end else if (advance) begin
      head_valid <= next_valid;
      head_flags <= {next_token.kind, next_token.last};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      head_payload <= next_token[TOKEN_W-4:0];
    end
  end

  assign head_token = {head_flags, head_payload};

  a_turn_alone: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_n)
    !(advance && turning) || !(drain || insert_candidate || insert_marker)
  );

  a_insert_alone: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_n)
    !(drain && (insert_candidate || insert_marker))
  );

  a_insert_on_advance: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_n)
    !(insert_candidate || insert_marker || drain) || advance
  );

endmodule
