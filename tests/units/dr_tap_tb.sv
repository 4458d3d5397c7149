// Unit testbench of the TAP
`timescale 1ns/1ps
module dr_tap_tb;

  localparam logic [31:0] EXPECTED_IDCODE = 32'h1D501001;
  localparam time TCK_HALF = 10ns;

  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic core_rst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic mbist_start;
  logic mbist_done = 1'b0;
  logic [72:0] mbist_result = '0;

  int errors = 0;

  dr_tap dut (
    .tck(tck),
    .trst_n(trst_n),
    .core_rst_n(core_rst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_result(mbist_result)
  );

  always #(TCK_HALF) tck = ~tck;

  // TDO may only move on a falling edge of TCK
  always @(tdo) begin
    if (trst_n && tck !== 1'b0) begin
      $display("ERROR: tdo changed at %0t with tck high", $time);
      errors++;
    end
  end

  task automatic check(input string what, input logic [127:0] got, input logic [127:0] want);
    if (got !== want) begin
      $display("ERROR: %s: got %h, expected %h", what, got, want);
      errors++;
    end
  endtask

  // One TCK cycle: drive on the falling edge, sample TDO on the rising edge
  task automatic clock_tms(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic move(input logic tms_value);
    logic unused;
    clock_tms(tms_value, 1'b0, unused);
  endtask

  task automatic go_idle_from_reset();
    move(1'b0);
  endtask

  // From Run-Test/Idle through a shift of width bits, back to Run-Test/Idle
  task automatic shift(input logic ir, input int width, input logic [127:0] data_in, output logic [127:0] data_out);
    logic bit_out;
    data_out = '0;
    move(1'b1);
    if (ir) begin
      move(1'b1);
    end
    move(1'b0);
    move(1'b0);
    for (int index = 0; index < width; index++) begin
      clock_tms(index == width - 1, data_in[index], bit_out);
      data_out[index] = bit_out;
    end
    move(1'b1);
    move(1'b0);
  endtask

  // As shift, with a stay in Pause after pause_at bits and a return through Exit2
  task automatic shift_with_pause(input logic ir, input int width, input int pause_at, input logic [127:0] data_in,
                                  output logic [127:0] data_out);
    logic bit_out;
    data_out = '0;
    move(1'b1);
    if (ir) begin
      move(1'b1);
    end
    move(1'b0);
    move(1'b0);
    for (int index = 0; index < width; index++) begin
      clock_tms(index == width - 1 || index == pause_at - 1, data_in[index], bit_out);
      data_out[index] = bit_out;
      if (index == pause_at - 1) begin
        // Exit1, three cycles in Pause, Exit2, back to Shift
        move(1'b0);
        move(1'b0);
        check("TDO low in Pause", tdo, 1'b0);
        move(1'b0);
        move(1'b1);
        move(1'b0);
      end
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic load_instruction(input logic [3:0] code, output logic [3:0] captured);
    logic [127:0] out;
    shift(1'b1, 4, {124'd0, code}, out);
    captured = out[3:0];
  endtask

  logic [127:0] out;
  logic [3:0] captured;
  logic [72:0] pattern;

  initial begin
    // TRST and the default instruction
    repeat (3) @(negedge tck);
    trst_n = 1'b1;
    go_idle_from_reset();
    shift(1'b0, 32, 128'd0, out);
    check("IDCODE after TRST", out[31:0], EXPECTED_IDCODE);

    // IR capture and IDCODE by instruction
    load_instruction(4'h1, captured);
    check("IR capture", captured, 4'b0001);
    shift(1'b0, 32, 128'hFFFFFFFF_00000000, out);
    check("IDCODE", out[31:0], EXPECTED_IDCODE);
    shift(1'b0, 40, 128'hA5, out);
    check("IDCODE length 32", out[39:32], 8'hA5);

    // Pause in the middle of both shifts, with TDO low while paused
    shift_with_pause(1'b1, 4, 2, 128'h1, out);
    check("IR capture through Pause-IR", out[3:0], 4'b0001);
    shift_with_pause(1'b0, 32, 13, 128'd0, out);
    check("IDCODE through Pause-DR", out[31:0], EXPECTED_IDCODE);

    // BYPASS: one captured zero, then TDI one cycle late
    load_instruction(4'hF, captured);
    check("IR capture before BYPASS", captured, 4'b0001);
    shift(1'b0, 9, 128'h0B5, out);
    check("BYPASS", out[8:0], {8'hB5, 1'b0});
    load_instruction(4'h7, captured);
    shift(1'b0, 9, 128'h14A, out);
    check("unused code acts as BYPASS", out[8:0], {8'h4A, 1'b0});
    load_instruction(4'h0, captured);
    shift(1'b0, 5, 128'h1F, out);
    check("code 0 acts as BYPASS", out[4:0], 5'h1E);

    // MBIST_CTRL sets and reads back the start level
    check("start after reset", mbist_start, 1'b0);
    load_instruction(4'h4, captured);
    shift(1'b0, 1, 128'h1, out);
    check("MBIST_CTRL capture of 0", out[0], 1'b0);
    check("start set", mbist_start, 1'b1);
    shift(1'b0, 1, 128'h1, out);
    check("MBIST_CTRL capture of 1", out[0], 1'b1);
    check("start kept", mbist_start, 1'b1);

    // MBIST_STATUS is all zero before done, the result behind a set done
    pattern = {$urandom, $urandom, $urandom};
    mbist_result = pattern;
    load_instruction(4'h5, captured);
    shift(1'b0, 74, 128'd0, out);
    check("MBIST_STATUS before done", out[73:0], 74'd0);
    mbist_done = 1'b1;
    repeat (3) @(posedge tck);
    shift(1'b0, 74, 128'd0, out);
    check("MBIST_STATUS after done", out[73:0], {pattern, 1'b1});
    check("start kept through status read", mbist_start, 1'b1);
    mbist_done = 1'b0;
    repeat (3) @(posedge tck);
    shift(1'b0, 74, 128'd0, out);
    check("MBIST_STATUS after done falls", out[73:0], 74'd0);

    // Clearing the start level
    load_instruction(4'h4, captured);
    shift(1'b0, 1, 128'h0, out);
    check("start cleared", mbist_start, 1'b0);

    // Test-Logic-Reset by TMS drops the start level and restores IDCODE
    shift(1'b0, 1, 128'h1, out);
    check("start set again", mbist_start, 1'b1);
    repeat (5) move(1'b1);
    @(negedge tck);
    #1;
    check("start after Test-Logic-Reset", mbist_start, 1'b0);
    go_idle_from_reset();
    shift(1'b0, 32, 128'd0, out);
    check("IDCODE after Test-Logic-Reset", out[31:0], EXPECTED_IDCODE);

    // TRST drops the start level at once, with TCK stopped
    load_instruction(4'h4, captured);
    shift(1'b0, 1, 128'h1, out);
    check("start set before TRST", mbist_start, 1'b1);
    @(posedge tck);
    #3;
    trst_n = 1'b0;
    #1;
    check("start during TRST", mbist_start, 1'b0);
    check("tdo during TRST", tdo, 1'b0);
    #30;
    @(negedge tck);
    trst_n = 1'b1;
    tms = 1'b1;
    go_idle_from_reset();
    shift(1'b0, 32, 128'd0, out);
    check("IDCODE after second TRST", out[31:0], EXPECTED_IDCODE);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
