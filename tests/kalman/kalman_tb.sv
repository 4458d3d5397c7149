// Kalman engine against the refit model's vectors
`timescale 1ns / 1ps

module kalman_tb;

  localparam int TRACK_W = dr_pkg::TRACK_W;
  localparam int LATENCY_MAX = 24;
  localparam int INTERVAL = 4;

  logic clk = 1'b0;
  logic rst_n_sync = 1'b0;
  logic cfg_valid = 1'b0;
  logic [511:0] cfg_data = '0;
  logic in_valid = 1'b0;
  logic [TRACK_W-1:0] in_track = '0;
  logic [5:0] in_mask = '0;
  logic [511:0] in_record = '0;
  logic out_valid;
  logic [TRACK_W-1:0] out_track;
  logic [71:0] out_residuals;

  always #0.37035 clk = ~clk;

  dr_kalman_engine dut (
    .clk(clk),
    .rst_n_sync(rst_n_sync),
    .cfg_valid(cfg_valid),
    .cfg_data(cfg_data),
    .in_valid(in_valid),
    .in_track(in_track),
    .in_mask(in_mask),
    .in_record(in_record),
    .out_valid(out_valid),
    .out_track(out_track),
    .out_residuals(out_residuals)
  );

  // cycle count
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // expected results in order
  typedef struct {
    logic [TRACK_W-1:0] track;
    logic [71:0] residuals;
    longint start;
    int line;
  } expected_t;

  expected_t expected [$];
  int checked = 0;
  int errors = 0;
  int latency_count [LATENCY_MAX + 1];
  bit input_done = 1'b0;

  // outputs count only once reset has acted
  always @(posedge clk) begin
    if (out_valid && rst_n_sync) begin
      if (expected.size() == 0) begin
        $display("BENCH FAIL: result without a refit at cycle %0d", cycle);
        errors++;
      end else begin
        expected_t head;
        longint latency;
        head = expected.pop_front();
        latency = cycle - head.start;
        checked++;
        if (latency > LATENCY_MAX) begin
          $display("BENCH FAIL: vector line %0d took %0d cycles", head.line, latency);
          errors++;
        end else begin
          latency_count[latency]++;
        end
        if (out_residuals !== head.residuals || out_track !== head.track) begin
          if (errors < 10) begin
            $display("BENCH FAIL: vector line %0d: track %h residuals %h, expected track %h residuals %h",
                     head.line, out_track, out_residuals, head.track, head.residuals);
          end
          errors++;
        end
      end
    end
  end

  // driver
  string path;
  int handle;
  string text;
  string kind;
  int line_number = 0;
  int gap;
  logic [7:0] track_value;
  logic [7:0] kept_value;
  logic [511:0] beat;
  logic [71:0] residuals;
  longint last_start = -100;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/kalman/vectors.txt";
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("BENCH FAIL: cannot open %s", path);
      $finish;
    end

    // inputs change on the falling edge, away from the edge that samples them
    repeat (4) @(negedge clk);
    rst_n_sync = 1'b1;
    repeat (3) @(negedge clk);

    while ($fgets(text, handle) != 0) begin
      line_number++;
      if (text.len() == 0 || text.substr(0, 0) == "#" || text == "\n") begin
        continue;
      end
      if ($sscanf(text, "%s", kind) != 1) begin
        continue;
      end
      if (kind == "cfg") begin
        if ($sscanf(text, "cfg %h", beat) != 1) begin
          $display("BENCH FAIL: line %0d unreadable", line_number);
          errors++;
          break;
        end
        // the configuration changes only with no refit in flight
        while (expected.size() != 0) begin
          @(negedge clk);
        end
        cfg_valid = 1'b1;
        cfg_data = beat;
        @(negedge clk);
        cfg_valid = 1'b0;
        cfg_data = '0;
      end else if (kind == "refit") begin
        if ($sscanf(text, "refit %d %h %h %h %h", gap, track_value, kept_value, beat, residuals) != 5) begin
          $display("BENCH FAIL: line %0d unreadable", line_number);
          errors++;
          break;
        end
        repeat (gap) @(negedge clk);
        while (cycle - last_start < INTERVAL) begin
          @(negedge clk);
        end
        in_valid = 1'b1;
        in_track = track_value[TRACK_W-1:0];
        in_mask = kept_value[5:0];
        in_record = beat;
        expected.push_back('{track: track_value[TRACK_W-1:0], residuals: residuals, start: cycle,
                             line: line_number});
        last_start = cycle;
        @(negedge clk);
        in_valid = 1'b0;
        in_record = {16{32'hDEADBEEF}};
        in_mask = '0;
      end else begin
        $display("BENCH FAIL: line %0d has an unknown kind %s", line_number, kind);
        errors++;
        break;
      end
    end
    $fclose(handle);
    input_done = 1'b1;
    repeat (LATENCY_MAX + 4) @(negedge clk);

    if (expected.size() != 0) begin
      $display("BENCH FAIL: %0d refits gave no result", expected.size());
      errors++;
    end
    for (int latency = 0; latency <= LATENCY_MAX; latency++) begin
      if (latency_count[latency] != 0) begin
        $display("latency %0d cycles: %0d refits", latency, latency_count[latency]);
      end
    end
    $display("FIGURE refits %0d", checked);
    if (errors == 0 && checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %0d refits", errors, checked);
    end
    $finish;
  end

  // watchdog
  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
