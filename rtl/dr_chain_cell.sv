// One cell of the systolic chain: a stored track and the token register towards the next cell.
// In the cycle a token passes, all six layers are compared with the stored track at once, and
// whichever side has the larger (residual, index) on a shared hit loses that layer. The cell
// always clears its own losses, and in the load pass the token's too. A free cell takes the
// first load token it sees. Once the kept mask is final the cell drops the track or asks for
// a refit, and a refit result waits in the pending residuals until the sweep is committed.
module dr_chain_cell
  import dr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic reset_in_n,

  input  logic ctrl_advance,
  input  logic ctrl_rotate,
  input  logic ctrl_drain,
  input  logic ctrl_commit,
  input  logic [2:0] min_hits,

  input  logic token_in_valid,
  input  token_t token_in,
  output logic token_out_valid,
  output token_t token_out,

  output logic request,
  input  logic take,
  output logic [TRACK_W-1:0] track_index,
  output logic [NUM_LAYERS-1:0] kept_mask,
  input  logic landing_valid,
  input  logic [TRACK_W-1:0] landing_track,
  input  logic [NUM_LAYERS*RESIDUAL_W-1:0] landing_residuals,

  output logic busy,
  output logic changed
);

  // Control pulses, registered in every cell to keep their fanout local
  logic advance;
  logic rotate;
  logic drain;
  logic commit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b0;
      rotate <= 1'b0;
      drain <= 1'b0;
      commit <= 1'b0;
    end else begin
      advance <= ctrl_advance;
      rotate <= ctrl_rotate;
      drain <= ctrl_drain;
      commit <= ctrl_commit;
    end
  end

  // Stored track
  logic occupied;
  logic alive;
  logic parity;
  logic [TRACK_W-1:0] index;
  logic [NUM_LAYERS-1:0] original;
  logic [NUM_LAYERS-1:0] kept;
  logic [NUM_LAYERS-1:0] fit;
  logic [NUM_LAYERS*HIT_ID_W-1:0] hit_ids;
  logic [NUM_LAYERS*RESIDUAL_W-1:0] residuals;
  logic [NUM_LAYERS*RESIDUAL_W-1:0] pending;
  logic pending_valid;
  logic waiting;
  logic final_mask;

  // Token register
  token_kind_t out_kind;
  logic out_last;
  logic out_turned;
  logic out_parity;
  logic [TRACK_W-1:0] out_index;
  logic [NUM_LAYERS-1:0] out_original;
  logic [NUM_LAYERS-1:0] out_kept;
  logic [NUM_LAYERS*HIT_ID_W-1:0] out_hit_ids;
  logic [NUM_LAYERS*RESIDUAL_W-1:0] out_residuals;

  // Token classes
  logic load_token;
  logic rotate_token;
  logic own_token;
  logic meet;
  logic capture;
  logic load_end;
  logic step;

  assign step = advance && !rotate && !drain;
  assign load_token = token_in_valid && (token_in.kind == KIND_LOAD);
  assign rotate_token = token_in_valid && (token_in.kind == KIND_ROTATE);
  assign own_token = rotate_token && occupied && alive && (token_in.index == index);
  assign meet = occupied && alive && (token_in.parity == parity) && (load_token || (rotate_token && !own_token));
  assign capture = !occupied && load_token;
  assign load_end = (token_in.kind == KIND_LOAD) && token_in.last;

  // Six layers compared side by side
  logic [NUM_LAYERS-1:0] same_hit;
  logic [NUM_LAYERS-1:0] lower_residual;
  logic [NUM_LAYERS-1:0] equal_residual;
  logic lower_index;
  logic [NUM_LAYERS-1:0] shared;
  logic [NUM_LAYERS-1:0] cell_wins;
  logic [NUM_LAYERS-1:0] cell_loses;
  logic [NUM_LAYERS-1:0] token_loses;

  assign lower_index = (token_in.kind == KIND_LOAD) || token_in.turned;

  always_comb begin
    for (int layer = 0; layer < NUM_LAYERS; layer++) begin
      same_hit[layer] = hit_ids[layer*HIT_ID_W +: HIT_ID_W] == token_in.hit_ids[layer*HIT_ID_W +: HIT_ID_W];
      lower_residual[layer] = residuals[layer*RESIDUAL_W +: RESIDUAL_W] < token_in.residuals[layer*RESIDUAL_W +: RESIDUAL_W];
      equal_residual[layer] = residuals[layer*RESIDUAL_W +: RESIDUAL_W] == token_in.residuals[layer*RESIDUAL_W +: RESIDUAL_W];
    end
  end

  assign shared = original & token_in.original & same_hit;
  assign cell_wins = lower_residual | (equal_residual & {NUM_LAYERS{lower_index}});
  assign cell_loses = meet ? (shared & ~cell_wins) : '0;
  assign token_loses = (meet && load_token) ? (shared & cell_wins) : '0;

  // Mask final: the event's last load token has passed or was taken here, or the own token is back
  logic mask_done;

  assign mask_done = step && ((occupied && alive && load_end) || (capture && token_in.last) || own_token);

  // End of sweep for this track
  logic enough_hits;
  logic mask_differs;

  assign enough_hits = count_hits(kept) >= min_hits;
  assign mask_differs = kept != fit;

  // A sweep's end takes over the pending residuals in the cycle the next rotation or drain starts
  logic [NUM_LAYERS*RESIDUAL_W-1:0] current_residuals;

  assign current_residuals = (commit && pending_valid) ? pending : residuals;

  // Control state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= 1'b0;
      alive <= 1'b0;
      final_mask <= 1'b0;
      request <= 1'b0;
      waiting <= 1'b0;
      pending_valid <= 1'b0;
      changed <= 1'b0;
      token_out_valid <= 1'b0;
      out_kind <= KIND_DRAIN;
      out_last <= 1'b0;
    end else begin
      final_mask <= mask_done;

      if (advance) begin
        if (drain) begin
          token_out_valid <= occupied && alive;
          out_kind <= KIND_DRAIN;
          out_last <= 1'b0;
          occupied <= 1'b0;
        end else if (rotate) begin
          token_out_valid <= occupied && alive;
          out_kind <= KIND_ROTATE;
          out_last <= 1'b0;
        end else begin
          token_out_valid <= token_in_valid && !capture && !own_token;
          out_kind <= token_in.kind;
          out_last <= token_in.last && !capture;
          if (capture) begin
            occupied <= 1'b1;
            alive <= 1'b1;
          end
        end
      end

      if (final_mask && !enough_hits) begin
        alive <= 1'b0;
        changed <= 1'b1;
      end else if (final_mask && mask_differs) begin
        request <= 1'b1;
        changed <= 1'b1;
      end else if (commit) begin
        changed <= 1'b0;
      end

      if (take) begin
        request <= 1'b0;
        waiting <= 1'b1;
      end

      if (landing_valid && waiting && (landing_track == index)) begin
        waiting <= 1'b0;
        pending_valid <= 1'b1;
      end else if (commit) begin
        pending_valid <= 1'b0;
      end
    end
  end

  // Track and token data
  always_ff @(posedge clk) begin
    if (advance) begin
      if (drain || rotate) begin
        out_turned <= 1'b0;
        out_parity <= parity;
        out_index <= index;
        out_original <= original;
        out_kept <= drain ? kept : original;
        out_hit_ids <= hit_ids;
        out_residuals <= current_residuals;
      end else begin
        out_turned <= token_in.turned;
        out_parity <= token_in.parity;
        out_index <= token_in.index;
        out_original <= token_in.original;
        out_kept <= token_in.kept & ~token_loses;
        out_hit_ids <= token_in.hit_ids;
        out_residuals <= token_in.residuals;
      end
    end

    // A free cell follows every passing token, so that its data registers need only the step
    // and the occupied flag as enable; what it holds counts only once it captures
    if (advance && rotate) begin
      kept <= original;
    end else if (step && !occupied) begin
      parity <= token_in.parity;
      index <= token_in.index;
      original <= token_in.original;
      kept <= token_in.kept;
      fit <= token_in.original;
      hit_ids <= token_in.hit_ids;
      residuals <= token_in.residuals;
    end else if (step) begin
      kept <= kept & ~cell_loses;
    end

    if (final_mask && enough_hits && mask_differs) begin
      fit <= kept;
    end

    if (landing_valid && waiting && (landing_track == index)) begin
      pending <= landing_residuals;
    end

    if (commit && pending_valid) begin
      residuals <= pending;
    end
  end

  assign token_out.kind = out_kind;
  assign token_out.last = out_last;
  assign token_out.turned = out_turned;
  assign token_out.parity = out_parity;
  assign token_out.index = out_index;
  assign token_out.original = out_original;
  assign token_out.kept = out_kept;
  assign token_out.hit_ids = out_hit_ids;
  assign token_out.residuals = out_residuals;

  assign track_index = index;
  assign kept_mask = kept;
  assign busy = final_mask || request || waiting;

  // At most one refit request in each sweep
  logic requested;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requested <= 1'b0;
    end else if (advance && (rotate || drain || capture)) begin
      requested <= 1'b0;
    end else if (final_mask && enough_hits && mask_differs) begin
      requested <= 1'b1;
    end
  end

  // The checks also wait for the tile's reset pin, which holds from the start, so that a random
  // state before the first reset edge is not checked
  a_index_order: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_in_n)
    !(step && meet) || (lower_index == (index < token_in.index))
  );

  a_one_request_per_sweep: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_in_n)
    !(final_mask && enough_hits && mask_differs) || !requested
  );

endmodule
