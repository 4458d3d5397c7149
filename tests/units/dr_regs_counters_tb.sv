// Unit testbench of the register file's event counters, counted past 2^24
`timescale 1ns/1ps
module dr_regs_counters_tb;

  localparam int COUNTERS = 10;
  localparam logic [11:0] COUNTER_BASE = 12'h080;
  localparam int CHECK_EVERY = 1024;
  // Counter i counts in 64 - i of every 64 cycles, and every counter passes 0x0100_0000, counter 9 (at
  // 55/64) the last. Wherever one does, every other counter is at least 2^18 counts away, outside the
  // 2^16 counts in which its third byte is 0xFF, so a carry read from another counter's byte_full is seen.
  localparam longint CYCLES = 64'd20_500_000;

  localparam string NAMES [COUNTERS] = '{
    "EVENTS_IN", "CANDIDATES_IN", "CANDIDATES_DROPPED", "CANDIDATES_OUTSIDE", "EVENTS_TRUNCATED",
    "EVENTS_OUT", "SURVIVORS_OUT", "REFITS_ONE", "REFITS_TWO", "SWEEPS"
  };

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_read = 1'b0;
  logic [11:0] reg_read_address = '0;
  logic [31:0] reg_read_data;
  logic reg_read_error;
  logic reg_write_error;
  logic [2:0] cfg_min_hits;
  logic [1:0] cfg_max_sweeps;
  logic [191:0] cfg_layer_geom;
  logic [191:0] cfg_layer_err;

  logic running = 1'b0;
  longint cycle = 0;
  logic [COUNTERS-1:0] increment = '0;
  logic [COUNTERS-1:0] registered = '0;
  logic [31:0] reference [COUNTERS];
  int errors = 0;
  int checks = 0;

  // Configuration registers unused here; the counters are cleared only by a write, which never comes
  dr_regs u_regs (
    .clk(clk),
    .axi_clk(clk),
    .rst_n(rst_n),
    .reg_write(1'b0),
    .reg_write_address(12'h000),
    .reg_write_data(32'h0),
    .reg_write_strobe(4'h0),
    .reg_write_error(reg_write_error),
    .reg_read(reg_read),
    .reg_read_address(reg_read_address),
    .reg_read_data(reg_read_data),
    .reg_read_error(reg_read_error),
    .cfg_min_hits(cfg_min_hits),
    .cfg_max_sweeps(cfg_max_sweeps),
    .cfg_layer_geom(cfg_layer_geom),
    .cfg_layer_err(cfg_layer_err),
    .status_event_in_chain(1'b0),
    .status_mbist_active(1'b0),
    .status_mbist_requested(1'b0),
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

  always #1 clk = ~clk;

  // Increments, and the reference counts one edge behind them as in the register file
  always @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      increment[index] <= running && (int'(cycle % 64) < 64 - index);
      if (registered[index]) begin
        reference[index] <= reference[index] + 32'd1;
      end
    end
    registered <= increment;
    if (running) begin
      cycle <= cycle + 1;
    end
  end

  // All counters through the read port, between two core edges
  task automatic check_all(input string when);
    for (int index = 0; index < COUNTERS; index++) begin
      reg_read = 1'b1;
      reg_read_address = COUNTER_BASE + 12'(4 * index);
      #0.05;
      if (reg_read_error !== 1'b0 || reg_read_data !== reference[index]) begin
        if (errors < 20) begin
          $display("ERROR: %s %s at cycle %0d: read %h, expected %h", NAMES[index], when, cycle,
                   reg_read_data, reference[index]);
        end
        errors++;
      end
      reg_read = 1'b0;
    end
    checks++;
  endtask

  initial begin
    for (int index = 0; index < COUNTERS; index++) begin
      reference[index] = '0;
    end
    repeat (4) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    check_all("after reset");
    running = 1'b1;

    // Stop at the first checkpoint that finds a difference, which keeps a failing run short
    while (cycle < CYCLES && errors == 0) begin
      repeat (CHECK_EVERY) @(negedge clk);
      check_all("on the way");
    end

    // Drain the increments in flight, then the last reading
    running = 1'b0;
    repeat (3) @(negedge clk);
    check_all("at the end");
    for (int index = 0; index < COUNTERS; index++) begin
      $display("%s %h", NAMES[index], reference[index]);
    end
    if (errors == 0 && reference[COUNTERS-1] <= 32'h0100_0000) begin
      $display("ERROR: %s stopped at %h, short of 0x01000000", NAMES[COUNTERS-1], reference[COUNTERS-1]);
      errors++;
    end
    $display("%0d cycles, %0d checkpoints", cycle, checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
