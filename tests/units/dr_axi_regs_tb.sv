// Unit testbench of the AXI4-Lite slave and the register file, with the AXI clock gate and the reset synchronizer
`timescale 1ns/1ps
module dr_axi_regs_tb;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  // Layer constants at reset (model/kalman.py, default_config), layer 5 first
  localparam logic [191:0] GEOM_RESET = {
    32'h04004000, 32'h00CD1C9D, 32'h000403C4, 32'h0077EA2A, 32'h01EDD394, 32'h0400C000
  };
  localparam logic [191:0] ERR_RESET = {
    32'h40000040, 32'h40000040, 32'h40000040, 32'h01000040, 32'h01000040, 32'h01000040
  };
  // input buffer depth, capacity, tiles and cells a tile (0x08300806 at 6 cells, 0x08800810 at 16)
  localparam logic [31:0] PARAMS_EXPECTED = {8'd8, 8'(8 * dr_pkg::CELLS_PER_TILE), 8'd8, 8'(dr_pkg::CELLS_PER_TILE)};

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aclken = 1'b0;
  logic aclken_running = 1'b1;
  logic core_rst_n;
  logic scan_mode = 1'b0;
  logic axi_clk;

  logic [11:0] axi_awaddr = '0;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready = 1'b1;
  logic [11:0] axi_araddr = '0;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic axi_rready = 1'b1;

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
  logic [2:0] status = '0;
  logic [9:0] increment = '0;

  int errors = 0;

  // Core reset and the AXI clock, as at the top
  dr_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_rst_n)
  );

  dr_clock_gate u_axi_clock_gate (
    .clk(clk),
    .enable(axi_aclken || !core_rst_n),
    .test_enable(1'b0),
    .gclk(axi_clk)
  );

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
    .status_event_in_chain(status[0]),
    .status_mbist_active(status[1]),
    .status_mbist_requested(status[2]),
    .count_events_in(increment[0]),
    .count_candidates_in(increment[1]),
    .count_candidates_dropped(increment[2]),
    .count_candidates_outside(increment[3]),
    .count_events_truncated(increment[4]),
    .count_events_out(increment[5]),
    .count_survivors_out(increment[6]),
    .count_refits_one(increment[7]),
    .count_refits_two(increment[8]),
    .count_sweeps(increment[9])
  );

  // Core clock 2 ns; axi_aclken high in every second cycle
  always #1 clk = ~clk;

  always @(posedge clk) begin
    #0.1;
    if (aclken_running) begin
      axi_aclken = ~axi_aclken;
    end else begin
      axi_aclken = 1'b0;
    end
  end

  // No transfer while the core is in reset
  always @(posedge clk) begin
    if (!core_rst_n && (axi_awready || axi_wready || axi_arready)) begin
      $display("ERROR: ready while in reset at %0t", $time);
      errors++;
    end
  end

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    if (got !== want) begin
      $display("ERROR: %s: got %h, expected %h", what, got, want);
      errors++;
    end
  endtask

  // After the next AXI edge, settled
  task automatic axi_edge();
    @(posedge axi_clk);
    #0.2;
  endtask

  // After the next core edge, settled
  task automatic core_edge();
    @(posedge clk);
    #0.2;
  endtask

  // Load a counter between two core edges, with its byte carries to match
  task automatic preload(input int index, input logic [31:0] value);
    @(negedge clk);
    for (int part = 0; part < 4; part++) begin
      u_regs.counter_byte[index][part] = value[8*part +: 8];
    end
    for (int part = 0; part < 3; part++) begin
      u_regs.byte_full[index][part] = (value[8*part +: 8] == 8'hFF);
    end
  endtask

  // Write with the address and data channels in a chosen order
  // order 0: together, 1: address first, 2: data first; gap: AXI cycles between them
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, input int gap, output logic [1:0] response);
    logic address_done;
    logic data_done;
    int cycle;
    address_done = 1'b0;
    data_done = 1'b0;
    cycle = 0;
    while (!address_done || !data_done) begin
      if (!address_done && (order != 2 || cycle >= gap)) begin
        axi_awvalid = 1'b1;
        axi_awaddr = address;
      end
      if (!data_done && (order != 1 || cycle >= gap)) begin
        axi_wvalid = 1'b1;
        axi_wdata = data;
        axi_wstrb = strobe;
      end
      #0.1;
      if (axi_awvalid && axi_awready) begin
        address_done = 1'b1;
      end
      if (axi_wvalid && axi_wready) begin
        data_done = 1'b1;
      end
      axi_edge();
      if (address_done) begin
        axi_awvalid = 1'b0;
      end
      if (data_done) begin
        axi_wvalid = 1'b0;
      end
      cycle++;
    end
    while (!(axi_bvalid && axi_bready)) begin
      axi_edge();
    end
    response = axi_bresp;
    axi_edge();
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    #0.1;
    while (!axi_arready) begin
      axi_edge();
    end
    axi_edge();
    axi_arvalid = 1'b0;
    while (!(axi_rvalid && axi_rready)) begin
      axi_edge();
    end
    data = axi_rdata;
    response = axi_rresp;
    axi_edge();
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] response;
    axi_write(address, data, strobe, 0, 0, response);
    check($sformatf("write response at %03h", address), response, OKAY);
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] want);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    check($sformatf("read response at %03h", address), response, OKAY);
    check($sformatf("read data at %03h", address), data, want);
  endtask

  task automatic pulse(input int index, input int count);
    for (int n = 0; n < count; n++) begin
      @(posedge clk);
      #0.3;
      increment[index] = 1'b1;
      @(posedge clk);
      #0.3;
      increment[index] = 1'b0;
    end
  endtask

  // Issue aw, w and ar together so that the write and the read act at the same AXI edge
  task automatic write_and_read_together(input logic [11:0] address, input logic [31:0] data,
                                         output logic [31:0] read_data);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    #0.1;
    check("ready for the joint transfer", {axi_awready, axi_wready, axi_arready}, 3'b111);
    axi_edge();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    check("write and read act together", {reg_write, reg_read}, 2'b11);
    axi_edge();
    check("bvalid", axi_bvalid, 1'b1);
    check("rvalid", axi_rvalid, 1'b1);
    read_data = axi_rdata;
    axi_edge();
  endtask

  logic [31:0] data;
  logic [1:0] response;
  int axi_edges_in_reset;
  logic [11:0] unmapped [8] = '{12'h028, 12'h02C, 12'h048, 12'h07C, 12'h0A8, 12'hFFC, 12'h001, 12'h00A};

  always @(posedge axi_clk) begin
    if (!core_rst_n) begin
      axi_edges_in_reset++;
    end
  end

  // Random response readiness
  logic random_ready = 1'b0;

  always @(posedge axi_clk) begin
    if (random_ready) begin
      #0.15;
      axi_bready = 1'($urandom_range(0, 1));
      axi_rready = 1'($urandom_range(0, 1));
    end
  end

  // A response stays, unchanged, until it is taken
  logic response_waits = 1'b0;
  logic [1:0] waiting_response;
  logic data_waits = 1'b0;
  logic [33:0] waiting_data;

  always @(posedge axi_clk) begin
    if (core_rst_n && response_waits && (!axi_bvalid || axi_bresp !== waiting_response)) begin
      $display("ERROR: write response changed before it was taken at %0t", $time);
      errors++;
    end
    if (core_rst_n && data_waits && (!axi_rvalid || {axi_rresp, axi_rdata} !== waiting_data)) begin
      $display("ERROR: read data changed before it was taken at %0t", $time);
      errors++;
    end
    response_waits = core_rst_n && axi_bvalid && !axi_bready;
    waiting_response = axi_bresp;
    data_waits = core_rst_n && axi_rvalid && !axi_rready;
    waiting_data = {axi_rresp, axi_rdata};
  end

  // Reference model of the writable registers
  logic [31:0] model_geom [6];
  logic [31:0] model_err [6];
  logic [31:0] model_cuts;

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] value;
    for (int lane = 0; lane < 4; lane++) begin
      value[8*lane +: 8] = strobe[lane] ? data[8*lane +: 8] : old[8*lane +: 8];
    end
    return value;
  endfunction

  function automatic logic [31:0] clamp_cuts(input logic [31:0] data);
    logic [2:0] hits;
    logic [1:0] sweeps;
    hits = data[2:0];
    sweeps = data[5:4];
    if (hits < 3'd4) begin
      hits = 3'd4;
    end
    if (hits > 3'd6) begin
      hits = 3'd6;
    end
    if (sweeps == 2'd0) begin
      sweeps = 2'd1;
    end
    return {26'd0, sweeps, 1'b0, hits};
  endfunction

  // Expected read, and whether the address is mapped
  function automatic logic [32:0] model_read(input logic [11:0] address);
    logic [9:0] word;
    word = address[11:2];
    if (address[1:0] != 2'b00) begin
      return {1'b0, 32'd0};
    end
    if (word == 10'h000) begin
      return {1'b1, 32'h44520100};
    end
    if (word == 10'h001) begin
      return {1'b1, PARAMS_EXPECTED};
    end
    if (word == 10'h002) begin
      return {1'b1, model_cuts};
    end
    if (word == 10'h003) begin
      return {1'b1, 29'd0, status};
    end
    if (word >= 10'h004 && word < 10'h00A) begin
      return {1'b1, model_geom[word-10'h004]};
    end
    if (word >= 10'h00C && word < 10'h012) begin
      return {1'b1, model_err[word-10'h00C]};
    end
    if (word >= 10'h020 && word < 10'h02A) begin
      return {1'b1, 32'd0};
    end
    return {1'b0, 32'd0};
  endfunction

  task automatic model_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [9:0] word;
    word = address[11:2];
    if (address[1:0] == 2'b00) begin
      if (word == 10'h002 && strobe[0]) begin
        model_cuts = clamp_cuts(data);
      end
      if (word >= 10'h004 && word < 10'h00A) begin
        model_geom[word-10'h004] = merge(model_geom[word-10'h004], data, strobe);
      end
      if (word >= 10'h00C && word < 10'h012) begin
        model_err[word-10'h00C] = merge(model_err[word-10'h00C], data, strobe);
      end
    end
  endtask

  function automatic logic [11:0] random_address(input int kind);
    int pick;
    pick = $urandom_range(0, 99);
    if (kind == 0) begin
      // cuts and layer geometry
      return (pick < 20) ? 12'h008 : 12'h010 + 12'(4 * $urandom_range(0, 5));
    end
    if (kind == 1) begin
      // layer errors, identification and counters
      if (pick < 50) begin
        return 12'h030 + 12'(4 * $urandom_range(0, 5));
      end
      if (pick < 70) begin
        return 12'(4 * $urandom_range(0, 3));
      end
      return 12'h080 + 12'(4 * $urandom_range(0, 9));
    end
    // anything at all, mostly unmapped
    if (pick < 40) begin
      return 12'($urandom_range(0, 4095));
    end
    if (pick < 70) begin
      return 12'h028 + 12'(4 * $urandom_range(0, 1));
    end
    return 12'h048 + 12'(4 * $urandom_range(0, 13));
  endfunction

  initial begin
    // Reset, with the AXI clock enable low the whole time
    aclken_running = 1'b0;
    repeat (16) @(posedge clk);
    check("AXI edges during reset", axi_edges_in_reset >= 14, 1);
    #0.3;
    rst_n = 1'b1;
    aclken_running = 1'b1;
    repeat (4) core_edge();

    // Identification and reset values
    read_expect(12'h000, 32'h44520100);
    read_expect(12'h004, PARAMS_EXPECTED);
    read_expect(12'h008, 32'h0000_0034);
    for (int layer = 0; layer < 6; layer++) begin
      read_expect(12'h010 + 12'(4 * layer), GEOM_RESET[32*layer +: 32]);
      read_expect(12'h030 + 12'(4 * layer), ERR_RESET[32*layer +: 32]);
    end
    for (int index = 0; index < 10; index++) begin
      read_expect(12'h080 + 12'(4 * index), 32'd0);
    end

    // Status follows its inputs
    for (int value = 0; value < 8; value++) begin
      status = 3'(value);
      read_expect(12'h00C, 32'(value));
    end
    status = '0;

    // Layer constants, full and byte writes, in every channel order
    for (int layer = 0; layer < 6; layer++) begin
      axi_write(12'h010 + 12'(4 * layer), 32'h1000_0000 + 32'(layer * 32'h0101_0101), 4'hF, layer % 3, layer, response);
      check("geometry write response", response, OKAY);
      axi_write(12'h030 + 12'(4 * layer), 32'h2000_0000 + 32'(layer * 32'h0202_0202), 4'hF, (layer + 1) % 3, 2, response);
      check("error write response", response, OKAY);
    end
    for (int layer = 0; layer < 6; layer++) begin
      read_expect(12'h010 + 12'(4 * layer), 32'h1000_0000 + 32'(layer * 32'h0101_0101));
      read_expect(12'h030 + 12'(4 * layer), 32'h2000_0000 + 32'(layer * 32'h0202_0202));
      check("geometry output", cfg_layer_geom[32*layer +: 32], 32'h1000_0000 + 32'(layer * 32'h0101_0101));
      check("error output", cfg_layer_err[32*layer +: 32], 32'h2000_0000 + 32'(layer * 32'h0202_0202));
    end
    write_ok(12'h014, 32'hAABB_CCDD, 4'b0101);
    read_expect(12'h014, 32'h11BB_01DD);
    write_ok(12'h014, 32'h5566_7788, 4'b1010);
    read_expect(12'h014, 32'h55BB_77DD);
    write_ok(12'h044, 32'hFFFF_FFFF, 4'b0000);
    read_expect(12'h044, 32'h2000_0000 + 32'(5 * 32'h0202_0202));
    check("neighbour untouched", cfg_layer_geom[32*5 +: 32], 32'h1000_0000 + 32'(5 * 32'h0101_0101));

    // Cuts, clamped
    write_ok(12'h008, 32'h0000_0000, 4'h1);
    read_expect(12'h008, 32'h0000_0014);
    check("min_hits low clamp", cfg_min_hits, 3'd4);
    check("max_sweeps low clamp", cfg_max_sweeps, 2'd1);
    write_ok(12'h008, 32'hFFFF_FFFF, 4'hF);
    read_expect(12'h008, 32'h0000_0036);
    write_ok(12'h008, 32'h0000_0025, 4'h1);
    read_expect(12'h008, 32'h0000_0025);
    write_ok(12'h008, 32'h0000_0003, 4'hE);
    read_expect(12'h008, 32'h0000_0025);
    write_ok(12'h008, 32'h0000_0004, 4'h1);
    read_expect(12'h008, 32'h0000_0014);
    check("max_sweeps 0 clamps to 1", cfg_max_sweeps, 2'd1);
    write_ok(12'h008, 32'h0000_0036, 4'h1);

    // Read-only registers ignore writes
    write_ok(12'h000, 32'h0, 4'hF);
    write_ok(12'h004, 32'h0, 4'hF);
    write_ok(12'h00C, 32'hF, 4'hF);
    read_expect(12'h000, 32'h44520100);
    read_expect(12'h004, PARAMS_EXPECTED);
    read_expect(12'h00C, 32'h0);

    // Unmapped and unaligned addresses
    foreach (unmapped[index]) begin
      axi_read(unmapped[index], data, response);
      check($sformatf("read SLVERR at %03h", unmapped[index]), response, SLVERR);
      check($sformatf("read data at %03h", unmapped[index]), data, 32'd0);
      axi_write(unmapped[index], 32'h0000_0000, 4'hF, 0, 0, response);
      check($sformatf("write SLVERR at %03h", unmapped[index]), response, SLVERR);
    end
    read_expect(12'h008, 32'h0000_0036);
    read_expect(12'h000, 32'h44520100);

    // Response held back by the master
    axi_bready = 1'b0;
    axi_awvalid = 1'b1;
    axi_awaddr = 12'h010;
    axi_wvalid = 1'b1;
    axi_wdata = 32'hCAFE_0001;
    axi_wstrb = 4'hF;
    axi_edge();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    repeat (5) axi_edge();
    check("bvalid held", axi_bvalid, 1'b1);
    check("no new write while the response waits", {axi_awready, axi_wready}, 2'b00);
    axi_bready = 1'b1;
    axi_edge();
    check("bvalid taken", axi_bvalid, 1'b0);
    check("ready again", {axi_awready, axi_wready}, 2'b11);
    axi_rready = 1'b0;
    axi_arvalid = 1'b1;
    axi_araddr = 12'h010;
    axi_edge();
    axi_arvalid = 1'b0;
    repeat (5) axi_edge();
    check("rvalid held", axi_rvalid, 1'b1);
    check("read data held", axi_rdata, 32'hCAFE_0001);
    check("no new read while the data waits", axi_arready, 1'b0);
    axi_rready = 1'b1;
    axi_edge();
    check("rvalid taken", axi_rvalid, 1'b0);

    // Counters: each counts its own input
    for (int index = 0; index < 10; index++) begin
      pulse(index, index + 1);
    end
    for (int index = 0; index < 10; index++) begin
      read_expect(12'h080 + 12'(4 * index), 32'(index + 1));
    end

    // Any write clears, whatever the strobes
    axi_write(12'h084, 32'h1234_5678, 4'h0, 0, 0, response);
    check("clear response", response, OKAY);
    read_expect(12'h084, 32'd0);
    read_expect(12'h080, 32'd1);
    read_expect(12'h088, 32'd3);

    // The counters register their increments, so a pulse in one core cycle moves the counter
    // at the end of the next. Clear at the AXI edge E1 that ends the write, with the counter's
    // own increment at the core edge before E1 (counted, then cleared), at E1 (lost) and after
    // E1 (counted).
    for (int offset = -1; offset <= 1; offset++) begin
      pulse(7, 5);
      axi_edge();
      axi_awvalid = 1'b1;
      axi_awaddr = 12'h09C;
      axi_wvalid = 1'b1;
      axi_wdata = 32'h0;
      axi_wstrb = 4'hF;
      core_edge();
      if (offset == -1) begin
        increment[7] = 1'b1;
      end
      axi_edge();
      increment[7] = 1'b0;
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      check("clear under way", reg_write, 1'b1);
      if (offset == 0) begin
        increment[7] = 1'b1;
      end
      core_edge();
      increment[7] = 1'b0;
      if (offset == 1) begin
        increment[7] = 1'b1;
      end
      core_edge();
      increment[7] = 1'b0;
      check("clear done", axi_bvalid, 1'b1);
      while (axi_bvalid) begin
        axi_edge();
      end
      read_expect(12'h09C, (offset == 1) ? 32'd1 : 32'd0);
    end

    // A read at the edge of an increment returns the value before it
    write_ok(12'h0A0, 32'h0, 4'hF);
    pulse(8, 3);
    axi_edge();
    axi_arvalid = 1'b1;
    axi_araddr = 12'h0A0;
    axi_edge();
    axi_arvalid = 1'b0;
    increment[8] = 1'b1;
    core_edge();
    increment[8] = 1'b0;
    core_edge();
    check("rvalid with the increment", axi_rvalid, 1'b1);
    check("read before the increment", axi_rdata, 32'd3);
    axi_edge();
    read_expect(12'h0A0, 32'd4);

    // An increment at the core edge between the two AXI edges of a read is seen
    axi_edge();
    axi_arvalid = 1'b1;
    axi_araddr = 12'h0A0;
    core_edge();
    increment[8] = 1'b1;
    axi_edge();
    increment[8] = 1'b0;
    axi_arvalid = 1'b0;
    core_edge();
    core_edge();
    check("rvalid after the mid-cycle increment", axi_rvalid, 1'b1);
    check("read after the mid-cycle increment", axi_rdata, 32'd5);
    axi_edge();

    // A write and a read of one register at the same edge: the read sees the old value
    write_and_read_together(12'h008, 32'h0000_0015, data);
    check("joint read of cuts", data, 32'h0000_0036);
    read_expect(12'h008, 32'h0000_0015);
    write_and_read_together(12'h0A0, 32'h0, data);
    check("joint read of a counter", data, 32'd5);
    read_expect(12'h0A0, 32'd0);

    // Carries between the bytes, and the wrap, from values loaded into the counter
    preload(9, 32'h0000_00FE);
    pulse(9, 2);
    read_expect(12'h0A4, 32'h0000_0100);
    pulse(9, 1);
    read_expect(12'h0A4, 32'h0000_0101);
    preload(9, 32'h00FF_FFFD);
    pulse(9, 3);
    read_expect(12'h0A4, 32'h0100_0000);
    preload(9, 32'hFFFF_FFFE);
    pulse(9, 2);
    read_expect(12'h0A4, 32'h0000_0000);
    pulse(9, 1);
    read_expect(12'h0A4, 32'h0000_0001);
    preload(9, 32'h1234_FFFF);
    pulse(9, 1);
    read_expect(12'h0A4, 32'h1235_0000);

    // Counters keep counting at full rate, one a core cycle
    write_ok(12'h0A4, 32'h0, 4'hF);
    @(posedge clk);
    #0.3;
    increment[9] = 1'b1;
    repeat (100) @(posedge clk);
    #0.3;
    increment[9] = 1'b0;
    read_expect(12'h0A4, 32'd100);

    // Random traffic: writes to cuts and geometry against reads of the rest, side by side,
    // with random channel order, strobes and response readiness
    for (int index = 0; index < 10; index++) begin
      write_ok(12'h080 + 12'(4 * index), 32'h0, 4'hF);
    end
    for (int layer = 0; layer < 6; layer++) begin
      model_geom[layer] = cfg_layer_geom[32*layer +: 32];
      model_err[layer] = cfg_layer_err[32*layer +: 32];
    end
    model_cuts = {26'd0, cfg_max_sweeps, 1'b0, cfg_min_hits};
    random_ready = 1'b1;
    fork
      begin
        for (int step = 0; step < 150; step++) begin
          logic [11:0] address;
          logic [31:0] value;
          logic [3:0] strobe;
          // the unmapped writes stay off the registers that the other thread reads
          if (step % 5 == 4) begin
            do begin
              address = random_address(2);
            end while (model_read(address) >= 33'h1_0000_0000);
          end else begin
            address = random_address(0);
          end
          value = $urandom;
          strobe = 4'($urandom_range(0, 15));
          axi_write(address, value, strobe, $urandom_range(0, 2), $urandom_range(0, 3), response);
          check($sformatf("random write response at %03h", address), response, model_read(address) >= 33'h1_0000_0000 ? OKAY : SLVERR);
          model_write(address, value, strobe);
        end
      end
      begin
        for (int step = 0; step < 150; step++) begin
          logic [11:0] address;
          logic [32:0] want;
          address = random_address((step % 4 == 3) ? 2 : 1);
          if (address[11:2] == 10'h002 || (address[11:2] >= 10'h004 && address[11:2] < 10'h00A)) begin
            address = 12'h000;
          end
          want = model_read(address);
          axi_read(address, data, response);
          check($sformatf("random read response at %03h", address), response, want[32] ? OKAY : SLVERR);
          check($sformatf("random read data at %03h", address), data, want[31:0]);
          repeat ($urandom_range(0, 2)) axi_edge();
        end
      end
    join
    random_ready = 1'b0;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    axi_edge();
    for (int layer = 0; layer < 6; layer++) begin
      read_expect(12'h010 + 12'(4 * layer), model_geom[layer]);
      read_expect(12'h030 + 12'(4 * layer), model_err[layer]);
    end
    read_expect(12'h008, model_cuts);

    // Reset in each core cycle of a write, at the minimum length of 16 cycles
    for (int offset = 0; offset < 8; offset++) begin
      write_ok(12'h040, 32'h1111_1111, 4'hF);
      pulse(0, 2);
      axi_awvalid = 1'b1;
      axi_awaddr = 12'h040;
      axi_wvalid = 1'b1;
      axi_wdata = 32'h7777_7777;
      axi_wstrb = 4'hF;
      axi_edge();
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      repeat (offset) @(posedge clk);
      #0.4;
      rst_n = 1'b0;
      #0.1;
      check("ready drops with the reset", {axi_awready, axi_wready, axi_arready}, 3'b000);
      repeat (16) @(posedge clk);
      #0.3;
      rst_n = 1'b1;
      wait (core_rst_n);
      #0.1;
      check("no response after the reset", {axi_bvalid, axi_rvalid}, 2'b00);
      check("closed until the first AXI edge", {axi_awready, axi_wready, axi_arready}, 3'b000);
      axi_edge();
      check("ready after the reset", {axi_awready, axi_wready, axi_arready}, 3'b111);
      read_expect(12'h040, ERR_RESET[127:96]);
      read_expect(12'h080, 32'd0);
    end

    // Reset with a write half done and the AXI clock enable low
    axi_awvalid = 1'b1;
    axi_awaddr = 12'h018;
    axi_edge();
    axi_awvalid = 1'b0;
    check("address held", u_axi_slave.write_address_held, 1'b1);
    aclken_running = 1'b0;
    @(posedge clk);
    #0.5;
    rst_n = 1'b0;
    #0.1;
    check("ready drops at once", {axi_awready, axi_wready, axi_arready}, 3'b000);
    axi_edges_in_reset = 0;
    repeat (16) @(posedge clk);
    check("AXI edges during the second reset", axi_edges_in_reset >= 14, 1);
    // Requests wait for the first cycle after reset
    axi_awvalid = 1'b1;
    axi_awaddr = 12'h030;
    axi_wvalid = 1'b1;
    axi_wdata = 32'h0BAD_F00D;
    axi_wstrb = 4'hF;
    axi_arvalid = 1'b1;
    axi_araddr = 12'h010;
    #0.3;
    rst_n = 1'b1;
    aclken_running = 1'b1;
    wait (core_rst_n);
    #0.1;
    check("closed until the first AXI edge", {axi_awready, axi_wready, axi_arready}, 3'b000);
    check("no response from before the reset", {axi_bvalid, axi_rvalid}, 2'b00);
    axi_edge();
    check("ready from the first AXI edge after reset", {axi_awready, axi_wready, axi_arready}, 3'b111);
    axi_edge();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_edge();
    check("first write answered", {axi_bvalid, axi_bresp}, {1'b1, OKAY});
    check("first read answered", {axi_rvalid, axi_rresp}, {1'b1, OKAY});
    check("first read data is the reset value", axi_rdata, GEOM_RESET[31:0]);
    axi_edge();
    read_expect(12'h030, 32'h0BAD_F00D);
    read_expect(12'h018, GEOM_RESET[95:64]);
    read_expect(12'h008, 32'h0000_0034);
    read_expect(12'h088, 32'd0);

    // Reset while a response waits
    axi_bready = 1'b0;
    axi_awvalid = 1'b1;
    axi_awaddr = 12'h034;
    axi_wvalid = 1'b1;
    axi_wdata = 32'h1;
    axi_wstrb = 4'hF;
    axi_edge();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    repeat (2) axi_edge();
    check("response waiting", axi_bvalid, 1'b1);
    rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    wait (core_rst_n);
    #0.1;
    check("response dropped by reset", axi_bvalid, 1'b0);
    axi_bready = 1'b1;
    read_expect(12'h034, ERR_RESET[63:32]);

    // Release through two core edges, and the bypass in scan mode
    @(negedge clk);
    rst_n = 1'b0;
    #0.1;
    check("core reset asserts at once", core_rst_n, 1'b0);
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    #0.1;
    check("core reset held after one edge", core_rst_n, 1'b0);
    @(posedge clk);
    #0.1;
    check("core reset released after two edges", core_rst_n, 1'b1);
    scan_mode = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    #0.1;
    check("core reset in scan mode", core_rst_n, 1'b0);
    rst_n = 1'b1;
    #0.1;
    check("core reset follows the pin in scan mode", core_rst_n, 1'b1);
    scan_mode = 1'b0;
    #0.1;
    check("core reset from the synchronizer again", core_rst_n, 1'b0);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100us;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
