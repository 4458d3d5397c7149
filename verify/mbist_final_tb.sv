// MBIST of the final top netlist at 740.7 ps, started and read through the TAP at 50 MHz, with or without
// the layout's delays
module mbist_final_tb;
  timeunit 1ns;
  timeprecision 10fs;

  localparam logic [31:0] IDCODE_VALUE = 32'h1D501001;
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h4;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h5;
  localparam int STATUS_BITS = 74;
  localparam int MACROS = 8;
  localparam int MAX_POLLS = 40;
  localparam realtime CLOCK_PERIOD = 0.7407;
  localparam realtime TCK_PERIOD = 20.0;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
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
  logic         jtag_trst_n = 1'b0;
  wire          jtag_tdo;
  logic [31:0]  scan_in = '0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  wire  [31:0]  scan_out;

  dr_top dut (.*);

  // The layout's delays, where a file is given; the clock tree then delays every register's edge
  initial begin
    string sdf_file;
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, dut);
      $display("MBIST delays from %s", sdf_file);
    end else begin
      $display("MBIST without delays");
    end
  end

  // The clock can be made faster, to see that the delays act
  realtime clock_period = CLOCK_PERIOD;

  initial begin
    int picoseconds;
    if ($value$plusargs("clock_ps=%d", picoseconds))
      clock_period = picoseconds / 1000.0;
    $display("MBIST clock period %0.1f ps", clock_period * 1000.0);
    forever #(clock_period / 2.0) clk = ~clk;
  end

  initial forever #(TCK_PERIOD / 2.0) jtag_tck = ~jtag_tck;

  // The AXI clock enable changes on the falling edge, half a period ahead of the edge that samples it
  always @(negedge clk) axi_aclken <= !axi_aclken;

  int errors = 0;

  task automatic report_error(input string text);
    errors++;
    $display("ERROR: %s", text);
  endtask

  // TMS and TDI change on the falling edge of TCK, TDO is taken on the rising edge
  task automatic tap_step(input bit tms, input bit tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic shift_ir(input logic [3:0] instruction);
    logic tdo;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, instruction[index], tdo);
      captured[index] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (captured !== 4'b0001)
      report_error($sformatf("IR capture %b while loading 0x%h, expected 0001", captured, instruction));
  endtask

  task automatic shift_dr(input logic [127:0] data_in, input int length, output logic [127:0] data_out);
    logic tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data_in[index], tdo);
      data_out[index] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  initial begin
    int fault_macro;
    int fault_address;
    int fault_bit;
    int fault_value;
    int polls;
    logic tdo;
    logic [127:0] data_out;
    logic [STATUS_BITS-1:0] status;

    // an injected stuck-at bit, or none; an undeclared one is the check's own test
    fault_macro = -1;
    void'($value$plusargs("fault_macro=%d", fault_macro));
    if (fault_macro >= 0) begin
      if (!$value$plusargs("fault_address=%h", fault_address) || !$value$plusargs("fault_bit=%d", fault_bit)
          || !$value$plusargs("fault_value=%d", fault_value)) begin
        $error("MBIST FINAL FAIL: a fault needs +fault_address, +fault_bit and +fault_value");
        $finish;
      end
      dr_tb_pkg::fault_enable = 1'b1;
      dr_tb_pkg::fault_macro = fault_macro;
      dr_tb_pkg::fault_address = fault_address;
      dr_tb_pkg::fault_bit = fault_bit;
      dr_tb_pkg::fault_value = fault_value;
      $display("MBIST run with macro %0d stuck at %0d in bit %0d of address 0x%02h", fault_macro, fault_value,
               fault_bit, fault_address);
    end else begin
      $display("MBIST run with every macro free of faults");
    end
    if ($test$plusargs("fault_undeclared")) begin
      $display("MBIST run expecting every macro to pass");
      fault_macro = -1;
    end

    // both resets, then the TAP to Run-Test/Idle
    repeat (24) @(posedge clk);
    jtag_trst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (40) @(posedge clk);
    tap_step(1'b0, 1'b0, tdo);

    // IDCODE from Test-Logic-Reset shows that the TAP is alive
    shift_dr('0, 32, data_out);
    if (data_out[31:0] !== IDCODE_VALUE)
      report_error($sformatf("IDCODE 0x%08h, expected 0x%08h", data_out[31:0], IDCODE_VALUE));
    else
      $display("IDCODE 0x%08h at %0.1f ns", data_out[31:0], $realtime);

    // start level up, then poll the status until done
    shift_ir(IR_MBIST_CTRL);
    shift_dr(128'h1, 1, data_out);
    $display("MBIST started at %0.1f ns", $realtime);
    shift_ir(IR_MBIST_STATUS);
    status = '0;
    for (polls = 0; polls < MAX_POLLS && status[0] !== 1'b1; polls++) begin
      shift_dr('0, STATUS_BITS, data_out);
      status = data_out[STATUS_BITS-1:0];
    end
    $display("MBIST status after %0d reads at %0.1f ns: %h", polls, $realtime, status);

    if (status[0] !== 1'b1) begin
      report_error($sformatf("MBIST not done after %0d status reads", MAX_POLLS));
    end else begin
      $display("macro  result  first failing address");
      for (int macro = 0; macro < MACROS; macro++) begin
        automatic logic failed = status[2 + macro];
        automatic logic [7:0] address = status[10 + 8 * macro +: 8];
        automatic bit expected = macro == fault_macro;
        $display("%5d  %s    %s", macro, failed === 1'b1 ? "fail" : (failed === 1'b0 ? "pass" : "x   "),
                 failed === 1'b1 ? $sformatf("0x%02h", address) : "-");
        if (failed !== expected)
          report_error($sformatf("macro %0d reported %b, expected %s", macro, failed, expected ? "fail" : "pass"));
        else if (expected && address !== fault_address[7:0])
          report_error($sformatf("macro %0d first failing address 0x%02h, expected 0x%02h", macro, address,
                                 fault_address[7:0]));
        else if (!expected && address !== 8'h00)
          report_error($sformatf("macro %0d passes with address 0x%02h, expected 0x00", macro, address));
      end
      if (status[1] !== (fault_macro >= 0))
        report_error($sformatf("any-fail bit %b", status[1]));
      if ($isunknown(status))
        report_error("unknown bits in the status");
    end

    // start level down releases the port
    shift_ir(IR_MBIST_CTRL);
    shift_dr(128'h0, 1, data_out);
    repeat (20) @(posedge clk);

    if (errors == 0) $display("MBIST FINAL PASS");
    else $display("MBIST FINAL FAIL: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #200000.0;
    $display("MBIST FINAL FAIL: no result after 200 us");
    $finish;
  end

endmodule
