// One tile of the chain: CELLS_PER_TILE chain cells in a row, their refit queue and a Kalman
// engine. Tokens enter through a boundary register on the west edge and leave from the last
// cell's token register on the east edge, so no path crosses the tile edge. Control pulses,
// the refit ready and the refit record are registered at the spine edge too (the control pulses
// in each cell), which the top matches with one more register stage on its own ring registers.
module dr_tile
  import dr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic chain_in_valid,
  input  logic [TOKEN_W-1:0] chain_in_token,
  output logic chain_out_valid,
  output logic [TOKEN_W-1:0] chain_out_token,

  output logic refit_req_valid,
  output logic [TRACK_W-1:0] refit_req_track,
  output logic [NUM_LAYERS-1:0] refit_req_mask,
  input  logic refit_req_ready,
  input  logic refit_rec_valid,
  input  logic refit_rec_config,
  input  logic [TRACK_W-1:0] refit_rec_track,
  input  logic [RECORD_W-1:0] refit_rec_data,

  input  logic ctrl_advance,
  input  logic ctrl_rotate,
  input  logic ctrl_drain,
  input  logic ctrl_commit,
  output logic status_busy,
  output logic status_changed,

  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,
  input  logic scan_en,
  input  logic scan_mode
);

  localparam int CELLS = CELLS_PER_TILE;

  // Scan chains are stitched in the netlist
  assign scan_out = '0;

  // Reset, registered at the edge like every other spine input
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Edge registers
  logic in_valid;
  token_kind_t in_kind;
  logic in_last;
  logic [TOKEN_W-4:0] in_payload;
  token_t in_token;
  logic advance;
  logic ready;
  logic record_valid;
  logic record_config;
  logic [TRACK_W-1:0] record_track;
  logic [RECORD_W-1:0] record_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
      in_kind <= KIND_DRAIN;
      in_last <= 1'b0;
      advance <= 1'b0;
      ready <= 1'b0;
      record_valid <= 1'b0;
      record_config <= 1'b0;
    end else begin
      if (advance) begin
        in_valid <= chain_in_valid;
        in_kind <= token_kind_t'(chain_in_token[TOKEN_W-1 -: 2]);
        in_last <= chain_in_token[TOKEN_W-3];
      end
      advance <= ctrl_advance;
      ready <= refit_req_ready;
      record_valid <= refit_rec_valid;
      record_config <= refit_rec_config;
    end
  end

  // Token payload below kind and last
  always_ff @(posedge clk) begin
    if (advance) begin
      in_payload <= chain_in_token[TOKEN_W-4:0];
    end
    if (refit_rec_valid) begin
      record_track <= refit_rec_track;
      record_data <= refit_rec_data;
    end
  end

  assign in_token = {in_kind, in_last, in_payload};

  // Active configuration, loaded from the configuration beat
  logic [2:0] min_hits;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      min_hits <= MIN_HITS_RESET;
    end else if (record_valid && record_config) begin
      min_hits <= record_data[MIN_HITS_OFFSET +: 3];
    end
  end

  // Refit results, straight from the engine's output register to the cells
  logic landing_valid;
  logic [TRACK_W-1:0] landing_track;
  logic [NUM_LAYERS*RESIDUAL_W-1:0] landing_residuals;

  // Cells
  logic [CELLS:0] link_valid;
  token_t link_token [CELLS+1];
  logic [CELLS-1:0] cell_request;
  logic [CELLS-1:0] cell_take;
  logic [CELLS-1:0][TRACK_W-1:0] cell_index;
  logic [CELLS-1:0][NUM_LAYERS-1:0] cell_kept;
  logic [CELLS-1:0] cell_busy;
  logic [CELLS-1:0] cell_changed;

  assign link_valid[0] = in_valid;
  assign link_token[0] = in_token;

  for (genvar k = 0; k < CELLS; k++) begin : g_cell
    dr_chain_cell u_cell (
      .clk(clk),
      .rst_n(reset_n),
      .reset_in_n(rst_n),
      .ctrl_advance(ctrl_advance),
      .ctrl_rotate(ctrl_rotate),
      .ctrl_drain(ctrl_drain),
      .ctrl_commit(ctrl_commit),
      .min_hits(min_hits),
      .token_in_valid(link_valid[k]),
      .token_in(link_token[k]),
      .token_out_valid(link_valid[k+1]),
      .token_out(link_token[k+1]),
      .request(cell_request[k]),
      .take(cell_take[k]),
      .track_index(cell_index[k]),
      .kept_mask(cell_kept[k]),
      .landing_valid(landing_valid),
      .landing_track(landing_track),
      .landing_residuals(landing_residuals),
      .busy(cell_busy[k]),
      .changed(cell_changed[k])
    );
  end

  assign chain_out_valid = link_valid[CELLS];
  assign chain_out_token = link_token[CELLS];

  // Refit queue
  logic [NUM_LAYERS-1:0] record_mask;

  dr_refit_queue #(
    .CELLS(CELLS)
  ) u_refit_queue (
    .clk(clk),
    .rst_n(reset_n),
    .reset_in_n(rst_n),
    .cell_request(cell_request),
    .cell_index(cell_index),
    .cell_kept(cell_kept),
    .cell_take(cell_take),
    .req_valid(refit_req_valid),
    .req_track(refit_req_track),
    .req_mask(refit_req_mask),
    .req_ready(ready),
    .record_mask(record_mask)
  );

  // Kalman engine
  dr_kalman_engine u_kalman (
    .clk(clk),
    .rst_n_sync(reset_n),
    .cfg_valid(record_valid && record_config),
    .cfg_data(record_data),
    .in_valid(record_valid && !record_config),
    .in_track(record_track),
    .in_mask(record_mask),
    .in_record(record_data),
    .out_valid(landing_valid),
    .out_track(landing_track),
    .out_residuals(landing_residuals)
  );

  // Status towards the chain control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_busy <= 1'b0;
      status_changed <= 1'b0;
    end else begin
      status_busy <= |cell_busy;
      status_changed <= |cell_changed;
    end
  end

  // Refit latency: a claim made while nothing else of the tile is in flight must land within 37
  // cycles of its compare. Every cycle the top keeps the request waiting beyond the first is
  // contention and extends the bound.
  logic timing_active;
  logic [TRACK_W-1:0] timing_track;
  logic [7:0] timing_age;
  logic [7:0] timing_allowance;
  logic [CELLS-1:0] request_before;
  logic [CELLS-1:0] request_rise;
  logic timing_start;
  logic [TRACK_W-1:0] rise_index;

  assign request_rise = cell_request & ~request_before;

  always_comb begin
    rise_index = '0;
    for (int position = 0; position < CELLS; position++) begin
      rise_index = rise_index | (request_rise[position] ? cell_index[position] : '0);
    end
  end

  // The request register rises two cycles after the compare
  assign timing_start = !timing_active && (request_rise != '0) && ((request_rise & (request_rise - 1'b1)) == '0)
                        && (cell_busy == request_rise) && !refit_req_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_before <= '0;
      timing_active <= 1'b0;
      timing_age <= '0;
      timing_allowance <= '0;
      timing_track <= '0;
    end else begin
      request_before <= cell_request;
      if (timing_start) begin
        timing_active <= 1'b1;
        timing_track <= rise_index;
        timing_age <= 8'd3;
        timing_allowance <= 8'd34;
      end else if (timing_active) begin
        timing_age <= timing_age + 8'd1;
        if (refit_req_valid && !refit_req_ready && !ready) begin
          timing_allowance <= timing_allowance + 8'd1;
        end
        if (landing_valid && (landing_track == timing_track)) begin
          timing_active <= 1'b0;
        end
      end
    end
  end

  // One tile's refit records come at least four cycles apart, the engine's interval
  logic [2:0] record_gap;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_gap <= 3'd7;
    end else if (record_valid && !record_config) begin
      record_gap <= '0;
    end else if (record_gap != 3'd7) begin
      record_gap <= record_gap + 3'd1;
    end
  end

  a_record_spacing: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_n)
    !(record_valid && !record_config) || (record_gap >= 3'd3)
  );

  // Every event's configuration beat arrives after the previous event's drain and before the
  // event's first refit record
  logic drain_seen;
  logic config_due;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_seen <= 1'b0;
      config_due <= 1'b1;
    end else begin
      drain_seen <= ctrl_drain;
      if (record_valid && record_config) begin
        config_due <= 1'b0;
      end else if (drain_seen) begin
        config_due <= 1'b1;
      end
    end
  end

  a_config_first: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_n)
    !(record_valid && !record_config) || !config_due
  );

  a_refit_latency: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_n)
    !(timing_active && landing_valid && (landing_track == timing_track)) || (timing_age <= timing_allowance)
  );

endmodule
