// Scan shift and capture of the top netlist, from a stimulus file to a response file
module scan_final_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // scan mode at 100 MHz, core reset released, TAP held in reset
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [511:0] cand_data;
  logic         cand_valid;
  logic         cand_sop;
  logic         cand_eop;
  wire          cand_credit;
  wire  [511:0] surv_data;
  wire          surv_valid;
  wire          surv_sop;
  wire          surv_eop;
  logic         surv_credit;
  logic         axi_aclken;
  logic [11:0]  axi_awaddr;
  logic         axi_awvalid;
  wire          axi_awready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_wvalid;
  wire          axi_wready;
  wire  [1:0]   axi_bresp;
  wire          axi_bvalid;
  logic         axi_bready;
  logic [11:0]  axi_araddr;
  logic         axi_arvalid;
  wire          axi_arready;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          axi_rvalid;
  logic         axi_rready;
  logic         jtag_tck = 1'b0;
  logic         jtag_tms = 1'b1;
  logic         jtag_tdi = 1'b0;
  logic         jtag_trst_n = 1'b0;
  wire          jtag_tdo;
  logic [31:0]  scan_in = '0;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  wire  [31:0]  scan_out;

  dr_top dut (.*);

  always #5.0 clk = ~clk;

  // the other inputs are held at the values that the expected capture assumes
  function automatic bit held(input string name, output logic [511:0] value);
    return $value$plusargs({name, "=%h"}, value) != 0;
  endfunction

  initial begin
    logic [511:0] value;
    bit found;
    found = 1'b1;
    found &= held("cand_data", value);    cand_data = value;
    found &= held("cand_valid", value);   cand_valid = value[0];
    found &= held("cand_sop", value);     cand_sop = value[0];
    found &= held("cand_eop", value);     cand_eop = value[0];
    found &= held("surv_credit", value);  surv_credit = value[0];
    found &= held("axi_aclken", value);   axi_aclken = value[0];
    found &= held("axi_awaddr", value);   axi_awaddr = value[11:0];
    found &= held("axi_awvalid", value);  axi_awvalid = value[0];
    found &= held("axi_wdata", value);    axi_wdata = value[31:0];
    found &= held("axi_wstrb", value);    axi_wstrb = value[3:0];
    found &= held("axi_wvalid", value);   axi_wvalid = value[0];
    found &= held("axi_bready", value);   axi_bready = value[0];
    found &= held("axi_araddr", value);   axi_araddr = value[11:0];
    found &= held("axi_arvalid", value);  axi_arvalid = value[0];
    found &= held("axi_rready", value);   axi_rready = value[0];
    if (!found) begin
      $error("scan test: a held input has no value among the arguments");
      $finish;
    end
  end

  // Each cycle, in the low phase where the lockup latches are open, the outputs are written and the
  // next scan enable and input bits are applied ahead of the rising edge.
  initial begin
    string stimulus_file;
    string response_file;
    int cycles;
    int stimulus;
    int response;
    logic enable;
    logic [31:0] bits;

    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $error("scan test: +stimulus, +response and +cycles are required");
      $finish;
    end
    stimulus = $fopen(stimulus_file, "r");
    response = $fopen(response_file, "w");
    if (stimulus == 0 || response == 0) begin
      $error("scan test: cannot open %s or %s", stimulus_file, response_file);
      $finish;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #2.0;
      $fdisplay(response, "%b", scan_out);
      if ($fscanf(stimulus, "%b %b\n", enable, bits) != 2) begin
        $error("scan test: stimulus ends at cycle %0d", cycle);
        $finish;
      end
      scan_en = enable;
      scan_in = bits;
      #8.0;
    end
    $fclose(response);
    $display("scan test: %0d cycles simulated", cycles);
    $finish;
  end

endmodule
