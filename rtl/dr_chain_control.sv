// Chain control: takes beats from the input buffer, runs the load pass and the sweeps of one
// event, and starts its drain. A new event sends its configuration snapshot to the tiles on the
// refit bus, ahead of all its refit records, and each candidate then goes into the head and into
// the event buffer in the same cycle. A sweep ends one ring length after its last token, once
// every refit it asked for has landed; the tiles then take over their pending residuals, and the
// control starts the next rotation or the drain. Control pulses reach the tiles one register
// later than they leave here, so the top's own ring registers use copies delayed by one cycle.
module dr_chain_control
  import dr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Input buffer
  input  logic head_valid,
  input  logic head_sop,
  input  logic head_eop,
  input  logic inbuf_empty,
  input  logic credits_held,
  output logic pop,
  output logic take_loading,
  output logic take_open,
  output logic take_advance,
  output logic take_drain,
  output logic take_space,

  // Configuration registers
  input  logic [2:0] cfg_min_hits,
  input  logic [1:0] cfg_max_sweeps,
  input  logic [191:0] cfg_layer_geom,
  input  logic [191:0] cfg_layer_err,
  output logic config_send,
  output logic [RECORD_W-1:0] config_beat,

  // Tiles
  output logic ctrl_advance,
  output logic ctrl_rotate,
  output logic ctrl_drain,
  output logic ctrl_commit,
  input  logic [NUM_TILES-1:0] status_busy,
  input  logic [NUM_TILES-1:0] status_changed,

  // Head, with the tiles' timing
  output logic ring_advance,
  output logic ring_drain,
  output logic insert_candidate,
  output logic insert_marker,
  output logic [TRACK_W-1:0] insert_index,
  output logic insert_parity,
  output logic insert_last,

  // Event buffer
  input  logic survivor_read,
  input  logic writes_waiting,
  input  logic writes_full,
  output logic candidate_write,
  output logic [SRAM_ADDRESS_W-1:0] candidate_address,
  output logic [SRAM_ADDRESS_W-1:0] sweep_base,
  input  logic refit_idle,

  // Survivor output
  input  logic ring_hold,
  output logic [1:0][SRAM_ADDRESS_W-1:0] drain_base,
  output logic [1:0] drain_truncated,
  input  logic drain_done,
  input  logic drain_parity,
  input  logic [TRACK_W-1:0] drain_last_index,
  input  logic output_idle,

  // MBIST
  input  logic mbist_request,
  input  logic mbist_select,
  output logic mbist_grant,

  // Counters and status
  output logic count_events_in,
  output logic count_candidates_in,
  output logic count_candidates_dropped,
  output logic count_candidates_outside,
  output logic count_events_truncated,
  output logic count_sweeps,
  output logic event_in_chain
);

  localparam int COUNT_W = TRACK_W + 1;

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Tile status, registered here after its way along the spine, one register for each tile
  logic [NUM_TILES-1:0] busy_tiles;
  logic [NUM_TILES-1:0] changed_tiles;
  logic tiles_busy;
  logic tiles_changed;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy_tiles <= '0;
      changed_tiles <= '0;
    end else begin
      busy_tiles <= status_busy;
      changed_tiles <= status_changed;
    end
  end

  assign tiles_busy = |busy_tiles;
  assign tiles_changed = |changed_tiles;

  localparam logic [COUNT_W-1:0] LAST_SLOT = COUNT_W'(CAPACITY - 1);
  localparam int TIMER_W = $clog2(RING_SLOTS + 8);

  // Advances until every mask of a sweep is final. The load's last token is in the head after
  // its insertion and meets the last cell (three slots before the head) RING_SLOTS - 3 advances
  // later. A rotation's own tokens are back RING_SLOTS advances after the copy, which the tiles
  // make two cycles after the control ends the sweep. The status registers here show a final
  // mask three cycles after its compare, which the two cycles of SETTLE cover.
  localparam logic [TIMER_W-1:0] LOAD_ADVANCES = TIMER_W'(RING_SLOTS - 2);
  localparam logic [TIMER_W-1:0] ROTATE_ADVANCES = TIMER_W'(RING_SLOTS + 2);

  typedef enum logic [2:0] {
    IDLE = 3'd0,
    LOAD = 3'd1,
    PASS = 3'd2,
    SETTLE = 3'd3,
    WAIT = 3'd4,
    REFITS = 3'd5
  } state_t;

  state_t state;
  logic [TIMER_W-1:0] timer;

  // Event at the input and in the chain
  logic open;
  logic [COUNT_W-1:0] count;
  logic parity;
  logic next_parity;
  logic truncated;
  logic [SRAM_ADDRESS_W-1:0] base;
  logic [1:0] sweep;
  logic [1:0] max_sweeps;

  // Event buffer occupancy: halves by parity, or a count of records in the ring
  logic [1:0] half_busy;
  logic [SRAM_ADDRESS_W:0] used;
  logic [SRAM_ADDRESS_W-1:0] next_base;
  logic space;
  logic buffer_idle;

  assign space = RING_BUFFER ? (used < (SRAM_ADDRESS_W + 1)'(SRAM_WORDS)) : 1'b1;
  assign buffer_idle = (half_busy == '0) && (used == '0) && !writes_waiting;

  // Drain marker contents: the event's parity and last index, used to free its records
  logic drain_marker_parity;
  logic [TRACK_W-1:0] drain_marker_index;

  // End of a sweep: the tiles take over their pending residuals and, in the same cycle, start
  // the next rotation or the drain
  logic sweep_done;
  logic go_on;
  logic issue_rotate;
  logic issue_drain;
  logic chain_free;

  assign sweep_done = (state == REFITS) && !tiles_busy && refit_idle && !ring_hold;
  assign go_on = tiles_changed && (sweep < max_sweeps);
  assign issue_rotate = sweep_done && go_on;
  assign issue_drain = sweep_done && !go_on;
  assign chain_free = (state == IDLE) || issue_drain;

  // Beats at the head of the input buffer
  logic start;
  logic store;
  logic first_store;
  logic close_with_marker;
  logic close_plain;
  logic drop_past;
  logic drop_outside;
  logic last_store;

  assign start = chain_free && head_valid && head_sop && !open && !mbist_grant && !mbist_select
                 && (RING_BUFFER || !half_busy[next_parity]);
  assign first_store = (state == LOAD) && !open;
  assign store = (state == LOAD) && head_valid && (first_store || !head_sop) && ring_advance && !ring_drain
                 && !(survivor_read && writes_full) && space;
  assign last_store = head_eop || (count == LAST_SLOT);
  assign close_with_marker = (state == LOAD) && head_valid && open && head_sop && ring_advance && !ring_drain;
  assign close_plain = (state != LOAD) && head_valid && open && head_sop;
  assign drop_past = (state != LOAD) && head_valid && open && !head_sop;
  assign drop_outside = head_valid && !open && !head_sop;
  assign pop = store || drop_past || drop_outside;
  assign config_send = start;

  assign insert_candidate = store;
  assign insert_marker = close_with_marker;
  assign insert_index = ring_drain ? drain_marker_index : TRACK_W'(count);
  assign insert_parity = ring_drain ? drain_marker_parity : parity;
  assign insert_last = last_store;
  assign candidate_write = store;
  assign candidate_address = base + SRAM_ADDRESS_W'(count);
  assign sweep_base = base;

  // Next values of the registers that decide a take, so that the input buffer can keep copies
  logic open_next;
  logic loading_next;
  logic [SRAM_ADDRESS_W:0] used_next;

  always_comb begin
    open_next = open;
    if (store) begin
      open_next = !head_eop;
    end else if (close_with_marker || close_plain || (drop_past && head_eop)) begin
      open_next = 1'b0;
    end
  end

  assign loading_next = start || ((state == LOAD) && !(store && last_store) && !close_with_marker);
  assign used_next = used + (SRAM_ADDRESS_W + 1)'(store)
                     - (drain_done ? (SRAM_ADDRESS_W + 1)'(drain_last_index) + 1'b1 : '0);

  // The input buffer takes its beats on copies of these registers, placed by it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      take_loading <= 1'b0;
      take_open <= 1'b0;
      take_advance <= 1'b0;
      take_drain <= 1'b0;
      take_space <= 1'b1;
    end else begin
      take_loading <= loading_next;
      take_open <= open_next;
      take_advance <= ctrl_advance;
      take_drain <= ctrl_drain;
      take_space <= RING_BUFFER ? (used_next < (SRAM_ADDRESS_W + 1)'(SRAM_WORDS)) : 1'b1;
    end
  end

  // Advance and control pulses
  logic advance_next;

  assign advance_next = !ring_hold;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ctrl_advance <= 1'b0;
      ctrl_rotate <= 1'b0;
      ctrl_drain <= 1'b0;
      ctrl_commit <= 1'b0;
      ring_advance <= 1'b0;
      ring_drain <= 1'b0;
    end else begin
      ctrl_advance <= advance_next;
      ctrl_rotate <= issue_rotate;
      ctrl_drain <= issue_drain;
      ctrl_commit <= sweep_done;
      ring_advance <= ctrl_advance;
      ring_drain <= ctrl_drain;
    end
  end

  // Sequence of one event
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      timer <= '0;
      sweep <= '0;
      max_sweeps <= MAX_SWEEPS_RESET;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= LOAD;
            max_sweeps <= cfg_max_sweeps;
          end
        end
        LOAD: begin
          sweep <= 2'd1;
          if ((store && last_store) || close_with_marker) begin
            state <= PASS;
            timer <= LOAD_ADVANCES;
          end
        end
        PASS: begin
          if (ring_advance) begin
            timer <= timer - 1'b1;
            if (timer == TIMER_W'(1)) begin
              state <= SETTLE;
            end
          end
        end
        SETTLE: begin
          state <= WAIT;
        end
        WAIT: begin
          state <= REFITS;
        end
        REFITS: begin
          if (issue_rotate) begin
            state <= PASS;
            timer <= ROTATE_ADVANCES;
            sweep <= sweep + 2'd1;
          end else if (issue_drain) begin
            state <= start ? LOAD : IDLE;
          end
          if (start) begin
            max_sweeps <= cfg_max_sweeps;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Event bookkeeping
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open <= 1'b0;
      count <= '0;
      parity <= 1'b0;
      next_parity <= 1'b0;
      truncated <= 1'b0;
      base <= '0;
      next_base <= '0;
      drain_base <= '0;
      drain_truncated <= '0;
      drain_marker_parity <= 1'b0;
      drain_marker_index <= '0;
    end else begin
      if (start) begin
        count <= '0;
        truncated <= 1'b0;
        parity <= next_parity;
        next_parity <= !next_parity;
        base <= RING_BUFFER ? next_base : {next_parity, {(SRAM_ADDRESS_W - 1){1'b0}}};
      end

      open <= open_next;

      if (store) begin
        count <= count + 1'b1;
        if ((count == LAST_SLOT) && !head_eop) begin
          truncated <= 1'b1;
        end
        if (last_store) begin
          next_base <= base + SRAM_ADDRESS_W'(count + 1'b1);
        end
      end else if (close_with_marker) begin
        truncated <= 1'b1;
        next_base <= base + SRAM_ADDRESS_W'(count);
      end

      // Kept by parity: the next event's drain can start before this one's last token has left
      if (issue_drain) begin
        drain_base[parity] <= base;
        drain_truncated[parity] <= truncated;
        drain_marker_parity <= parity;
        drain_marker_index <= TRACK_W'(count - 1'b1);
      end
    end
  end

  // Buffer occupancy
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      half_busy <= '0;
      used <= '0;
    end else if (RING_BUFFER) begin
      used <= used_next;
    end else begin
      if (store && first_store) begin
        half_busy[parity] <= 1'b1;
      end
      if (drain_done) begin
        half_busy[drain_parity] <= 1'b0;
      end
    end
  end

  // MBIST takes the port only with everything idle, and keeps it while it asks
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mbist_grant <= 1'b0;
    end else begin
      mbist_grant <= mbist_request && (mbist_grant || (credits_held && inbuf_empty && (state == IDLE) && !open
                                                       && buffer_idle && output_idle && refit_idle));
    end
  end

  // Configuration beat
  always_comb begin
    config_beat = '0;
    config_beat[LAYER_GEOM_OFFSET +: 192] = cfg_layer_geom;
    config_beat[LAYER_ERR_OFFSET +: 192] = cfg_layer_err;
    config_beat[MIN_HITS_OFFSET +: 3] = cfg_min_hits;
    config_beat[MAX_SWEEPS_OFFSET +: 2] = cfg_max_sweeps;
  end

  // Counter pulses
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_events_in <= 1'b0;
      count_candidates_in <= 1'b0;
      count_candidates_dropped <= 1'b0;
      count_candidates_outside <= 1'b0;
      count_events_truncated <= 1'b0;
      count_sweeps <= 1'b0;
    end else begin
      count_events_in <= store && first_store;
      count_candidates_in <= store;
      count_candidates_dropped <= drop_past;
      count_candidates_outside <= drop_outside;
      count_events_truncated <= (store && (count == LAST_SLOT) && !head_eop) || close_with_marker;
      count_sweeps <= sweep_done;
    end
  end

  assign event_in_chain = (state != IDLE) || open || !buffer_idle || !output_idle;

  // Each held-back write stands for a survivor read that met a candidate, and the previous event has
  // at most RING_SLOTS - 12 survivors, so the port has at least 14 free cycles to spare for the
  // queue between an event's last candidate and the end of its first sweep. Its survivor reads and
  // the next use of its records then follow its writes.
  a_writes_done_at_sweep_end: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_n)
    !sweep_done || !writes_waiting
  );

  a_store_in_capacity: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_n)
    !store || (count <= LAST_SLOT)
  );

endmodule
