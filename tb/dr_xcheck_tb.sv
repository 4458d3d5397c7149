// Four-state check that no control output of the block is unknown once reset has acted
module dr_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [511:0] cand_data = '0;
  logic         cand_valid = 1'b0;
  logic         cand_sop = 1'b0;
  logic         cand_eop = 1'b0;
  wire          cand_credit;
  wire  [511:0] surv_data;
  wire          surv_valid;
  wire          surv_sop;
  wire          surv_eop;
  logic         surv_credit = 1'b0;
  logic         axi_aclken = 1'b0;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_awvalid = 1'b0;
  wire          axi_awready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_wvalid = 1'b0;
  wire          axi_wready;
  wire  [1:0]   axi_bresp;
  wire          axi_bvalid;
  logic         axi_bready = 1'b1;
  logic [11:0]  axi_araddr = '0;
  logic         axi_arvalid = 1'b0;
  wire          axi_arready;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          axi_rvalid;
  logic         axi_rready = 1'b1;
  logic         jtag_tck = 1'b0;
  logic         jtag_tms = 1'b1;
  logic         jtag_tdi = 1'b0;
  logic         jtag_trst_n = 1'b1;
  wire          jtag_tdo;
  logic [31:0]  scan_in = '0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  wire  [31:0]  scan_out;

  dr_top dut (.*);

  realtime period_ns = 0.7407;
  int errors = 0;
  bit checking = 1'b0;

  initial forever #(period_ns / 2.0) clk = ~clk;
  initial forever #10.0 jtag_tck = ~jtag_tck;
  always @(posedge clk) axi_aclken <= !axi_aclken;

  wire [9:0] control = {cand_credit, surv_valid, surv_sop, surv_eop, axi_awready, axi_wready, axi_arready,
                        axi_bvalid, axi_rvalid, jtag_tdo};

  always @(negedge clk) begin
    if (checking && $isunknown(control)) begin
      errors++;
      if (errors <= 10)
        $display("ERROR at %0.3f ns: unknown control output, cand_credit %b surv_valid %b surv_sop %b surv_eop %b awready %b wready %b arready %b bvalid %b rvalid %b tdo %b",
                 $realtime, cand_credit, surv_valid, surv_sop, surv_eop, axi_awready, axi_wready, axi_arready,
                 axi_bvalid, axi_rvalid, jtag_tdo);
    end
  end

  // both resets from the start, then a register write and read once they are released
  // +check_from_start judges the outputs before reset has acted, and +no_reset never asserts either
  // reset, so that the check is seen to fail
  initial begin
    bit no_reset;
    checking = $test$plusargs("check_from_start");
    no_reset = $test$plusargs("no_reset");
    #0.1;
    rst_n = no_reset;
    jtag_trst_n = no_reset;
    repeat (4) @(posedge clk);
    #30.0;
    jtag_trst_n = 1'b1;
    repeat (12) @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    checking = 1'b1;
    repeat (40) @(posedge clk);
    while (!axi_aclken) @(posedge clk);
    axi_awaddr <= 12'h008;
    axi_wdata <= 32'h25;
    axi_wstrb <= 4'hF;
    axi_awvalid <= 1'b1;
    axi_wvalid <= 1'b1;
    axi_araddr <= 12'h000;
    axi_arvalid <= 1'b1;
    repeat (20) begin
      @(posedge clk);
      if (axi_aclken && axi_awready) axi_awvalid <= 1'b0;
      if (axi_aclken && axi_wready) axi_wvalid <= 1'b0;
      if (axi_aclken && axi_arready) axi_arvalid <= 1'b0;
    end
    repeat (300) @(posedge clk);
    if (errors == 0) $display("XCHECK PASS");
    else $error("XCHECK FAIL: %0d cycles with an unknown control output", errors);
    $finish;
  end

endmodule
