// Unit testbench of the memory BIST, with eight behavioural macros and injected faults
`timescale 1ns/1ps
module dr_mbist_tb;

  localparam int READ_LATENCY = 3;
  localparam int ACCESSES = 256 * 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start_tck = 1'b0;
  logic inhibit = 1'b0;
  logic port_request;
  logic port_grant = 1'b0;
  logic sram_select;
  logic sram_enable;
  logic sram_write;
  logic [7:0] sram_address;
  logic [511:0] sram_write_data;
  logic [511:0] sram_read_data;
  logic active;
  logic done;
  logic [72:0] result;

  int errors = 0;

  dr_mbist #(
    .READ_LATENCY(READ_LATENCY)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .start_tck(start_tck),
    .inhibit(inhibit),
    .port_request(port_request),
    .port_grant(port_grant),
    .sram_select(sram_select),
    .sram_enable(sram_enable),
    .sram_write(sram_write),
    .sram_address(sram_address),
    .sram_write_data(sram_write_data),
    .sram_read_data(sram_read_data),
    .active(active),
    .done(done),
    .result(result)
  );

  always #0.37 clk = ~clk;

  // Macros behind an address register and a read data register
  logic [63:0] memory [8][256];
  logic stage_enable;
  logic stage_write;
  logic [7:0] stage_address;
  logic [511:0] stage_data;
  logic [511:0] macro_out;

  // Faults: stuck bits and a cell that cannot fall from 1 to 0
  logic [63:0] stuck_one [8][256];
  logic [63:0] stuck_zero [8][256];
  logic [63:0] no_fall [8][256];

  function automatic logic [63:0] faulty(input int macro, input int address, input logic [63:0] value);
    return (value | stuck_one[macro][address]) & ~stuck_zero[macro][address];
  endfunction

  always_ff @(posedge clk) begin
    stage_enable <= sram_enable && sram_select;
    stage_write <= sram_write;
    stage_address <= sram_address;
    stage_data <= sram_write_data;
  end

  always_ff @(posedge clk) begin
    if (stage_enable) begin
      for (int macro = 0; macro < 8; macro++) begin
        if (stage_write) begin
          memory[macro][stage_address] <= faulty(macro, stage_address,
            stage_data[64*macro +: 64] | (memory[macro][stage_address] & no_fall[macro][stage_address]));
        end else begin
          macro_out[64*macro +: 64] <= faulty(macro, stage_address, memory[macro][stage_address]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    sram_read_data <= macro_out;
  end

  task automatic check(input string what, input logic [127:0] got, input logic [127:0] want);
    if (got !== want) begin
      $display("ERROR: %s: got %h, expected %h", what, got, want);
      errors++;
    end
  endtask

  task automatic clear_faults();
    for (int macro = 0; macro < 8; macro++) begin
      for (int address = 0; address < 256; address++) begin
        stuck_one[macro][address] = '0;
        stuck_zero[macro][address] = '0;
        no_fall[macro][address] = '0;
        memory[macro][address] = {$urandom, $urandom};
      end
    end
  endtask

  // Access monitor: one access a cycle from grant to the end, never without grant
  int accesses;
  int gaps;
  logic counting;
  logic [72:0] held_result;

  always @(posedge clk) begin
    if (sram_enable && !port_grant) begin
      $display("ERROR: access without grant at %0t", $time);
      errors++;
    end
    if (sram_enable) begin
      accesses++;
    end else if (counting && accesses > 0 && accesses < ACCESSES) begin
      gaps++;
    end
    if (done && result !== held_result) begin
      $display("ERROR: result moved while done at %0t", $time);
      errors++;
    end
    held_result <= result;
  end

  // Start, grant a few cycles after the request, wait for done
  task automatic run_march(output int cycles);
    accesses = 0;
    gaps = 0;
    counting = 1'b1;
    cycles = 0;
    start_tck = 1'b1;
    wait (port_request);
    repeat (5) @(posedge clk);
    check("no access before grant", accesses, 0);
    check("not active before grant", active, 1'b0);
    port_grant = 1'b1;
    while (!done && cycles < 4 * ACCESSES) begin
      @(posedge clk);
      cycles++;
    end
    counting = 1'b0;
    check("done", done, 1'b1);
    check("accesses", accesses, ACCESSES);
    check("gaps", gaps, 0);
    check("active until the start level falls", active, 1'b1);
    check("request held after done", port_request, 1'b1);
  endtask

  task automatic stop_march();
    start_tck = 1'b0;
    repeat (4) @(posedge clk);
    check("request after start falls", port_request, 1'b0);
    check("active after start falls", active, 1'b0);
    port_grant = 1'b0;
  endtask

  function automatic logic [72:0] expected(input logic [7:0] fails, input logic [7:0] addresses [8]);
    logic [72:0] value;
    value[0] = |fails;
    value[8:1] = fails;
    for (int macro = 0; macro < 8; macro++) begin
      value[9+8*macro +: 8] = fails[macro] ? addresses[macro] : 8'd0;
    end
    return value;
  endfunction

  int cycles;
  logic [7:0] first [8];

  initial begin
    clear_faults();
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    check("idle request", port_request, 1'b0);
    check("idle select", sram_select, 1'b0);

    // Good memories pass
    run_march(cycles);
    check("good memories", result, 73'd0);
    $display("march took %0d cycles after grant", cycles);
    stop_march();
    check("done kept after release", done, 1'b1);
    check("result kept after release", result, 73'd0);

    // Stuck bits: lowest failing address of each macro
    clear_faults();
    for (int macro = 0; macro < 8; macro++) begin
      first[macro] = 8'd0;
    end
    stuck_one[2][8'h37] = 64'h0000_0100_0000_0000;
    stuck_one[2][8'hC0] = 64'h1;
    stuck_zero[5][8'h9A] = 64'h8000_0000_0000_0000;
    stuck_zero[7][8'hFF] = 64'h0000_0000_0001_0000;
    stuck_one[0][8'h00] = 64'h4;
    first[2] = 8'h37;
    first[5] = 8'h9A;
    first[7] = 8'hFF;
    first[0] = 8'h00;
    run_march(cycles);
    check("stuck bits", result, expected(8'b1010_0101, first));
    stop_march();

    // A cell that cannot fall is seen only in the downward elements
    clear_faults();
    for (int macro = 0; macro < 8; macro++) begin
      first[macro] = 8'd0;
    end
    no_fall[6][8'hC8] = 64'h0000_0000_2000_0000;
    first[6] = 8'hC8;
    run_march(cycles);
    check("transition fault", result, expected(8'b0100_0000, first));
    stop_march();

    // Start falling in mid-run aborts and frees the port
    clear_faults();
    start_tck = 1'b1;
    wait (port_request);
    port_grant = 1'b1;
    repeat (700) @(posedge clk);
    check("active in mid-run", active, 1'b1);
    start_tck = 1'b0;
    repeat (4) @(posedge clk);
    check("request after abort", port_request, 1'b0);
    check("select after abort", sram_select, 1'b0);
    check("enable after abort", sram_enable, 1'b0);
    check("done after abort", done, 1'b0);
    port_grant = 1'b0;
    repeat (10) @(posedge clk);

    // A full run after the abort
    run_march(cycles);
    check("run after abort", result, 73'd0);
    stop_march();

    // Inhibit keeps the start level out
    inhibit = 1'b1;
    start_tck = 1'b1;
    repeat (10) @(posedge clk);
    check("request under inhibit", port_request, 1'b0);
    start_tck = 1'b0;
    inhibit = 1'b0;

    // Reset in mid-run
    start_tck = 1'b1;
    wait (port_request);
    port_grant = 1'b1;
    repeat (300) @(posedge clk);
    rst_n = 1'b0;
    start_tck = 1'b0;
    @(posedge clk);
    #0.1;
    check("request in reset", port_request, 1'b0);
    check("select in reset", sram_select, 1'b0);
    check("done in reset", done, 1'b0);
    port_grant = 1'b0;
    repeat (16) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    check("request after reset", port_request, 1'b0);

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
