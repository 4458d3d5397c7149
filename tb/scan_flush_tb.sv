// Scan shift of a stitched netlist, from a stimulus file to a response file
`ifndef SCAN_DUT
`define SCAN_DUT dr_tile
`endif
`ifndef SCAN_CHAINS
`define SCAN_CHAINS 4
`endif

module scan_flush_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = `SCAN_CHAINS;

  // shift mode at 100 MHz, reset released
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `SCAN_DUT dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5.0 clk = ~clk;

  // Each cycle, in the low phase where the lockup latches are open, the outputs are written
  // and the next input bits are applied ahead of the rising edge.
  initial begin
    string stimulus_file;
    string response_file;
    int cycles;
    int stimulus;
    int response;
    logic [CHAINS-1:0] bits;

    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $error("scan flush: +stimulus, +response and +cycles are required");
      $finish;
    end
    stimulus = $fopen(stimulus_file, "r");
    response = $fopen(response_file, "w");
    if (stimulus == 0 || response == 0) begin
      $error("scan flush: cannot open %s or %s", stimulus_file, response_file);
      $finish;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #2.0;
      $fdisplay(response, "%b", scan_out);
      if ($fscanf(stimulus, "%b\n", bits) != 1) begin
        $error("scan flush: stimulus ends at cycle %0d", cycle);
        $finish;
      end
      scan_in = bits;
      #8.0;
    end
    $fclose(response);
    $display("scan flush: %0d cycles simulated", cycles);
    $finish;
  end

endmodule
