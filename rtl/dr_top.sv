// Roseburg-DR duplicate-removal block. Candidates enter at the west edge, are written to the
// event buffer and run through a ring of chain cells in eight tiles (top row west to east, the
// east turn, bottom row east to west, the tail and head in the west strip). Refit records go
// from the buffer to the tiles on the refit bus, and survivors leave at the east edge.
module dr_top
  import dr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [511:0] cand_data,
  input  logic cand_valid,
  input  logic cand_sop,
  input  logic cand_eop,
  output logic cand_credit,

  output logic [511:0] surv_data,
  output logic surv_valid,
  output logic surv_sop,
  output logic surv_eop,
  input  logic surv_credit,

  input  logic axi_aclken,
  input  logic [11:0] axi_awaddr,
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  input  logic axi_wvalid,
  output logic axi_wready,
  output logic [1:0] axi_bresp,
  output logic axi_bvalid,
  input  logic axi_bready,
  input  logic [11:0] axi_araddr,
  input  logic axi_arvalid,
  output logic axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,
  output logic axi_rvalid,
  input  logic axi_rready,

  input  logic jtag_tck,
  input  logic jtag_tms,
  input  logic jtag_tdi,
  input  logic jtag_trst_n,
  output logic jtag_tdo,

  input  logic [31:0] scan_in,
  input  logic scan_en,
  input  logic scan_mode,
  output logic [31:0] scan_out
);

  // Scan chains are stitched in the netlist
  assign scan_out = '0;

  // Test controls and reset
  logic clock_gate_test_enable;
  logic reset_bypass;
  logic sram_bypass;
  logic mbist_inhibit;
  logic core_rst_n;

  dr_scan_control u_scan_control (
    .scan_mode(scan_mode),
    .clock_gate_test_enable(clock_gate_test_enable),
    .reset_bypass(reset_bypass),
    .sram_bypass(sram_bypass),
    .mbist_inhibit(mbist_inhibit)
  );

  dr_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .scan_mode(reset_bypass),
    .rst_n_out(core_rst_n)
  );

  // AXI clock, open during reset so that the synchronous reset reaches the AXI registers
  logic axi_clk;

  dr_clock_gate u_axi_clock_gate (
    .clk(clk),
    .enable(axi_aclken || !core_rst_n),
    .test_enable(clock_gate_test_enable),
    .gclk(axi_clk)
  );

  // AXI4-Lite slave and registers
  logic reg_write;
  logic [11:0] reg_write_address;
  logic [31:0] reg_write_data;
  logic [3:0] reg_write_strobe;
  logic reg_write_error;
  logic reg_read;
  logic [11:0] reg_read_address;
  logic [31:0] reg_read_data;
  logic reg_read_error;
  logic [2:0] cfg_min_hits;
  logic [1:0] cfg_max_sweeps;
  logic [191:0] cfg_layer_geom;
  logic [191:0] cfg_layer_err;
  logic event_in_chain;
  logic mbist_active;
  logic mbist_request;
  logic count_events_in;
  logic count_candidates_in;
  logic count_candidates_dropped;
  logic count_candidates_outside;
  logic count_events_truncated;
  logic count_events_out;
  logic count_survivors_out;
  logic count_refits_one;
  logic count_refits_two;
  logic count_sweeps;

  dr_axi_slave u_axi_slave (
    .clk(axi_clk),
    .rst_n(core_rst_n),
    .rst_n_pin(rst_n),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .reg_write(reg_write),
    .reg_write_address(reg_write_address),
    .reg_write_data(reg_write_data),
    .reg_write_strobe(reg_write_strobe),
    .reg_write_error(reg_write_error),
    .reg_read(reg_read),
    .reg_read_address(reg_read_address),
    .reg_read_data(reg_read_data),
    .reg_read_error(reg_read_error)
  );

  dr_regs u_regs (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(core_rst_n),
    .reg_write(reg_write),
    .reg_write_address(reg_write_address),
    .reg_write_data(reg_write_data),
    .reg_write_strobe(reg_write_strobe),
    .reg_write_error(reg_write_error),
    .reg_read(reg_read),
    .reg_read_address(reg_read_address),
    .reg_read_data(reg_read_data),
    .reg_read_error(reg_read_error),
    .cfg_min_hits(cfg_min_hits),
    .cfg_max_sweeps(cfg_max_sweeps),
    .cfg_layer_geom(cfg_layer_geom),
    .cfg_layer_err(cfg_layer_err),
    .status_event_in_chain(event_in_chain),
    .status_mbist_active(mbist_active),
    .status_mbist_requested(mbist_request),
    .count_events_in(count_events_in),
    .count_candidates_in(count_candidates_in),
    .count_candidates_dropped(count_candidates_dropped),
    .count_candidates_outside(count_candidates_outside),
    .count_events_truncated(count_events_truncated),
    .count_events_out(count_events_out),
    .count_survivors_out(count_survivors_out),
    .count_refits_one(count_refits_one),
    .count_refits_two(count_refits_two),
    .count_sweeps(count_sweeps)
  );

  // TAP and memory test
  logic mbist_start;
  logic mbist_done;
  logic [72:0] mbist_result;
  logic mbist_grant;
  logic mbist_select;
  logic mbist_enable;
  logic mbist_write;
  logic [7:0] mbist_address;
  logic [511:0] mbist_write_data;
  logic [RECORD_W-1:0] read_data;

  dr_tap u_tap (
    .tck(jtag_tck),
    .trst_n(jtag_trst_n),
    .core_rst_n(core_rst_n),
    .tms(jtag_tms),
    .tdi(jtag_tdi),
    .tdo(jtag_tdo),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_result(mbist_result)
  );

  dr_mbist u_mbist (
    .clk(clk),
    .rst_n(core_rst_n),
    .start_tck(mbist_start),
    .inhibit(mbist_inhibit),
    .port_request(mbist_request),
    .port_grant(mbist_grant),
    .sram_select(mbist_select),
    .sram_enable(mbist_enable),
    .sram_write(mbist_write),
    .sram_address(mbist_address),
    .sram_write_data(mbist_write_data),
    .sram_read_data(read_data),
    .active(mbist_active),
    .done(mbist_done),
    .result(mbist_result)
  );

  // Candidate input
  logic credits_held;
  logic head_valid;
  logic head_sop;
  logic head_eop;
  logic [RECORD_W-1:0] head_data;
  logic pop;
  logic inbuf_empty;
  logic control_pop;
  logic take_loading;
  logic take_open;
  logic take_advance;
  logic take_drain;
  logic take_space;
  logic survivor_read_copy;
  logic writes_full_copy;

  dr_cand_in u_cand_in (
    .clk(clk),
    .rst_n(core_rst_n),
    .cand_data(cand_data),
    .cand_valid(cand_valid),
    .cand_sop(cand_sop),
    .cand_eop(cand_eop),
    .cand_credit(cand_credit),
    .hold_request(mbist_request),
    .credits_held(credits_held),
    .head_valid(head_valid),
    .head_sop(head_sop),
    .head_eop(head_eop),
    .head_data(head_data),
    .take_loading(take_loading),
    .take_open(take_open),
    .take_advance(take_advance),
    .take_drain(take_drain),
    .take_space(take_space),
    .take_survivor_read(survivor_read_copy),
    .take_writes_full(writes_full_copy),
    .pop(pop),
    .empty(inbuf_empty)
  );

  // Chain control
  logic config_send;
  logic [RECORD_W-1:0] config_beat;
  logic ctrl_advance;
  logic ctrl_rotate;
  logic ctrl_drain;
  logic ctrl_commit;
  logic [NUM_TILES-1:0] status_busy;
  logic [NUM_TILES-1:0] status_changed;
  logic ring_advance;
  logic ring_drain;
  logic insert_candidate;
  logic insert_marker;
  logic [TRACK_W-1:0] insert_index;
  logic insert_parity;
  logic insert_last;
  logic survivor_read;
  logic [SRAM_ADDRESS_W-1:0] survivor_address;
  logic writes_waiting;
  logic writes_full;
  logic candidate_write;
  logic [SRAM_ADDRESS_W-1:0] candidate_address;
  logic [SRAM_ADDRESS_W-1:0] sweep_base;
  logic refit_read;
  logic [SRAM_ADDRESS_W-1:0] refit_address;
  logic refit_idle;
  logic ring_hold;
  logic [1:0][SRAM_ADDRESS_W-1:0] drain_base;
  logic [1:0] drain_truncated;
  logic drain_done;
  logic drain_parity;
  logic [TRACK_W-1:0] drain_last_index;
  logic output_idle;

  dr_chain_control u_chain_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .head_valid(head_valid),
    .head_sop(head_sop),
    .head_eop(head_eop),
    .inbuf_empty(inbuf_empty),
    .credits_held(credits_held),
    .pop(control_pop),
    .take_loading(take_loading),
    .take_open(take_open),
    .take_advance(take_advance),
    .take_drain(take_drain),
    .take_space(take_space),
    .cfg_min_hits(cfg_min_hits),
    .cfg_max_sweeps(cfg_max_sweeps),
    .cfg_layer_geom(cfg_layer_geom),
    .cfg_layer_err(cfg_layer_err),
    .config_send(config_send),
    .config_beat(config_beat),
    .ctrl_advance(ctrl_advance),
    .ctrl_rotate(ctrl_rotate),
    .ctrl_drain(ctrl_drain),
    .ctrl_commit(ctrl_commit),
    .status_busy(status_busy),
    .status_changed(status_changed),
    .ring_advance(ring_advance),
    .ring_drain(ring_drain),
    .insert_candidate(insert_candidate),
    .insert_marker(insert_marker),
    .insert_index(insert_index),
    .insert_parity(insert_parity),
    .insert_last(insert_last),
    .survivor_read(survivor_read),
    .writes_waiting(writes_waiting),
    .writes_full(writes_full),
    .candidate_write(candidate_write),
    .candidate_address(candidate_address),
    .sweep_base(sweep_base),
    .refit_idle(refit_idle),
    .ring_hold(ring_hold),
    .drain_base(drain_base),
    .drain_truncated(drain_truncated),
    .drain_done(drain_done),
    .drain_parity(drain_parity),
    .drain_last_index(drain_last_index),
    .output_idle(output_idle),
    .mbist_request(mbist_request),
    .mbist_select(mbist_select),
    .mbist_grant(mbist_grant),
    .count_events_in(count_events_in),
    .count_candidates_in(count_candidates_in),
    .count_candidates_dropped(count_candidates_dropped),
    .count_candidates_outside(count_candidates_outside),
    .count_events_truncated(count_events_truncated),
    .count_sweeps(count_sweeps),
    .event_in_chain(event_in_chain)
  );

  // Ring links between the tiles
  logic [NUM_TILES-1:0] tile_in_valid;
  logic [TOKEN_W-1:0] tile_in_token [NUM_TILES];
  logic [NUM_TILES-1:0] tile_out_valid;
  logic [TOKEN_W-1:0] tile_out_token [NUM_TILES];
  logic tail_valid;
  token_t tail_token;
  logic tail_push;

  dr_chain_head u_chain_head (
    .clk(clk),
    .rst_n(core_rst_n),
    .advance(ring_advance),
    .drain(ring_drain),
    .insert_candidate(insert_candidate),
    .insert_marker(insert_marker),
    .candidate_record(head_data),
    .insert_index(insert_index),
    .insert_parity(insert_parity),
    .insert_last(insert_last),
    .head_valid(tile_in_valid[0]),
    .head_token(tile_in_token[0]),
    .tail_in_valid(tile_out_valid[7]),
    .tail_in_token(tile_out_token[7]),
    .turn_valid(tail_valid),
    .turn_token(tail_token),
    .turn_push(tail_push)
  );

  dr_chain_turn u_east_turn (
    .clk(clk),
    .rst_n(core_rst_n),
    .advance(ring_advance),
    .in_valid(tile_out_valid[3]),
    .in_token(tile_out_token[3]),
    .out_valid(tile_in_valid[4]),
    .out_token(tile_in_token[4])
  );

  assign tile_in_valid[1] = tile_out_valid[0];
  assign tile_in_token[1] = tile_out_token[0];
  assign tile_in_valid[2] = tile_out_valid[1];
  assign tile_in_token[2] = tile_out_token[1];
  assign tile_in_valid[3] = tile_out_valid[2];
  assign tile_in_token[3] = tile_out_token[2];
  assign tile_in_valid[5] = tile_out_valid[4];
  assign tile_in_token[5] = tile_out_token[4];
  assign tile_in_valid[6] = tile_out_valid[5];
  assign tile_in_token[6] = tile_out_token[5];
  assign tile_in_valid[7] = tile_out_valid[6];
  assign tile_in_token[7] = tile_out_token[6];

  // Event buffer
  dr_event_buffer u_event_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .sram_bypass(sram_bypass),
    .survivor_read(survivor_read),
    .survivor_address(survivor_address),
    .candidate_write(candidate_write),
    .candidate_address(candidate_address),
    .candidate_data(head_data),
    .refit_read(refit_read),
    .refit_address(refit_address),
    .mbist_select(mbist_select),
    .mbist_enable(mbist_enable),
    .mbist_write(mbist_write),
    .mbist_address(mbist_address),
    .mbist_write_data(mbist_write_data),
    .writes_waiting(writes_waiting),
    .writes_full(writes_full),
    .writes_full_copy(writes_full_copy),
    .read_data(read_data)
  );

  // Refit requests and the refit bus
  logic [NUM_TILES-1:0] refit_req_valid;
  logic [NUM_TILES-1:0][TRACK_W-1:0] refit_req_track;
  logic [NUM_TILES-1:0][NUM_LAYERS-1:0] refit_req_mask;
  logic [NUM_TILES-1:0] refit_req_ready;
  logic [NUM_TILES-1:0] refit_rec_valid;
  logic [3:0] refit_rec_config;
  logic [3:0][TRACK_W-1:0] refit_rec_track;
  logic [3:0][RECORD_W-1:0] refit_rec_data;

  dr_refit_arbiter u_refit_arbiter (
    .clk(clk),
    .rst_n(core_rst_n),
    .req_valid(refit_req_valid),
    .req_track(refit_req_track),
    .req_mask(refit_req_mask),
    .req_ready(refit_req_ready),
    .port_taken(mbist_select || survivor_read || candidate_write || writes_waiting),
    .sweep_base(sweep_base),
    .refit_read(refit_read),
    .refit_address(refit_address),
    .read_data(read_data),
    .config_send(config_send),
    .config_beat(config_beat),
    .rec_valid(refit_rec_valid),
    .rec_config(refit_rec_config),
    .rec_track(refit_rec_track),
    .rec_data(refit_rec_data),
    .count_refits_one(count_refits_one),
    .count_refits_two(count_refits_two),
    .idle(refit_idle)
  );

  // Survivor output
  dr_surv_out u_surv_out (
    .clk(clk),
    .rst_n(core_rst_n),
    .tail_push(tail_push),
    .tail_valid(tail_valid),
    .tail_token(tail_token),
    .drain_base(drain_base),
    .drain_truncated(drain_truncated),
    .ring_hold(ring_hold),
    .survivor_read(survivor_read),
    .survivor_read_copy(survivor_read_copy),
    .survivor_address(survivor_address),
    .read_data(read_data),
    .drain_done(drain_done),
    .drain_parity(drain_parity),
    .drain_last_index(drain_last_index),
    .surv_data(surv_data),
    .surv_valid(surv_valid),
    .surv_sop(surv_sop),
    .surv_eop(surv_eop),
    .surv_credit(surv_credit),
    .count_events_out(count_events_out),
    .count_survivors_out(count_survivors_out),
    .idle(output_idle)
  );

  a_take_agrees: assert property (
    @(posedge clk) disable iff (!core_rst_n)
    pop == control_pop
  );

  // Tiles: top row 0 to 3 west to east, bottom row 4 to 7 east to west
  dr_tile u_tile_0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .chain_in_valid(tile_in_valid[0]),
    .chain_in_token(tile_in_token[0]),
    .chain_out_valid(tile_out_valid[0]),
    .chain_out_token(tile_out_token[0]),
    .refit_req_valid(refit_req_valid[0]),
    .refit_req_track(refit_req_track[0]),
    .refit_req_mask(refit_req_mask[0]),
    .refit_req_ready(refit_req_ready[0]),
    .refit_rec_valid(refit_rec_valid[0]),
    .refit_rec_config(refit_rec_config[0]),
    .refit_rec_track(refit_rec_track[0]),
    .refit_rec_data(refit_rec_data[0]),
    .ctrl_advance(ctrl_advance),
    .ctrl_rotate(ctrl_rotate),
    .ctrl_drain(ctrl_drain),
    .ctrl_commit(ctrl_commit),
    .status_busy(status_busy[0]),
    .status_changed(status_changed[0]),
    .scan_in(scan_in[3:0]),
    .scan_out(),
    .scan_en(scan_en),
    .scan_mode(scan_mode)
  );

  dr_tile u_tile_1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .chain_in_valid(tile_in_valid[1]),
    .chain_in_token(tile_in_token[1]),
    .chain_out_valid(tile_out_valid[1]),
    .chain_out_token(tile_out_token[1]),
    .refit_req_valid(refit_req_valid[1]),
    .refit_req_track(refit_req_track[1]),
    .refit_req_mask(refit_req_mask[1]),
    .refit_req_ready(refit_req_ready[1]),
    .refit_rec_valid(refit_rec_valid[1]),
    .refit_rec_config(refit_rec_config[1]),
    .refit_rec_track(refit_rec_track[1]),
    .refit_rec_data(refit_rec_data[1]),
    .ctrl_advance(ctrl_advance),
    .ctrl_rotate(ctrl_rotate),
    .ctrl_drain(ctrl_drain),
    .ctrl_commit(ctrl_commit),
    .status_busy(status_busy[1]),
    .status_changed(status_changed[1]),
    .scan_in(scan_in[7:4]),
    .scan_out(),
    .scan_en(scan_en),
    .scan_mode(scan_mode)
  );

  dr_tile u_tile_2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .chain_in_valid(tile_in_valid[2]),
    .chain_in_token(tile_in_token[2]),
    .chain_out_valid(tile_out_valid[2]),
    .chain_out_token(tile_out_token[2]),
    .refit_req_valid(refit_req_valid[2]),
    .refit_req_track(refit_req_track[2]),
    .refit_req_mask(refit_req_mask[2]),
    .refit_req_ready(refit_req_ready[2]),
    .refit_rec_valid(refit_rec_valid[2]),
    .refit_rec_config(refit_rec_config[2]),
    .refit_rec_track(refit_rec_track[2]),
    .refit_rec_data(refit_rec_data[2]),
    .ctrl_advance(ctrl_advance),
    .ctrl_rotate(ctrl_rotate),
    .ctrl_drain(ctrl_drain),
    .ctrl_commit(ctrl_commit),
    .status_busy(status_busy[2]),
    .status_changed(status_changed[2]),
    .scan_in(scan_in[11:8]),
    .scan_out(),
    .scan_en(scan_en),
    .scan_mode(scan_mode)
  );

  dr_tile u_tile_3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .chain_in_valid(tile_in_valid[3]),
    .chain_in_token(tile_in_token[3]),
    .chain_out_valid(tile_out_valid[3]),
    .chain_out_token(tile_out_token[3]),
    .refit_req_valid(refit_req_valid[3]),
    .refit_req_track(refit_req_track[3]),
    .refit_req_mask(refit_req_mask[3]),
    .refit_req_ready(refit_req_ready[3]),
    .refit_rec_valid(refit_rec_valid[3]),
    .refit_rec_config(refit_rec_config[3]),
    .refit_rec_track(refit_rec_track[3]),
    .refit_rec_data(refit_rec_data[3]),
    .ctrl_advance(ctrl_advance),
    .ctrl_rotate(ctrl_rotate),
    .ctrl_drain(ctrl_drain),
    .ctrl_commit(ctrl_commit),
    .status_busy(status_busy[3]),
    .status_changed(status_changed[3]),
    .scan_in(scan_in[15:12]),
    .scan_out(),
    .scan_en(scan_en),
    .scan_mode(scan_mode)
  );

  dr_tile u_tile_4 (
    .clk(clk),
    .rst_n(core_rst_n),
    .chain_in_valid(tile_in_valid[4]),
    .chain_in_token(tile_in_token[4]),
    .chain_out_valid(tile_out_valid[4]),
    .chain_out_token(tile_out_token[4]),
    .refit_req_valid(refit_req_valid[4]),
    .refit_req_track(refit_req_track[4]),
    .refit_req_mask(refit_req_mask[4]),
    .refit_req_ready(refit_req_ready[4]),
    .refit_rec_valid(refit_rec_valid[4]),
    .refit_rec_config(refit_rec_config[3]),
    .refit_rec_track(refit_rec_track[3]),
    .refit_rec_data(refit_rec_data[3]),
    .ctrl_advance(ctrl_advance),
    .ctrl_rotate(ctrl_rotate),
    .ctrl_drain(ctrl_drain),
    .ctrl_commit(ctrl_commit),
    .status_busy(status_busy[4]),
    .status_changed(status_changed[4]),
    .scan_in(scan_in[19:16]),
    .scan_out(),
    .scan_en(scan_en),
    .scan_mode(scan_mode)
  );

  dr_tile u_tile_5 (
    .clk(clk),
    .rst_n(core_rst_n),
    .chain_in_valid(tile_in_valid[5]),
    .chain_in_token(tile_in_token[5]),
    .chain_out_valid(tile_out_valid[5]),
    .chain_out_token(tile_out_token[5]),
    .refit_req_valid(refit_req_valid[5]),
    .refit_req_track(refit_req_track[5]),
    .refit_req_mask(refit_req_mask[5]),
    .refit_req_ready(refit_req_ready[5]),
    .refit_rec_valid(refit_rec_valid[5]),
    .refit_rec_config(refit_rec_config[2]),
    .refit_rec_track(refit_rec_track[2]),
    .refit_rec_data(refit_rec_data[2]),
    .ctrl_advance(ctrl_advance),
    .ctrl_rotate(ctrl_rotate),
    .ctrl_drain(ctrl_drain),
    .ctrl_commit(ctrl_commit),
    .status_busy(status_busy[5]),
    .status_changed(status_changed[5]),
    .scan_in(scan_in[23:20]),
    .scan_out(),
    .scan_en(scan_en),
    .scan_mode(scan_mode)
  );

  dr_tile u_tile_6 (
    .clk(clk),
    .rst_n(core_rst_n),
    .chain_in_valid(tile_in_valid[6]),
    .chain_in_token(tile_in_token[6]),
    .chain_out_valid(tile_out_valid[6]),
    .chain_out_token(tile_out_token[6]),
    .refit_req_valid(refit_req_valid[6]),
    .refit_req_track(refit_req_track[6]),
    .refit_req_mask(refit_req_mask[6]),
    .refit_req_ready(refit_req_ready[6]),
    .refit_rec_valid(refit_rec_valid[6]),
    .refit_rec_config(refit_rec_config[1]),
    .refit_rec_track(refit_rec_track[1]),
    .refit_rec_data(refit_rec_data[1]),
    .ctrl_advance(ctrl_advance),
    .ctrl_rotate(ctrl_rotate),
    .ctrl_drain(ctrl_drain),
    .ctrl_commit(ctrl_commit),
    .status_busy(status_busy[6]),
    .status_changed(status_changed[6]),
    .scan_in(scan_in[27:24]),
    .scan_out(),
    .scan_en(scan_en),
    .scan_mode(scan_mode)
  );

  dr_tile u_tile_7 (
    .clk(clk),
    .rst_n(core_rst_n),
    .chain_in_valid(tile_in_valid[7]),
    .chain_in_token(tile_in_token[7]),
    .chain_out_valid(tile_out_valid[7]),
    .chain_out_token(tile_out_token[7]),
    .refit_req_valid(refit_req_valid[7]),
    .refit_req_track(refit_req_track[7]),
    .refit_req_mask(refit_req_mask[7]),
    .refit_req_ready(refit_req_ready[7]),
    .refit_rec_valid(refit_rec_valid[7]),
    .refit_rec_config(refit_rec_config[0]),
    .refit_rec_track(refit_rec_track[0]),
    .refit_rec_data(refit_rec_data[0]),
    .ctrl_advance(ctrl_advance),
    .ctrl_rotate(ctrl_rotate),
    .ctrl_drain(ctrl_drain),
    .ctrl_commit(ctrl_commit),
    .status_busy(status_busy[7]),
    .status_changed(status_changed[7]),
    .scan_in(scan_in[31:28]),
    .scan_out(),
    .scan_en(scan_en),
    .scan_mode(scan_mode)
  );

endmodule
