// The Kalman engine and a changed copy of it side by side on random inputs, outputs compared in every cycle
module engine_pair_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic rst_n_sync = 1'b0;
  logic cfg_valid = 1'b0;
  logic [511:0] cfg_data = '0;
  logic in_valid = 1'b0;
  logic [dr_pkg::TRACK_W-1:0] in_track = '0;
  logic [5:0] in_mask = '0;
  logic [511:0] in_record = '0;

  logic valid_rtl;
  logic valid_copy;
  logic [dr_pkg::TRACK_W-1:0] track_rtl;
  logic [dr_pkg::TRACK_W-1:0] track_copy;
  logic [71:0] residuals_rtl;
  logic [71:0] residuals_copy;

  dr_kalman_engine u_rtl (
    .clk, .rst_n_sync, .cfg_valid, .cfg_data, .in_valid, .in_track, .in_mask, .in_record,
    .out_valid(valid_rtl), .out_track(track_rtl), .out_residuals(residuals_rtl)
  );

  dr_kalman_engine_copy u_copy (
    .clk, .rst_n_sync, .cfg_valid, .cfg_data, .in_valid, .in_track, .in_mask, .in_record,
    .out_valid(valid_copy), .out_track(track_copy), .out_residuals(residuals_copy)
  );

  always #1.0 clk = ~clk;

  // run settings
  longint cycles = 2000000;
  int record_percent = 40;
  int reset_odds = 20000;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("record_percent=%d", record_percent));
    void'($value$plusargs("reset_odds=%d", reset_odds));
  end

  // Differences in out_residuals while out_valid is low are counted apart, because the tile takes
  // the residuals only with out_valid. A reset in the middle of a frame leaves such residuals behind.
  longint cycle = 0;
  longint last_reset = 0;
  longint refits_out = 0;
  longint changed_reads = 0;
  longint idle_differences = 0;
  longint differences = 0;

  always @(negedge clk) begin
    cycle++;
    if (!rst_n_sync) last_reset = cycle;
    if (valid_rtl) refits_out++;

    // cycles in which f0_pc loaded in every cycle would hold another value than the frame's
    if ((u_rtl.step_f[0] || u_rtl.step_f[1]) && u_rtl.n0_pc != u_rtl.f0_pc) changed_reads++;

    if (cycle > 3 && {valid_rtl, track_rtl, residuals_rtl} !== {valid_copy, track_copy, residuals_copy}) begin
      if (!valid_rtl && !valid_copy && track_rtl == track_copy && cycle - last_reset <= 40) begin
        idle_differences++;
      end else begin
        differences++;
        if (differences <= 3)
          $display("ERROR at cycle %0d: valid %b/%b track %h/%h residuals %h/%h", cycle, valid_rtl, valid_copy,
                   track_rtl, track_copy, residuals_rtl, residuals_copy);
      end
    end

    // random inputs: records in any cycle, rare configuration beats and resets
    rst_n_sync <= !(cycle < 2 || $urandom_range(reset_odds) == 0);
    cfg_valid <= ($urandom_range(999) == 0);
    in_valid <= ($urandom_range(99) < record_percent);
    for (int word = 0; word < 16; word++) begin
      in_record[32 * word +: 32] <= $urandom();
      if ($urandom_range(999) == 0) cfg_data[32 * word +: 32] <= $urandom();
    end
    in_track <= $urandom();
    in_mask <= $urandom();

    if (cycle >= cycles) begin
      $display("%0d cycles, %0d refits out, %0d cycles with f0_pc changed for a read, %0d differences while idle after a reset, %0d other differences",
               cycle, refits_out, changed_reads, idle_differences, differences);
      if (differences == 0) $display("PAIR PASS");
      else $display("PAIR FAIL");
      $finish;
    end
  end

endmodule
