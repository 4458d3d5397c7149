// Top-level testbench of the duplicate-removal block, one run per +test= name
module dr_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import dr_tb_pkg::*;

  // ports of the block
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
  logic         axi_bready = 1'b0;
  logic [11:0]  axi_araddr = '0;
  logic         axi_arvalid = 1'b0;
  wire          axi_arready;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          axi_rvalid;
  logic         axi_rready = 1'b0;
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

  localparam logic [31:0] ID_VALUE = 32'h44520100;
  localparam logic [31:0] IDCODE_VALUE = 32'h1D501001;
  localparam logic [31:0] CUTS_RESET = 32'h00000034;
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_PARAMS = 12'h004;
  localparam logic [11:0] ADDRESS_CUTS = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_LAYER_GEOM = 12'h010;
  localparam logic [11:0] ADDRESS_LAYER_ERR = 12'h030;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // run control
  string test_name = "workload";
  string case_folder;
  string case_name = "";
  int errors = 0;
  realtime period_ns = 0.7407;
  realtime watchdog_ns = 100000.0;
  longint cycle = 0;

  // Both resets fall just after time 0, so that their asynchronous assertion is an edge.
  initial begin
    #0.1;
    if (test_name != "reset_min") begin
      rst_n = 1'b0;
      jtag_trst_n = 1'b0;
    end
  end

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  bit aclken_run = 1'b1;
  always @(posedge clk) axi_aclken <= aclken_run ? !axi_aclken : 1'b0;

  realtime tck_phase_ns = 3.3;
  initial begin
    #(tck_phase_ns);
    forever #10.0 jtag_tck = ~jtag_tck;
  end

  //--------------------------------------------------------------------------------------------
  // scan pins in functional use
  //
  // constraints/top/ports.sdc takes setup from the scan_in ports, and into each tile's chain entry,
  // off the timing of the functional modes (func, mbist, tap). The bench stands for that exception:
  // scan_en and scan_mode stay low through every functional run, and scan_in takes new random data on
  // every edge of every run, while the survivors and counters are compared with the model bit for bit,
  // so the chains' input has no effect outside scan. The tap run's check that scan_mode holds back an
  // MBIST start is the one deliberate window (scan_window). +scan_en_pulse=N raises scan_en for the
  // one cycle N, a bad input that the assertion must catch; no run of sign-off or CI sets it.
  bit scan_window = 1'b0;
  longint scan_en_pulse_cycle = -1;
  logic [31:0] scan_in_state = 32'h5ca1_ab1e;
  logic [31:0] scan_in_rose = '0;
  logic [31:0] scan_in_fell = '0;

  initial void'($value$plusargs("scan_en_pulse=%d", scan_en_pulse_cycle));

  // scan_in from a generator of its own (xorshift32), so that the bench's other random draws stay as they were
  always @(posedge clk) begin
    logic [31:0] next;
    next = scan_in_state ^ (scan_in_state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    scan_in_state <= next;
    scan_in <= next;
    scan_in_rose <= scan_in_rose | (next & ~scan_in);
    scan_in_fell <= scan_in_fell | (~next & scan_in);
    if (scan_en_pulse_cycle >= 0) scan_en <= (cycle == scan_en_pulse_cycle);
  end

  a_scan_off_in_functional_runs: assert property (@(posedge clk) disable iff (scan_window) !scan_en && !scan_mode)
    else begin
      errors++;
      $error("scan_en %b, scan_mode %b in a functional run, where setup from scan_in is not timed", $sampled(scan_en), $sampled(scan_mode));
    end

  // reporting
  bit finished = 1'b0;

  function automatic void finish_run();
    if (finished) return;
    // the scan_in data of the run has risen and fallen on every bit (see a_scan_off_in_functional_runs)
    if (errors == 0 && cycle > 64 && (scan_in_rose & scan_in_fell) != '1) begin
      errors++;
      $display("ERROR at %0.3f ns (cycle %0d): scan_in bits %h never toggled in the run", $realtime, cycle,
               ~(scan_in_rose & scan_in_fell));
    end
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish(0);
  endfunction

  // off only while the bench drives random inputs before the first reset
  bit checks_enabled = 1'b1;

  function automatic void fail(input string message);
    if (!checks_enabled || finished) return;
    errors++;
    $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
    if (errors >= 12) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  endfunction

  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run %s not finished after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    end
  end

  //--------------------------------------------------------------------------------------------
  // reset bookkeeping

  int rst_low_edges = 0;
  int rst_high_edges = 0;
  int receiver_skew = 0;

  // edges seen with rst_n low, and with it high since the release (read before the update)
  always @(posedge clk) begin
    if (!rst_n) begin
      rst_low_edges <= rst_low_edges + 1;
      rst_high_edges <= 0;
    end else begin
      rst_low_edges <= 0;
      if (rst_high_edges < 1000000) rst_high_edges <= rst_high_edges + 1;
    end
  end

  // Outputs must be quiet from the third edge of a reset on, because the block resets its
  // registers synchronously once the asynchronous assertion has passed the synchronizer.
  always @(posedge clk) begin
    if (!rst_n && rst_low_edges >= 2) begin
      if (cand_credit) fail("cand_credit during rst_n");
      if (surv_valid) fail("surv_valid during rst_n");
      if (axi_awready || axi_wready || axi_arready) fail("AXI ready during rst_n");
      if (axi_bvalid || axi_rvalid) fail("AXI response valid during rst_n");
    end
  end

  //--------------------------------------------------------------------------------------------
  // expectations

  surv_beat_t expected_beats[$];
  int expected_counter[COUNTERS];
  int model_min_hits = 4;
  int model_max_sweeps = 3;
  string case_counter_names[$];
  int case_counter_values[$];
  int case_beat = 0;

  function automatic void clear_expectations();
    expected_beats.delete();
    foreach (expected_counter[number]) expected_counter[number] = 0;
    case_counter_names.delete();
    case_counter_values.delete();
    model_min_hits = 4;
    model_max_sweeps = 3;
  endfunction

  function automatic string field_differences(input logic [511:0] expected, input logic [511:0] actual);
    string text = "";
    logic [511:0] difference = expected ^ actual;
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (difference[56 * layer +: 12] != 0) text = {text, $sformatf(" hit_id[%0d]", layer)};
      if (difference[56 * layer + 12 +: 32] != 0) text = {text, $sformatf(" coordinates[%0d]", layer)};
      if (difference[56 * layer + 44 +: 12] != 0)
        text = {text, $sformatf(" residual[%0d] %0d/%0d", layer, expected[56 * layer + 44 +: 12], actual[56 * layer + 44 +: 12])};
    end
    if (difference[341:336] != 0) text = {text, $sformatf(" mask %b/%b", expected[341:336], actual[341:336])};
    if (difference[501:342] != 0) text = {text, " helix_covariance"};
    if (difference[509:502] != 0) text = {text, $sformatf(" index %0d/%0d", expected[509:502], actual[509:502])};
    if (difference[510] != 0) text = {text, " empty_flag"};
    if (difference[511] != 0) text = {text, " truncated_flag"};
    return text;
  endfunction

  //--------------------------------------------------------------------------------------------
  // survivor receiver

  int receiver_depth = 8;
  int receiver_consume_percent = 100;
  int receiver_level = 0;
  int receiver_outstanding = 0;
  int receiver_owed = 0;
  int surv_beats_received = 0;
  int surv_events_received = 0;
  longint surv_eop_cycle[$];
  realtime surv_eop_time[$];

  // The receiver resets with rst_n and releases receiver_skew cycles after it (before it
  // when negative), then returns its buffer depth in credits 16 cycles after its own release.
  int receiver_free_edges = 0;

  longint receiver_release_cycle = NEVER;

  function automatic bit receiver_in_reset();
    return cycle < receiver_release_cycle;
  endfunction

  bit receiver_random = 1'b0;

  always @(posedge clk) begin
    surv_credit <= receiver_random ? 1'($urandom()) : 1'b0;
    if (receiver_random) begin
      receiver_level = 0;
    end else if (receiver_in_reset()) begin
      receiver_level = 0;
      receiver_outstanding = 0;
      receiver_owed = 0;
      receiver_free_edges = 0;
      if (!rst_n) begin
        surv_beats_received = 0;
        surv_events_received = 0;
        case_beat = 0;
      end
      if (surv_valid && !(!rst_n && rst_low_edges < 2)) fail("survivor beat while the receiver is in reset");
    end else begin
      if (receiver_free_edges == 16) receiver_owed += receiver_depth;
      receiver_free_edges++;
      if (surv_valid) begin
        if (receiver_outstanding <= 0) fail("survivor beat without a credit");
        receiver_outstanding--;
        receiver_level++;
        check_survivor_beat();
      end
      if (receiver_level > 0 && $urandom_range(99) < receiver_consume_percent) begin
        receiver_level--;
        receiver_owed++;
      end
      if (receiver_owed > 0) begin
        surv_credit <= 1'b1;
        receiver_owed--;
        receiver_outstanding++;
      end
    end
  end

  function automatic void check_survivor_beat();
    surv_beat_t expected;
    if (expected_beats.size() == 0) begin
      fail($sformatf("case %s beat %0d: unexpected survivor beat sop %0d eop %0d data %h",
                     case_name, case_beat, surv_sop, surv_eop, surv_data));
    end else begin
      expected = expected_beats.pop_front();
      if (expected.sop !== surv_sop || expected.eop !== surv_eop || expected.data !== surv_data) begin
        fail($sformatf("case %s beat %0d: expected sop %0d eop %0d data %h, actual sop %0d eop %0d data %h, differing:%s",
                       case_name, case_beat, expected.sop, expected.eop, expected.data,
                       surv_sop, surv_eop, surv_data, field_differences(expected.data, surv_data)));
      end
    end
    case_beat++;
    surv_beats_received++;
    if (surv_eop) begin
      surv_events_received++;
      surv_eop_cycle.push_back(cycle);
      surv_eop_time.push_back($realtime);
    end
  endfunction

  //--------------------------------------------------------------------------------------------
  // AXI4-Lite master, moving only on edges where axi_aclken is high

  typedef struct packed {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [1:0]  order;
    logic [31:0] ticket;
  } axi_request_t;

  axi_request_t write_queue[$];
  axi_request_t read_queue[$];
  int axi_ticket = 0;
  logic [1:0] result_response[int];
  logic [31:0] result_data[int];
  bit result_aborted[int];
  longint result_cycle[int];
  bit bready_hold = 1'b0;

  bit write_active = 1'b0;
  axi_request_t write_current;
  bit address_taken;
  bit data_taken;
  bit address_started;
  bit data_started;
  int write_wait;
  bit write_both_taken;
  longint write_taken_cycle = -1;
  bit read_active = 1'b0;
  axi_request_t read_current;
  bit read_address_taken;
  longint read_taken_cycle = -1;
  bit bvalid_previous = 1'b0;
  bit bready_previous = 1'b0;
  logic [1:0] bresp_previous;
  bit rvalid_previous = 1'b0;
  bit rready_previous = 1'b0;
  logic [33:0] rpayload_previous;

  function automatic void abort_axi();
    if (write_active) begin
      result_aborted[write_current.ticket] = 1'b1;
      result_response[write_current.ticket] = 2'b11;
      write_active = 1'b0;
    end
    while (write_queue.size() > 0) begin
      axi_request_t request = write_queue.pop_front();
      result_aborted[request.ticket] = 1'b1;
      result_response[request.ticket] = 2'b11;
    end
    if (read_active) begin
      result_aborted[read_current.ticket] = 1'b1;
      result_response[read_current.ticket] = 2'b11;
      result_data[read_current.ticket] = '0;
      read_active = 1'b0;
    end
    while (read_queue.size() > 0) begin
      axi_request_t request = read_queue.pop_front();
      result_aborted[request.ticket] = 1'b1;
      result_response[request.ticket] = 2'b11;
      result_data[request.ticket] = '0;
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if (rst_low_edges == 0) abort_axi();
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
      axi_bready <= 1'b0;
      axi_arvalid <= 1'b0;
      axi_rready <= 1'b0;
      bvalid_previous = 1'b0;
      rvalid_previous = 1'b0;
    end else if (axi_aclken) begin
      // response channels hold until taken
      if (bvalid_previous && !bready_previous && (!axi_bvalid || axi_bresp !== bresp_previous))
        fail("axi_bvalid or axi_bresp changed before axi_bready");
      if (rvalid_previous && !rready_previous && (!axi_rvalid || {axi_rresp, axi_rdata} !== rpayload_previous))
        fail("axi_rvalid or read data changed before axi_rready");
      bvalid_previous = axi_bvalid;
      bready_previous = axi_bready;
      bresp_previous = axi_bresp;
      rvalid_previous = axi_rvalid;
      rready_previous = axi_rready;
      rpayload_previous = {axi_rresp, axi_rdata};

      // write
      if (!write_active) begin
        if (axi_bvalid) fail("axi_bvalid with no write outstanding");
        if (write_queue.size() > 0) begin
          write_current = write_queue.pop_front();
          write_active = 1'b1;
          address_taken = 1'b0;
          data_taken = 1'b0;
          write_both_taken = 1'b0;
          address_started = (write_current.order != 2);
          data_started = (write_current.order != 1);
          write_wait = 0;
          axi_awaddr <= write_current.address;
          axi_wdata <= write_current.data;
          axi_wstrb <= write_current.strobe;
          axi_awvalid <= address_started;
          axi_wvalid <= data_started;
        end
      end else begin
        if (axi_bvalid && !(address_taken && data_taken)) fail("axi_bvalid before the address and data were taken");
        if (axi_bvalid && axi_bready) begin
          result_response[write_current.ticket] = axi_bresp;
          result_aborted[write_current.ticket] = 1'b0;
          result_cycle[write_current.ticket] = write_taken_cycle;
          write_active = 1'b0;
          axi_bready <= 1'b0;
        end else begin
          if (axi_awvalid && axi_awready) begin
            address_taken = 1'b1;
            axi_awvalid <= 1'b0;
          end
          if (axi_wvalid && axi_wready) begin
            data_taken = 1'b1;
            axi_wvalid <= 1'b0;
          end
          if (address_taken && data_taken && !write_both_taken) begin
            write_both_taken = 1'b1;
            write_taken_cycle = cycle;
          end
          if (write_both_taken) axi_bready <= !bready_hold;
          write_wait++;
          if (!address_started && write_wait >= 2) begin
            address_started = 1'b1;
            axi_awvalid <= 1'b1;
          end
          if (!data_started && write_wait >= 2) begin
            data_started = 1'b1;
            axi_wvalid <= 1'b1;
          end
        end
      end

      // read
      if (!read_active) begin
        if (axi_rvalid) fail("axi_rvalid with no read outstanding");
        if (read_queue.size() > 0) begin
          read_current = read_queue.pop_front();
          read_active = 1'b1;
          read_address_taken = 1'b0;
          axi_araddr <= read_current.address;
          axi_arvalid <= 1'b1;
        end
      end else begin
        if (axi_rvalid && !read_address_taken) fail("axi_rvalid before the read address was taken");
        if (axi_rvalid && axi_rready) begin
          result_response[read_current.ticket] = axi_rresp;
          result_data[read_current.ticket] = axi_rdata;
          result_aborted[read_current.ticket] = 1'b0;
          result_cycle[read_current.ticket] = read_taken_cycle;
          read_active = 1'b0;
          axi_rready <= 1'b0;
        end else if (axi_arvalid && axi_arready) begin
          read_address_taken = 1'b1;
          read_taken_cycle = cycle;
          axi_arvalid <= 1'b0;
          axi_rready <= 1'b1;
        end
      end
    end
  end

  function automatic int axi_post_write(input logic [11:0] address, input logic [31:0] data,
                                        input logic [3:0] strobe = 4'hF, input int order = 0);
    int ticket = axi_ticket++;
    write_queue.push_back({address, data, strobe, order[1:0], ticket[31:0]});
    return ticket;
  endfunction

  function automatic int axi_post_read(input logic [11:0] address);
    int ticket = axi_ticket++;
    read_queue.push_back({address, 32'h0, 4'h0, 2'd0, ticket[31:0]});
    return ticket;
  endfunction

  task automatic axi_wait(input int ticket);
    while (!result_response.exists(ticket)) @(posedge clk);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, input int order, output logic [1:0] response);
    int ticket = axi_post_write(address, data, strobe, order);
    axi_wait(ticket);
    response = result_response[ticket];
    if (result_aborted[ticket]) fail($sformatf("AXI write of 0x%03h aborted by reset", address));
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int ticket = axi_post_read(address);
    axi_wait(ticket);
    response = result_response[ticket];
    data = result_data[ticket];
    if (result_aborted[ticket]) fail($sformatf("AXI read of 0x%03h aborted by reset", address));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, 0, response);
    if (response !== 2'b00) fail($sformatf("write of register 0x%03h: response %b, expected OKAY", address, response));
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== 2'b00) fail($sformatf("read of %s (0x%03h): response %b, expected OKAY", what, address, response));
    if (data !== expected) fail($sformatf("read of %s (0x%03h): expected 0x%08h, actual 0x%08h", what, address, expected, data));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== 2'b00) fail($sformatf("read of register 0x%03h: response %b, expected OKAY", address, response));
  endtask

  //--------------------------------------------------------------------------------------------
  // candidate source, sending only with a credit in hand

  stim_item_t stim_queue[$];
  int finder_credits = 0;
  longint credits_total = 0;
  longint beats_sent = 0;
  int gap_left = 0;
  bit gap_armed = 1'b0;
  bit finder_pause = 1'b0;
  bit event_open = 1'b0;
  int events_closed = 0;
  longint last_sop_sequence = -1;
  int config_tickets[$];
  longint sop_cycle[$];
  realtime sop_time[$];
  longint close_cycle[$];
  longint last_credit_cycle = 0;

  // cycle in which each event's first candidate leaves the input buffer, seen by its credit
  longint sop_sequences[$];
  longint sop_credit_cycle[$];
  bit junk_when_idle = 1'b1;

  function automatic bit config_pending();
    while (config_tickets.size() > 0 && result_response.exists(config_tickets[0])) begin
      int ticket = config_tickets.pop_front();
      if (result_aborted[ticket]) fail("configuration write aborted");
      else if (result_response[ticket] !== 2'b00) fail($sformatf("configuration write: response %b", result_response[ticket]));
    end
    return config_tickets.size() > 0;
  endfunction

  function automatic void clear_source();
    stim_queue.delete();
    gap_left = 0;
    gap_armed = 1'b0;
    config_tickets.delete();
  endfunction

  function automatic void note_beat(input stim_item_t item);
    longint sequence_number = beats_sent;
    beats_sent++;
    if (item.sop) begin
      if (event_open) begin
        events_closed++;
        close_cycle.push_back(cycle);
      end
      event_open = 1'b1;
      last_sop_sequence = sequence_number;
      sop_sequences.push_back(sequence_number);
      sop_cycle.push_back(cycle);
      sop_time.push_back($realtime);
    end
    if (item.eop && event_open) begin
      event_open = 1'b0;
      events_closed++;
      close_cycle.push_back(cycle);
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      finder_credits = 0;
      credits_total = 0;
      beats_sent = 0;
      event_open = 1'b0;
      events_closed = 0;
      last_sop_sequence = -1;
      sop_sequences.delete();
      cand_valid <= 1'b0;
      cand_sop <= 1'b0;
      cand_eop <= 1'b0;
    end else begin
      bit progress;
      stim_item_t item;
      if (cand_credit) begin
        if (rst_high_edges < 16) fail("cand_credit within 16 cycles of the reset release");
        finder_credits++;
        credits_total++;
        last_credit_cycle = cycle;
        if (sop_sequences.size() > 0 && credits_total == sop_sequences[0] + 1 + INBUF_DEPTH) begin
          sop_credit_cycle.push_back(cycle);
          void'(sop_sequences.pop_front());
        end
        if (finder_credits > INBUF_DEPTH)
          fail($sformatf("%0d candidate credits in hand, more than the input buffer holds (%0d beats sent, %0d credits)", finder_credits, beats_sent, credits_total));
      end
      cand_valid <= 1'b0;
      cand_sop <= junk_when_idle ? 1'($urandom()) : 1'b0;
      cand_eop <= junk_when_idle ? 1'($urandom()) : 1'b0;
      if (junk_when_idle) cand_data <= {16{$urandom()}};
      progress = 1'b1;
      while (progress && stim_queue.size() > 0 && !finder_pause) begin
        progress = 1'b0;
        item = stim_queue[0];
        case (int'(item.kind))
          ITEM_GAP: begin
            if (!gap_armed) begin
              gap_left = int'(item.count);
              gap_armed = 1'b1;
            end
            if (gap_left > 0) begin
              gap_left--;
            end else begin
              void'(stim_queue.pop_front());
              gap_armed = 1'b0;
              progress = 1'b1;
            end
          end
          ITEM_DRAIN: begin
            if (surv_events_received >= events_closed) begin
              void'(stim_queue.pop_front());
              progress = 1'b1;
            end
          end
          ITEM_CFG: begin
            if (last_sop_sequence < 0 || credits_total >= last_sop_sequence + 1 + INBUF_DEPTH) begin
              config_tickets.push_back(axi_post_write(item.address, item.value));
              void'(stim_queue.pop_front());
              progress = 1'b1;
            end
          end
          default: begin
            if (!(item.sop && config_pending()) && finder_credits > 0) begin
              cand_valid <= 1'b1;
              cand_sop <= item.sop;
              cand_eop <= item.eop;
              cand_data <= item.data;
              finder_credits--;
              note_beat(item);
              void'(stim_queue.pop_front());
            end
          end
        endcase
      end
    end
  end

  function automatic void push_beat(input bit sop, input bit eop, input logic [511:0] data);
    stim_item_t item = '0;
    item.kind = ITEM_BEAT[1:0];
    item.sop = sop;
    item.eop = eop;
    item.data = data;
    stim_queue.push_back(item);
  endfunction

  function automatic void push_gap(input int count);
    stim_item_t item = '0;
    item.kind = ITEM_GAP[1:0];
    item.count = count;
    stim_queue.push_back(item);
  endfunction

  function automatic void push_drain();
    stim_item_t item = '0;
    item.kind = ITEM_DRAIN[1:0];
    stim_queue.push_back(item);
  endfunction

  function automatic void push_config(input logic [11:0] address, input logic [31:0] value);
    stim_item_t item = '0;
    item.kind = ITEM_CFG[1:0];
    item.address = address;
    item.value = value;
    stim_queue.push_back(item);
  endfunction

  //--------------------------------------------------------------------------------------------
  // TAP driver: TMS and TDI change on the falling edge of TCK, TDO is taken on the rising edge

  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  task automatic tap_idle();
    bit tdo;
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_reset_by_tms();
    bit tdo;
    repeat (5) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // from Run-Test/Idle to Run-Test/Idle
  task automatic tap_shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    bit tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_step(bit_index == 3, instruction[bit_index], tdo);
      captured[bit_index] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // With stop_in_update set the scan ends in Update-DR, and the update takes place on the
  // next falling edge of TCK, so the caller can time a reset from that edge.
  task automatic tap_shift_dr(input logic [127:0] data_in, input int length, output logic [127:0] data_out,
                              input bit stop_in_update = 1'b0);
    bit tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(bit_index == length - 1, data_in[bit_index], tdo);
      data_out[bit_index] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    if (!stop_in_update) tap_step(1'b0, 1'b0, tdo);
  endtask

  // IDCODE read in two halves with a stay in Pause-DR, and an instruction load through Pause-IR
  task automatic check_paused_scans();
    bit tdo;
    logic [31:0] data_out;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_step(bit_index == 1 || bit_index == 3, bit_index == 0, tdo);
      captured[bit_index] = tdo;
      if (bit_index == 1) begin
        repeat (3) tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
      end
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (captured !== 4'b0001) fail($sformatf("IR capture through Pause-IR: %b", captured));
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      tap_step(bit_index == 15 || bit_index == 31, 1'b0, tdo);
      data_out[bit_index] = tdo;
      if (bit_index == 15) begin
        repeat (4) tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
      end
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (data_out !== IDCODE_VALUE) fail($sformatf("IDCODE through Pause-DR: 0x%08h", data_out));
  endtask

  task automatic check_idcode(input string when);
    logic [127:0] data_out;
    tap_shift_dr('0, 32, data_out);
    if (data_out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %s: expected 0x%08h, actual 0x%08h", when, IDCODE_VALUE, data_out[31:0]));
  endtask

  task automatic tap_instruction(input logic [3:0] instruction);
    logic [3:0] captured;
    tap_shift_ir(instruction, captured);
    if (captured !== 4'b0001) fail($sformatf("IR capture: expected 0001, actual %b", captured));
  endtask

  task automatic mbist_start(input bit level);
    logic [127:0] data_out;
    tap_instruction(4'h4);
    tap_shift_dr({127'h0, level}, 1, data_out);
  endtask

  task automatic mbist_status(output logic [73:0] status);
    logic [127:0] data_out;
    tap_instruction(4'h5);
    tap_shift_dr('0, 74, data_out);
    status = data_out[73:0];
  endtask

  // March C- takes 10 accesses a word, so about 2,600 cycles once it holds the port
  task automatic mbist_wait_done(input int polls, output logic [73:0] status);
    logic [127:0] data_out;
    tap_instruction(4'h5);
    status = '0;
    for (int poll = 0; poll < polls && !status[0]; poll++) begin
      tap_shift_dr('0, 74, data_out);
      status = data_out[73:0];
    end
    if (!status[0]) fail($sformatf("MBIST not done after %0d status reads", polls));
  endtask

  task automatic mbist_check(input logic [73:0] status, input int failing_macro, input int failing_address);
    logic [7:0] expected_fails = (failing_macro < 0) ? 8'h00 : 8'h01 << failing_macro;
    if (!status[0]) fail("MBIST status: done not set");
    if (status[1] !== (failing_macro >= 0)) fail($sformatf("MBIST status: fail bit %0d, expected %0d", status[1], failing_macro >= 0));
    if (status[9:2] !== expected_fails) fail($sformatf("MBIST status: failing macros %b, expected %b", status[9:2], expected_fails));
    if (failing_macro >= 0 && status[10 + 8 * failing_macro +: 8] !== failing_address[7:0])
      fail($sformatf("MBIST status: first failing address of macro %0d is 0x%02h, expected 0x%02h",
                     failing_macro, status[10 + 8 * failing_macro +: 8], failing_address[7:0]));
  endtask

  //--------------------------------------------------------------------------------------------
  // reference for events without refits: kept masks, drops and sweeps as the rules define them

  function automatic logic [511:0] survivor_record(input logic [511:0] record, input logic [5:0] kept,
                                                   input int index, input bit truncated);
    logic [511:0] beat = record;
    beat[341:336] = kept;
    beat[509:502] = index[7:0];
    beat[510] = 1'b0;
    beat[511] = truncated;
    return beat;
  endfunction

  function automatic bit loses(input logic [511:0] records[$], input int track, input int other, input int layer);
    logic [11:0] residual_track = residual(records[track], layer);
    logic [11:0] residual_other = residual(records[other], layer);
    if (!hit_mask(records[track])[layer] || !hit_mask(records[other])[layer]) return 1'b0;
    if (hit_id(records[track], layer) != hit_id(records[other], layer)) return 1'b0;
    return (residual_other < residual_track) || (residual_other == residual_track && other < track);
  endfunction

  function automatic void model_event(input logic [511:0] records[$], input bit truncated);
    int count = records.size();
    bit alive[];
    logic [5:0] kept[];
    logic [5:0] previous[];
    int sweeps = 0;
    int survivors = 0;
    surv_beat_t beats[$];
    alive = new[count];
    kept = new[count];
    previous = new[count];
    for (int track = 0; track < count; track++) begin
      alive[track] = 1'b1;
      previous[track] = hit_mask(records[track]);
    end
    for (int sweep = 1; sweep <= model_max_sweeps; sweep++) begin
      bit changed = 1'b0;
      sweeps++;
      for (int track = 0; track < count; track++) begin
        if (!alive[track]) continue;
        kept[track] = hit_mask(records[track]);
        for (int other = 0; other < count; other++) begin
          if (other == track || !alive[other]) continue;
          for (int layer = 0; layer < LAYERS; layer++) begin
            if (loses(records, track, other, layer)) kept[track][layer] = 1'b0;
          end
        end
      end
      for (int track = 0; track < count; track++) begin
        if (!alive[track]) continue;
        if (kept[track] != previous[track]) changed = 1'b1;
        if (kept[track] != hit_mask(records[track]) && popcount(kept[track]) >= model_min_hits)
          fail($sformatf("bench event: track %0d would need a refit, which this reference does not model", track));
      end
      for (int track = 0; track < count; track++) begin
        if (alive[track] && popcount(kept[track]) < model_min_hits) begin
          alive[track] = 1'b0;
          changed = 1'b1;
        end
        previous[track] = kept[track];
      end
      if (!changed) break;
    end
    for (int track = count - 1; track >= 0; track--) begin
      if (alive[track]) begin
        surv_beat_t beat;
        beat.sop = (survivors == 0);
        beat.eop = 1'b0;
        beat.data = survivor_record(records[track], kept[track], track, truncated);
        beats.push_back(beat);
        survivors++;
      end
    end
    if (survivors == 0) begin
      surv_beat_t beat;
      beat.sop = 1'b1;
      beat.data = '0;
      beat.data[510] = 1'b1;
      beat.data[511] = truncated;
      beats.push_back(beat);
    end
    beats[beats.size() - 1].eop = 1'b1;
    foreach (beats[number]) expected_beats.push_back(beats[number]);
    expected_counter[0] += 1;
    expected_counter[1] += count;
    expected_counter[4] += int'(truncated);
    expected_counter[5] += 1;
    expected_counter[6] += survivors;
    expected_counter[9] += sweeps;
  endfunction

  //--------------------------------------------------------------------------------------------
  // events made by the bench: unique hits, duplicates that lose every shared layer, short tracks

  function automatic void make_event(output logic [511:0] records[$], input int count, input int duplicates,
                                     input int short_tracks, input bit junk_in_outputs = 1'b0);
    int base[LAYERS];
    int role[];
    role = new[count];
    records.delete();
    foreach (base[layer]) base[layer] = $urandom_range(4095);
    for (int track = 0; track < count; track++) begin
      logic [511:0] record;
      logic [5:0] mask = 6'h3F;
      for (int word = 0; word < 16; word++) record[32 * word +: 32] = $urandom();
      for (int layer = 0; layer < LAYERS; layer++) begin
        record[56 * layer +: 12] = 12'((base[layer] + 37 * track) % 4096);
        record[56 * layer + 44 +: 12] = 12'($urandom_range(4000));
      end
      case ($urandom_range(7))
        0: mask[$urandom_range(5)] = 1'b0;
        1: mask = 6'b110011;
        default: ;
      endcase
      record[341:336] = mask;
      if (!junk_in_outputs) record[511:502] = '0;
      records.push_back(record);
      role[track] = 0;
    end

    // short tracks, dropped at the end of the load pass
    for (int number = 0; number < short_tracks && count > 0; number++) begin
      int track = $urandom_range(count - 1);
      if (role[track] != 0) continue;
      role[track] = 1;
      records[track][341:336] = (number % 2) ? 6'b000111 : 6'b101000;
    end

    // duplicates share 3 to 6 layers with a full track and lose each of them
    for (int number = 0; number < duplicates && count > 1; number++) begin
      int primary = $urandom_range(count - 1);
      int copy = $urandom_range(count - 1);
      int shared = (number % 3 == 0) ? 6 : 3 + $urandom_range(3);
      int first_layer = $urandom_range(5);
      if (primary == copy || role[copy] != 0 || role[primary] == 1 || role[primary] == 3) continue;
      role[primary] = 2;
      role[copy] = 3;
      records[primary][341:336] = 6'h3F;
      records[copy][341:336] = 6'h3F;
      for (int step = 0; step < shared; step++) begin
        int layer = (first_layer + step) % LAYERS;
        int margin = (copy > primary) ? $urandom_range(20) : 1 + $urandom_range(20);
        records[copy][56 * layer +: 12] = records[primary][56 * layer +: 12];
        records[copy][56 * layer + 44 +: 12] = records[primary][56 * layer + 44 +: 12] + 12'(margin);
      end
    end
  endfunction

  // Queue an event and its expected output. Beats past the capacity are sent, counted and
  // flagged; an event closed by the next start flag is flagged too.
  function automatic void queue_event(input logic [511:0] records[$], input bit close_with_eop = 1'b1,
                                      input int config_after = -1, input logic [11:0] config_address = '0,
                                      input logic [31:0] config_value = '0);
    logic [511:0] stored[$];
    int count = records.size();
    bit truncated = (count > CAPACITY) || !close_with_eop;
    int saved_min_hits = model_min_hits;
    int saved_max_sweeps = model_max_sweeps;
    for (int track = 0; track < count; track++) begin
      push_beat(track == 0, close_with_eop && track == count - 1, records[track]);
      if (track < CAPACITY) stored.push_back(records[track]);
      if (track == config_after) push_config(config_address, config_value);
    end
    expected_counter[2] += (count > CAPACITY) ? count - CAPACITY : 0;
    model_event(stored, truncated);
    if (config_after >= 0 && config_address == ADDRESS_CUTS) begin
      model_min_hits = config_value[2:0] < 4 ? 4 : config_value[2:0] > 6 ? 6 : int'(config_value[2:0]);
      model_max_sweeps = config_value[5:4] < 1 ? 1 : int'(config_value[5:4]);
    end
  endfunction

  function automatic void queue_random_event(input int count, input int duplicates = 4, input int short_tracks = 2);
    logic [511:0] records[$];
    make_event(records, count, duplicates, short_tracks);
    queue_event(records);
  endfunction

  // beats with no open event, dropped and counted
  function automatic void queue_outside(input int count);
    for (int number = 0; number < count; number++) begin
      push_beat(1'b0, number == count - 1, {16{$urandom()}});
    end
    expected_counter[3] += count;
  endfunction

  //--------------------------------------------------------------------------------------------
  // case files

  function automatic int open_case_file(input string name, input string kind);
    string path = $sformatf("%s/%s.%s", case_folder, name, kind);
    int handle = $fopen(path, "r");
    if (handle == 0) fail($sformatf("cannot open case file %s", path));
    return handle;
  endfunction

  function automatic bit blank_line(input string line);
    for (int position = 0; position < line.len(); position++) begin
      byte character = line.getc(position);
      if (character == "#") return 1'b1;
      if (character != " " && character != "\t" && character != "\n" && character != "\r") return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int parse_number(input string text);
    int value;
    if (text.len() > 2 && (text.substr(0, 1) == "0x" || text.substr(0, 1) == "0X")) begin
      void'($sscanf(text.substr(2, text.len() - 1), "%h", value));
    end else begin
      void'($sscanf(text, "%d", value));
    end
    return value;
  endfunction

  // reads NAME.stim into the source queue and NAME.exp into the expectations
  function automatic bit load_case(input string name);
    int handle;
    string line;
    string keyword;
    string register_name;
    string text;
    int fields;
    int line_number;
    int sop;
    int eop;
    int count;
    logic [511:0] data;
    logic [31:0] address;
    logic [31:0] value;

    handle = open_case_file(name, "stim");
    if (handle == 0) return 1'b0;
    line_number = 0;
    while ($fgets(line, handle) != 0) begin
      line_number++;
      if (blank_line(line)) continue;
      void'($sscanf(line, "%s", keyword));
      if (keyword == "beat") begin
        fields = $sscanf(line, "%s %d %d %h", keyword, sop, eop, data);
        if (fields != 4) fail($sformatf("%s.stim line %0d not read: %s", name, line_number, line));
        else push_beat(sop[0], eop[0], data);
      end else if (keyword == "gap") begin
        fields = $sscanf(line, "%s %d", keyword, count);
        if (fields != 2) fail($sformatf("%s.stim line %0d not read: %s", name, line_number, line));
        else push_gap(count);
      end else if (keyword == "cfg") begin
        fields = $sscanf(line, "%s %h %h", keyword, address, value);
        if (fields != 3) fail($sformatf("%s.stim line %0d not read: %s", name, line_number, line));
        else push_config(address[11:0], value);
      end else if (keyword == "drain") begin
        push_drain();
      end else begin
        fail($sformatf("%s.stim line %0d not read: %s", name, line_number, line));
      end
    end
    $fclose(handle);

    handle = open_case_file(name, "exp");
    if (handle == 0) return 1'b0;
    line_number = 0;
    while ($fgets(line, handle) != 0) begin
      line_number++;
      if (blank_line(line)) continue;
      void'($sscanf(line, "%s", keyword));
      if (keyword == "beat") begin
        surv_beat_t beat;
        fields = $sscanf(line, "%s %d %d %h", keyword, sop, eop, data);
        if (fields != 4) fail($sformatf("%s.exp line %0d not read: %s", name, line_number, line));
        beat.sop = sop[0];
        beat.eop = eop[0];
        beat.data = data;
        expected_beats.push_back(beat);
      end else if (keyword == "count") begin
        fields = $sscanf(line, "%s %s %s", keyword, register_name, text);
        if (fields != 3 || counter_number(register_name) < 0) begin
          fail($sformatf("%s.exp line %0d not read: %s", name, line_number, line));
        end else begin
          case_counter_names.push_back(register_name);
          case_counter_values.push_back(parse_number(text));
        end
      end else begin
        fail($sformatf("%s.exp line %0d not read: %s", name, line_number, line));
      end
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  //--------------------------------------------------------------------------------------------
  // TAP state, followed from TMS, to check that TDO is low outside the shift states

  typedef enum logic [3:0] {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR,
    TAP_EXIT2_DR, TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR,
    TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TAP_RESET;

  function automatic tap_state_t tap_next(input tap_state_t state, input bit tms);
    case (state)
      TAP_RESET: return tms ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return tms ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return tms ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  always @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      tap_state <= TAP_RESET;
    end else begin
      if (tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && jtag_tdo !== 1'b0)
        fail($sformatf("jtag_tdo is %b outside Shift-DR and Shift-IR", jtag_tdo));
      tap_state <= tap_next(tap_state, jtag_tms);
    end
  end

  // time of the last Capture-DR edge
  realtime capture_dr_ns = 0.0;
  always @(posedge jtag_tck) if (tap_state == TAP_CAPTURE_DR) capture_dr_ns = $realtime;

  //--------------------------------------------------------------------------------------------
  // resets, waits and checks shared by the runs

  task automatic clear_metrics();
    sop_cycle.delete();
    sop_credit_cycle.delete();
    sop_time.delete();
    close_cycle.delete();
    surv_eop_cycle.delete();
    surv_eop_time.delete();
  endtask

  // rst_n low for a number of clk periods, from a point inside the cycle given as a fraction
  task automatic pulse_rst_n(input int periods = 20, input real phase = 0.3, input int skew = 0);
    @(posedge clk);
    #(phase * period_ns);
    receiver_skew = skew;
    receiver_release_cycle = cycle + periods + skew;
    receiver_random = 1'b0;
    rst_n = 1'b0;
    clear_source();
    clear_expectations();
    clear_metrics();
    #(periods * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_trst_n(input realtime length_ns = 20.0);
    jtag_trst_n = 1'b0;
    #(length_ns);
    jtag_trst_n = 1'b1;
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Waits until every queued beat has been sent and every expected beat has arrived,
  // failing when nothing moves for a long time.
  task automatic wait_outputs(input int settle = 40, input int stall_limit = 6000);
    longint last_progress = cycle;
    longint last_sent = beats_sent;
    int last_received = surv_beats_received;
    while (stim_queue.size() > 0 || expected_beats.size() > 0) begin
      @(posedge clk);
      if (beats_sent != last_sent || surv_beats_received != last_received || stim_queue.size() == 0 && expected_beats.size() == 0) begin
        last_progress = cycle;
        last_sent = beats_sent;
        last_received = surv_beats_received;
      end
      if (cycle - last_progress > stall_limit) begin
        fail($sformatf("case %s: no progress for %0d cycles, %0d stimulus items and %0d survivor beats still expected",
                       case_name, stall_limit, stim_queue.size(), expected_beats.size()));
        clear_source();
        expected_beats.delete();
      end
    end
    cycles(settle);
  endtask

  task automatic check_model_counters();
    for (int number = 0; number < COUNTERS; number++) begin
      check_register(COUNTER_BASE + 12'(4 * number), expected_counter[number],
                     $sformatf("%s after %s", counter_name(number), case_name));
    end
  endtask

  task automatic check_case_counters();
    foreach (case_counter_names[position]) begin
      check_register(COUNTER_BASE + 12'(4 * counter_number(case_counter_names[position])),
                     case_counter_values[position], $sformatf("%s after case %s", case_counter_names[position], case_name));
    end
  endtask

  // The credits sent after a reset: none before 16 cycles, then the input buffer depth.
  task automatic check_initial_credits(input string when);
    while (rst_high_edges < 16 + 2 + INBUF_DEPTH + 12) @(posedge clk);
    if (credits_total != INBUF_DEPTH)
      fail($sformatf("%s: %0d candidate credits after the reset, expected %0d", when, credits_total, INBUF_DEPTH));
  endtask

  task automatic play_case(input string name);
    int compared;
    pulse_rst_n(20);
    case_name = name;
    if (!load_case(name)) return;
    compared = expected_beats.size();
    wait_outputs();
    $display("case %s: %0d survivor beats compared, %0d counters read", name, compared, case_counter_names.size());
    check_case_counters();
    check_register(ADDRESS_STATUS, 32'h0, $sformatf("STATUS after case %s", name));
  endtask

  // mean distance between the first candidates of successive events, leaving out the first
  // event, whose load meets an empty chain
  function automatic void report_interval(input string figure);
    int events = sop_cycle.size();
    int first = (events >= 3) ? 1 : 0;
    longint span;
    if (events < 2) begin
      fail($sformatf("%s: %0d events, too few to measure", figure, events));
      return;
    end
    for (int number = 1; number < events; number++)
      $display("event %0d: first candidate %0d cycles after the previous event's", number, sop_cycle[number] - sop_cycle[number - 1]);
    span = sop_cycle[events - 1] - sop_cycle[first];
    $display("FIGURE %s %0d", figure, (span + events - 2 - first) / (events - 1 - first));
  endfunction

  function automatic void report_latency(input string figure);
    longint worst = 0;
    int events = (close_cycle.size() < surv_eop_cycle.size()) ? close_cycle.size() : surv_eop_cycle.size();
    for (int number = 0; number < events; number++) begin
      longint latency = surv_eop_cycle[number] - close_cycle[number] - 1;
      $display("event %0d: last survivor %0d cycles after the last candidate", number, latency);
      if (latency > worst) worst = latency;
    end
    $display("FIGURE %s %0d", figure, worst);
  endfunction

  // a bench event of exactly two tracks with the same six hit ids
  function automatic void queue_identical_pair(input int residual_first, input int residual_second);
    logic [511:0] records[$];
    make_event(records, 2, 0, 0);
    for (int track = 0; track < 2; track++) begin
      records[track][341:336] = 6'h3F;
      for (int layer = 0; layer < LAYERS; layer++) begin
        records[track][56 * layer +: 12] = records[0][56 * layer +: 12];
        records[track][56 * layer + 44 +: 12] = 12'(track == 0 ? residual_first : residual_second);
      end
    end
    queue_event(records);
  endfunction

  function automatic void queue_empty_event(input int count);
    logic [511:0] records[$];
    make_event(records, count, 0, 0);
    foreach (records[track]) records[track][341:336] = (track % 2) ? 6'b010101 : 6'b000111;
    queue_event(records);
  endfunction

  // LAYER_GEOM[0..5] then LAYER_ERR[0..5]
  function automatic logic [11:0] layer_address(input int number);
    return (number < 6) ? ADDRESS_LAYER_GEOM + 12'(4 * number) : ADDRESS_LAYER_ERR + 12'(4 * (number - 6));
  endfunction

  function automatic int scaled(input int count);
    int value = count * CAPACITY / 128;
    return value < 1 ? 1 : value;
  endfunction

  //--------------------------------------------------------------------------------------------
  // runs

  // Sustained heavy workload: throughput, latency and the window for power. The receiver's
  // buffer is deep enough that its credits never pace the drain.
  task automatic run_workload();
    receiver_depth = 16;
    play_case("workload");
    report_interval("event_interval_cycles");
    report_latency("survivor_latency_cycles");
    if (sop_time.size() >= 3) begin
      $display("FIGURE heavy_start_ns %0d", longint'(sop_time[1]));
      $display("FIGURE heavy_end_ns %0d", longint'(sop_time[sop_time.size() - 1]));
    end
  endtask

  // the reference model's directed cases
  task automatic run_cases();
    string names[$] = '{"identical_tracks", "seq_128_1_128", "seq_100_10_10", "heavy_pair", "config_mid_event",
                        "over_capacity", "sop_inside", "outside", "empty_event", "late_winner", "random_small",
                        "layer_constants", "refits_by_tile", "saturated_ties"};
    foreach (names[number]) play_case(names[number]);
  endtask

  task automatic run_intervals();
    receiver_depth = 16;
    play_case("refit_one_tile");
    if (sop_cycle.size() >= 2) report_interval("refit_one_tile_interval_cycles");
    else $display("refit_one_tile: one event in the case, so no interval to measure");
    report_latency("refit_one_tile_latency_cycles");
    play_case("pathological");
    report_interval("pathological_interval_cycles");
    report_latency("pathological_latency_cycles");
  endtask

  // The requirements' limits at 16 cells a tile, on cases played with a receiver that never
  // runs out of credits. At other sizes the run only prints its figures.
  localparam int INTERVAL_LIMIT = 1080;
  localparam int LATENCY_LIMIT = 1100;

  task automatic play_limits(input string name, input string figure, input int events_expected);
    longint worst_interval = 0;
    longint worst_latency = 0;
    int events;
    receiver_depth = 255;
    play_case(name);
    if (sop_credit_cycle.size() != events_expected)
      fail($sformatf("%s: %0d first candidates left the input buffer, expected %0d", name, sop_credit_cycle.size(), events_expected));
    for (int number = 1; number < sop_credit_cycle.size(); number++) begin
      longint interval = sop_credit_cycle[number] - sop_credit_cycle[number - 1];
      $display("event %0d: first candidate taken %0d cycles after the previous event's", number, interval);
      if (interval > worst_interval) worst_interval = interval;
    end
    events = (close_cycle.size() < surv_eop_cycle.size()) ? close_cycle.size() : surv_eop_cycle.size();
    if (events != events_expected) fail($sformatf("%s: %0d events closed and drained, expected %0d", name, events, events_expected));
    for (int number = 0; number < events; number++) begin
      longint latency = surv_eop_cycle[number] - close_cycle[number] - 1;
      $display("event %0d: last survivor %0d cycles after the last candidate", number, latency);
      if (latency > worst_latency) worst_latency = latency;
    end
    $display("FIGURE %s_interval_cycles %0d", figure, worst_interval);
    $display("FIGURE %s_latency_cycles %0d", figure, worst_latency);
    if (CELLS == 16) begin
      if (worst_interval > INTERVAL_LIMIT)
        fail($sformatf("%s: interval of %0d cycles, over the limit of %0d", name, worst_interval, INTERVAL_LIMIT));
      if (worst_latency > LATENCY_LIMIT)
        fail($sformatf("%s: latency of %0d cycles, over the limit of %0d", name, worst_latency, LATENCY_LIMIT));
    end
  endtask

  task automatic run_throughput();
    play_limits("full_back_to_back", "full", 5);
    play_limits("lone_between_full", "lone_full", 7);
  endtask

  // events made by the bench, checked against its own reference for events without refits
  task automatic run_directed();
    logic [511:0] records[$];
    logic [511:0] second[$];
    logic [31:0] data;
    logic [1:0] response;

    pulse_rst_n(20);
    case_name = "directed";

    // two identical tracks, in both orders, and with equal residuals
    queue_identical_pair(5, 9);
    queue_identical_pair(9, 5);
    queue_identical_pair(7, 7);
    queue_random_event(1, 0, 0);
    queue_random_event(CAPACITY, 12, 4);

    // CAPACITY + 2 beats, a start flag inside an event, candidates outside, an empty event
    make_event(records, CAPACITY + 2, 4, 2);
    queue_event(records);
    queue_outside(2);
    make_event(records, scaled(40), 3, 1);
    queue_event(records, 1'b0);
    make_event(records, scaled(20), 2, 1);
    queue_event(records);
    push_gap(7);
    queue_outside(3);
    queue_empty_event(5);
    make_event(records, 1, 0, 0);
    records[0][341:336] = 6'b000011;
    queue_event(records, 1'b0);
    queue_random_event(4, 1, 0);

    // The end flag of an event closed by a start flag carries the next candidate's mask past the
    // free cells. With three hits in that mask, a free cell that took it for a track of its own
    // would report a change and add a sweep.
    make_event(records, 2, 0, 0);
    queue_event(records, 1'b0);
    make_event(records, 5, 0, 0);
    records[0][341:336] = 6'b000111;
    queue_event(records);

    // survivor-only fields carry junk on the way in
    make_event(records, scaled(30), 2, 1, 1'b1);
    queue_event(records);

    // back to back: 128/1/128 and 100/10/10
    queue_random_event(CAPACITY, 8, 2);
    queue_random_event(1, 0, 0);
    queue_random_event(CAPACITY, 8, 2);
    queue_random_event(scaled(100), 6, 2);
    queue_random_event(scaled(10), 1, 1);
    queue_random_event(scaled(10), 1, 1);

    // CUTS written in mid-event at full rate, clamped to min_hits 6 and max_sweeps 1
    make_event(records, CAPACITY, 6, 2);
    queue_event(records, 1'b1, CAPACITY / 2, ADDRESS_CUTS, 32'h0000_0007);
    queue_random_event(CAPACITY, 6, 2);
    make_event(records, scaled(50), 3, 1);
    queue_event(records, 1'b1, scaled(20), ADDRESS_CUTS, 32'h0000_0034);
    queue_random_event(scaled(60), 3, 1);
    wait_outputs();
    check_model_counters();
    check_register(ADDRESS_CUTS, CUTS_RESET, "CUTS after the mid-event writes");

    // a configuration write in an idle gap applies to the next event
    make_event(records, 20, 2, 0);
    foreach (records[track]) if (track % 3 == 1) records[track][341:336] = 6'b111101;
    write_register(ADDRESS_CUTS, 32'h0000_0026);
    model_min_hits = 6;
    model_max_sweeps = 2;
    queue_event(records);
    wait_outputs();
    write_register(ADDRESS_CUTS, 32'h0000_0034);
    model_min_hits = 4;
    model_max_sweeps = 3;
    make_event(second, 20, 2, 0);
    queue_event(second);
    wait_outputs();
    check_model_counters();

    run_counter_carries();
  endtask

  // Each counter but REFITS_ONE and REFITS_TWO, which the workload takes past 255, goes past 255
  // here while its neighbour in the address map stands elsewhere, so that a carry out of the low
  // byte taken from the wrong counter shows.
  task automatic run_counter_carries();
    logic [511:0] records[$];
    pulse_rst_n(20);
    case_name = "counters past 255";

    queue_outside(300);
    wait_outputs();
    check_model_counters();

    make_event(records, CAPACITY + 300, 4, 2);
    queue_event(records);
    wait_outputs();
    check_model_counters();

    // one-candidate events, nine in ten closed by the next start flag
    for (int number = 0; number < 300; number++) begin
      make_event(records, 1, 0, 0);
      queue_event(records, number % 10 == 9 || number == 299);
    end
    wait_outputs();
    check_model_counters();
  endtask

  bit receiver_stops = 1'b0;

  // survivor backpressure from a slow receiver with a small buffer
  task automatic run_backpressure();
    logic [511:0] records[$];
    receiver_depth = 2;
    receiver_consume_percent = 30;
    pulse_rst_n(20);
    case_name = "backpressure depth 2";
    queue_random_event(CAPACITY, 10, 3);
    queue_random_event(1, 0, 0);
    queue_random_event(scaled(20), 2, 1);
    queue_empty_event(3);
    queue_random_event(CAPACITY, 10, 3);
    wait_outputs(40, 20000);
    check_model_counters();

    receiver_depth = 1;
    receiver_consume_percent = 60;
    pulse_rst_n(20);
    case_name = "backpressure depth 1";
    queue_random_event(scaled(60), 4, 1);
    queue_random_event(scaled(60), 4, 1);
    wait_outputs(40, 20000);
    check_model_counters();

    // A receiver that stops for up to 300 cycles at a time holds the ring during the load pass and
    // the refit wait of the event behind the draining one.
    receiver_depth = 2;
    receiver_stops = 1'b1;
    fork
      receiver_in_stretches();
    join_none
    play_case("saturated_ties");
    play_case("heavy_pair");
    receiver_stops = 1'b0;
    receiver_consume_percent = 100;
  endtask

  task automatic receiver_in_stretches();
    while (receiver_stops) begin
      receiver_consume_percent = 0;
      cycles($urandom_range(300, 20));
      receiver_consume_percent = 100;
      cycles($urandom_range(40, 4));
    end
  endtask

  // the survivor receiver leaves reset up to 8 cycles before or after the block
  task automatic run_skew();
    int skews[3] = '{-8, 8, 0};
    foreach (skews[number]) begin
      receiver_depth = 4;
      pulse_rst_n(20, 0.3, skews[number]);
      case_name = $sformatf("receiver release skew %0d", skews[number]);
      queue_random_event(scaled(30), 2, 1);
      queue_random_event(1, 0, 0);
      queue_random_event(CAPACITY, 8, 2);
      wait_outputs();
      check_model_counters();
    end
    receiver_skew = 0;
  endtask

  // MBIST requested during traffic: held until the traffic pauses, and no candidate lost
  task automatic run_mbist_traffic();
    logic [73:0] status;
    logic [31:0] data;
    longint credits_before;
    longint sent_before;
    int credits_in_hand;
    int wait_count;

    pulse_rst_n(20);
    pulse_trst_n(40.0);
    case_name = "MBIST during traffic";
    queue_random_event(CAPACITY, 8, 2);
    queue_random_event(CAPACITY, 8, 2);
    queue_random_event(scaled(50), 4, 1);
    queue_random_event(CAPACITY, 8, 2);
    while (sop_cycle.size() < 2) @(posedge clk);
    cycles(37);
    tap_idle();
    mbist_start(1'b1);
    read_register(ADDRESS_STATUS, data);
    if (data[2] !== 1'b1) fail($sformatf("STATUS 0x%08h after the MBIST start: requested bit not set", data));

    // the events already queued go through, and MBIST takes the port once they pause
    wait_outputs();
    wait_count = 0;
    data = '0;
    while (!data[1] && wait_count < 200) begin
      read_register(ADDRESS_STATUS, data);
      wait_count++;
    end
    if (!data[1]) fail("MBIST did not take the port once the traffic paused");

    // Beats sent during the march wait in the input buffer. Credits held back since the hold
    // began may still come for the event that they open, but no beat leaves the buffer, so
    // the credits in hand and those sent can never add up to more than its depth.
    credits_before = credits_total;
    credits_in_hand = finder_credits;
    sent_before = beats_sent;
    queue_random_event(scaled(40), 3, 1);
    cycles(300);
    mbist_wait_done(20, status);
    mbist_check(status, -1, 0);
    cycles(100);
    read_register(ADDRESS_STATUS, data);
    if (data[1] !== 1'b1) fail($sformatf("STATUS 0x%08h: MBIST running bit not set while MBIST holds the port", data));
    if (credits_in_hand + credits_total - credits_before > INBUF_DEPTH)
      fail($sformatf("%0d credits in hand and %0d sent while MBIST holds the port, more than the input buffer holds",
                     credits_in_hand, credits_total - credits_before));
    if (beats_sent - sent_before > INBUF_DEPTH) fail("more beats taken than the input buffer holds during MBIST");
    mbist_start(1'b0);
    queue_random_event(scaled(50), 4, 1);
    wait_outputs();
    check_model_counters();
    check_register(ADDRESS_STATUS, 32'h0, "STATUS after MBIST and traffic");
  endtask

  bit idcode_scan_running = 1'b0;

  // rst_n alone: with the input buffer full, with a write open and axi_aclken low, in traffic
  task automatic run_reset_core();
    logic [127:0] data_out;
    int ticket;
    int wait_count;

    // input buffer full: the receiver stops taking survivors, so the chain and the buffer stop
    receiver_depth = 4;
    receiver_consume_percent = 0;
    pulse_rst_n(20);
    case_name = "rst_n with the input buffer full";
    queue_random_event(CAPACITY, 4, 1);
    queue_random_event(CAPACITY, 4, 1);
    wait_count = 0;
    while (!(finder_credits == 0 && beats_sent - (credits_total - INBUF_DEPTH) == INBUF_DEPTH && cycle - last_credit_cycle > 100)
           && wait_count < 30000) begin
      @(posedge clk);
      wait_count++;
    end
    if (wait_count >= 30000) fail("the input buffer did not fill while the receiver held its credits");
    $display("input buffer full at %0.1f ns, %0d beats sent", $realtime, beats_sent);
    receiver_consume_percent = 100;
    pulse_rst_n(20, 0.55);
    check_initial_credits("rst_n with the input buffer full");
    queue_random_event(scaled(30), 2, 1);
    wait_outputs();
    check_model_counters();

    // a write held open, with axi_aclken low through the reset
    pulse_rst_n(20);
    case_name = "rst_n with an AXI write open";
    bready_hold = 1'b1;
    ticket = axi_post_write(ADDRESS_CUTS, 32'h0000_0025);
    wait_count = 0;
    while (!(axi_bvalid && axi_aclken) && wait_count < 200) begin
      @(posedge clk);
      wait_count++;
    end
    if (!axi_bvalid) fail("no write response to hold open");
    aclken_run = 1'b0;
    cycles(5);
    fork
      pulse_rst_n(18, 0.45);
    join_none
    cycles(3);
    while (!rst_n) begin
      @(posedge clk);
      if (rst_low_edges >= 3 && axi_bvalid) fail("axi_bvalid still high in reset with axi_aclken low");
    end
    bready_hold = 1'b0;
    repeat (8) begin
      @(posedge clk);
      if (axi_bvalid) fail("axi_bvalid high after the reset with axi_aclken low");
    end
    if (!result_aborted.exists(ticket) || !result_aborted[ticket]) fail("the open write was not dropped by the reset");
    aclken_run = 1'b1;
    check_register(ADDRESS_CUTS, CUTS_RESET, "CUTS in the first access after the reset");
    check_initial_credits("rst_n with an AXI write open");

    // an access in the first AXI cycle after the release, with axi_aclken running
    fork
      pulse_rst_n(16, 0.7);
    join_none
    @(negedge rst_n);
    @(posedge rst_n);
    ticket = axi_post_read(ADDRESS_ID);
    write_register(ADDRESS_CUTS, 32'h0000_0025);
    axi_wait(ticket);
    if (result_data[ticket] !== ID_VALUE || result_response[ticket] !== 2'b00)
      fail($sformatf("ID read in the first cycle after the reset: 0x%08h, response %b", result_data[ticket], result_response[ticket]));
    check_register(ADDRESS_CUTS, 32'h0000_0025, "CUTS written in the first cycle after the reset");

    // in mid-traffic, with a TAP scan running across the reset and candidates at once after it
    pulse_rst_n(20);
    case_name = "rst_n in mid-traffic";
    queue_random_event(CAPACITY, 8, 2);
    queue_random_event(CAPACITY, 8, 2);
    queue_random_event(CAPACITY, 8, 2);
    while (sop_cycle.size() < 2) @(posedge clk);
    cycles($urandom_range(400, 100));
    idcode_scan_running = 1'b1;
    fork
      begin
        tap_idle();
        check_idcode("across rst_n");
        idcode_scan_running = 1'b0;
      end
    join_none
    pulse_rst_n(20, 0.6);
    case_name = "after rst_n in mid-traffic";
    queue_random_event(scaled(40), 3, 1);
    queue_random_event(CAPACITY, 8, 2);
    check_register(COUNTER_BASE, 32'h0, "EVENTS_IN in the first cycle after the reset");
    wait_outputs();
    check_model_counters();

    // the IDCODE scan across the reset ends before the next use of the TAP
    while (idcode_scan_running) @(posedge jtag_tck);
    reset_at_status_capture(30.0);
    case_name = "after rst_n at MBIST_STATUS captures";
    queue_random_event(scaled(20), 2, 1);
    wait_outputs();
    check_model_counters();
  endtask

  // A failing march, then rst_n swept across a Capture-DR of MBIST_STATUS, from just after the
  // capture edge to 50 ns before it, with the start level left high and dropped. The reset clears
  // the result, so a capture must read either the result held before it or all 0. Each point
  // takes a march of its own, so reset_core takes a coarse step and reset_status a fine one.
  task automatic reset_at_status_capture(input realtime step_ns);
    logic [127:0] data_out;
    logic [73:0] held;
    logic [73:0] status;
    realtime capture_at;
    realtime fall_at;
    int held_reads[2] = '{0, 0};
    int zero_reads[2] = '{0, 0};

    case_name = "rst_n at a capture of MBIST_STATUS";
    dr_tb_pkg::fault_enable = 1'b1;
    dr_tb_pkg::fault_macro = 6;
    dr_tb_pkg::fault_address = 8'hFF;
    dr_tb_pkg::fault_bit = 63;
    dr_tb_pkg::fault_value = 1'b1;
    tap_idle();
    mbist_start(1'b1);
    mbist_wait_done(20, held);
    mbist_check(held, 6, 8'hFF);

    for (int level = 0; level < 2; level++) begin
      mbist_start(level == 1);
      for (realtime offset_ns = (level == 0) ? -1.0 : -2.5; offset_ns <= 50.0; offset_ns += step_ns) begin
        // With the level low each point needs a march of its own, with it high the reset restarts one
        if (level == 0) begin
          mbist_start(1'b1);
          cycles(2800);
          mbist_start(1'b0);
        end else begin
          cycles(2800);
        end
        tap_instruction(4'h5);

        // The scan below captures at its third rising edge of TCK, 60 ns from here
        capture_at = $realtime + 60.0;
        fall_at = capture_at - offset_ns;
        fork
          begin
            real phase;
            #(fall_at - $realtime - 2.0 * period_ns);
            @(posedge clk);
            phase = (fall_at - $realtime - period_ns) / period_ns;
            pulse_rst_n(16, (phase < 0.0) ? 0.0 : (phase > 1.0) ? 1.0 : phase);
          end
        join_none
        tap_shift_dr('0, 74, data_out);
        status = data_out[73:0];
        while (!rst_n) @(posedge clk);
        if (capture_dr_ns < capture_at - 0.01 || capture_dr_ns > capture_at + 0.01)
          fail($sformatf("MBIST_STATUS captured at %0.3f ns, expected at %0.3f ns", capture_dr_ns, capture_at));

        if (status === held) begin
          held_reads[level]++;
        end else if (status === '0) begin
          zero_reads[level]++;
        end else begin
          fail($sformatf("MBIST_STATUS %h with rst_n %0.2f ns before its capture, start level %0d: expected the held %h or 0",
                         status, offset_ns, level, held));
        end
      end
      if (held_reads[level] == 0 || zero_reads[level] == 0)
        fail($sformatf("start level %0d: %0d captures read the held result and %0d read 0, so the sweep missed one side",
                       level, held_reads[level], zero_reads[level]));
    end
    $display("MBIST_STATUS captures around rst_n: %0d held and %0d zero with the level low, %0d held and %0d zero with it high",
             held_reads[0], zero_reads[0], held_reads[1], zero_reads[1]);

    mbist_start(1'b0);
    dr_tb_pkg::fault_enable = 1'b0;
  endtask

  // rst_n at captures of MBIST_STATUS, in a sweep of 3 ns steps
  task automatic run_reset_status();
    pulse_rst_n(20);
    pulse_trst_n(40.0);
    reset_at_status_capture(3.0);
    case_name = "after rst_n at MBIST_STATUS captures";
    queue_random_event(scaled(20), 2, 1);
    wait_outputs();
    check_model_counters();
  endtask

  // jtag_trst_n alone: traffic goes on, the TAP answers at once, a running MBIST stops
  task automatic run_reset_tap();
    logic [73:0] status;
    logic [31:0] data;
    int wait_count;

    pulse_rst_n(20);
    pulse_trst_n(40.0);
    case_name = "jtag_trst_n in mid-traffic";
    queue_random_event(CAPACITY, 8, 2);
    queue_random_event(CAPACITY, 8, 2);
    queue_random_event(scaled(30), 2, 1);
    while (sop_cycle.size() < 2) @(posedge clk);
    tap_idle();
    tap_instruction(4'hF);
    #(7.3);
    pulse_trst_n(20.0);
    tap_idle();
    check_idcode("in the first scan after jtag_trst_n");
    wait_outputs();
    check_model_counters();

    // jtag_trst_n in a running MBIST
    case_name = "jtag_trst_n during MBIST";
    mbist_start(1'b1);
    wait_count = 0;
    data = '0;
    while (!data[1] && wait_count < 100) begin
      read_register(ADDRESS_STATUS, data);
      wait_count++;
    end
    if (!data[1]) fail("MBIST did not start with the chain idle");
    cycles(500);
    pulse_trst_n(20.0);
    cycles(6);
    check_register(ADDRESS_STATUS, 32'h0, "STATUS after jtag_trst_n stopped MBIST");
    queue_random_event(scaled(60), 4, 1);
    queue_random_event(CAPACITY, 8, 2);
    wait_outputs();
    check_model_counters();

    // a full MBIST run after the stop
    tap_idle();
    mbist_start(1'b1);
    mbist_wait_done(20, status);
    mbist_check(status, -1, 0);
    mbist_start(1'b0);
    queue_random_event(scaled(20), 2, 1);
    wait_outputs();
    check_model_counters();
  endtask

  // random inputs for a number of cycles: events, survivor backpressure, register accesses
  task automatic random_traffic(input int count, input bit registers = 1'b1);
    receiver_consume_percent = $urandom_range(100, 20);
    for (int number = 0; number < 3; number++) begin
      queue_random_event($urandom_range(CAPACITY, 1), $urandom_range(6), $urandom_range(2));
      if ($urandom_range(3) == 0) queue_outside($urandom_range(3, 1));
      if ($urandom_range(2) == 0) push_gap($urandom_range(30));
    end
    for (int step = 0; step < count; step += 10) begin
      cycles(10);
      if (registers && $urandom_range(4) == 0) void'(axi_post_read(12'($urandom_range(63) * 4)));
      if (registers && $urandom_range(8) == 0) void'(axi_post_write(layer_address($urandom_range(11)), $urandom(), 4'($urandom())));
    end
  endtask

  bit tap_random_stop = 1'b0;
  bit tap_random_running = 1'b0;

  // a random walk of TMS and TDI, which leaves the TAP in any state
  task automatic random_tap();
    bit tdo;
    tap_random_running = 1'b1;
    while (!tap_random_stop) tap_step(1'($urandom()), 1'($urandom()), tdo);
    tap_random_running = 1'b0;
  endtask

  task automatic check_after_reset(input string when, input bit tap_was_reset);
    case_name = when;
    check_initial_credits(when);
    check_register(ADDRESS_ID, ID_VALUE, $sformatf("ID %s", when));
    check_register(ADDRESS_CUTS, CUTS_RESET, $sformatf("CUTS %s", when));
    check_register(ADDRESS_STATUS, 32'h0, $sformatf("STATUS %s", when));
    check_model_counters();
    if (tap_was_reset) begin
      tap_idle();
      check_idcode(when);
    end
    queue_random_event(CAPACITY, 8, 2);
    queue_random_event(scaled(20), 2, 1);
    wait_outputs();
    check_model_counters();
  endtask

  // minimum-length resets, alone and together, from random states
  task automatic run_reset_min();
    int seed = 1;
    realtime offset_ns;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Random start: no reset has acted yet, and every input moves. The design's assertions
    // judge its state only once a reset has acted, so they are off until then.
    $assertoff;
    checks_enabled = 1'b0;
    receiver_random = 1'b1;
    rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    fork
      random_tap();
    join_none
    for (int step = 0; step < 300; step++) begin
      @(posedge clk);
      cand_data <= {16{$urandom()}};
      if (step % 7 == 0) void'(axi_post_read(12'($urandom())));
      if (step % 11 == 0) void'(axi_post_write(12'($urandom_range(16, 4) * 4), $urandom(), 4'($urandom())));
    end
    tap_random_stop = 1'b1;
    offset_ns = $urandom_range(30) * 0.37;
    fork
      pulse_rst_n(16, 0.1 + 0.8 * $urandom_range(100) / 100.0);
      begin
        #(offset_ns);
        pulse_trst_n(20.0);
      end
    join
    checks_enabled = 1'b1;
    cycles(4);
    $asserton;
    while (tap_random_running) @(posedge clk);
    check_after_reset("after both minimum resets from the random start", 1'b1);

    // rst_n alone at its minimum, in random traffic, at three phases
    for (int round = 0; round < 3; round++) begin
      receiver_depth = 1 + $urandom_range(7);
      random_traffic($urandom_range(1500, 200));
      pulse_rst_n(16, 0.15 + 0.3 * round);
      receiver_consume_percent = 100;
      check_after_reset($sformatf("after a minimum rst_n in random traffic, round %0d", round), 1'b0);
    end

    // jtag_trst_n alone at its minimum, in random traffic and random TAP activity
    case_name = "minimum jtag_trst_n in random traffic";
    tap_random_stop = 1'b0;
    fork
      random_tap();
    join_none
    random_traffic(1200, 1'b0);
    tap_random_stop = 1'b1;
    while (tap_random_running) @(posedge clk);
    #($urandom_range(19) * 1.0 + 0.5);
    pulse_trst_n(20.0);
    tap_idle();
    check_idcode("after a minimum jtag_trst_n");
    receiver_consume_percent = 100;
    wait_outputs();
    check_model_counters();

    // both together at their minimum, in random traffic and TAP activity
    tap_random_stop = 1'b0;
    fork
      random_tap();
    join_none
    random_traffic(900);
    tap_random_stop = 1'b1;
    offset_ns = $urandom_range(40) * 0.29;
    fork
      begin
        #(offset_ns);
        pulse_trst_n(20.0);
      end
      pulse_rst_n(16, 0.6);
    join
    receiver_consume_percent = 100;
    while (tap_random_running) @(posedge clk);
    check_after_reset("after both minimum resets in random traffic", 1'b1);
  endtask

  // MBIST start level loaded and left at Update-DR; the update is on the next falling TCK edge
  task automatic mbist_start_to_update(input bit level);
    logic [127:0] data_out;
    tap_instruction(4'h4);
    tap_shift_dr({127'h0, level}, 1, data_out, 1'b1);
  endtask

  // After rst_n the start level is still high, so a new run must come and pass.
  task automatic finish_mbist_after_reset(input string when);
    logic [73:0] status;
    case_name = when;
    tap_idle();
    mbist_wait_done(20, status);
    mbist_check(status, -1, 0);
    mbist_start(1'b0);
    check_initial_credits(when);
    queue_random_event(scaled(20), 2, 1);
    wait_outputs();
    check_model_counters();
  endtask

  // After jtag_trst_n the level is low and the port free again.
  task automatic finish_after_trst(input string when);
    case_name = when;
    tap_idle();
    check_idcode(when);
    cycles(8);
    check_register(ADDRESS_STATUS, 32'h0, $sformatf("STATUS %s", when));
    queue_random_event(scaled(20), 2, 1);
    wait_outputs();
    check_model_counters();
  endtask

  // resets in each cycle of the transfers between clocks: the MBIST start level into clk,
  // the done flag into TCK, and an AXI write
  task automatic run_reset_phase();
    logic [73:0] status;
    logic [31:0] data;
    int ticket;
    longint done_cycle;

    pulse_rst_n(20);
    pulse_trst_n(40.0);
    tap_idle();
    check_initial_credits("before the phase runs");

    // start level: rst_n from 0 to 5 cycles after the update edge
    for (int delay = 0; delay < 6; delay++) begin
      mbist_start_to_update(1'b1);
      @(negedge jtag_tck);
      fork
        begin
          cycles(delay);
          pulse_rst_n(16, 0.5);
        end
      join_none
      jtag_tms = 1'b0;
      @(posedge jtag_tck);
      while (!rst_n) @(posedge clk);
      finish_mbist_after_reset($sformatf("rst_n %0d cycles into the MBIST start transfer", delay));
    end

    // start level: jtag_trst_n from 0 to 5 cycles after the update edge
    for (int delay = 0; delay < 6; delay++) begin
      mbist_start_to_update(1'b1);
      @(negedge jtag_tck);
      jtag_tms = 1'b0;
      cycles(delay);
      #(0.2);
      pulse_trst_n(20.0);
      finish_after_trst($sformatf("jtag_trst_n %0d cycles into the MBIST start transfer", delay));
    end

    // done flag: find when the run takes the port, then place the resets around its end
    mbist_start(1'b1);
    data = '0;
    while (!data[1]) read_register(ADDRESS_STATUS, data);
    mbist_wait_done(20, status);
    mbist_check(status, -1, 0);
    mbist_start(1'b0);
    cycles(40);
    for (int step = 0; step < 4; step++) begin
      // 2,560 accesses and a few cycles of compare, then the done flag crosses in two TCK edges
      mbist_start(1'b1);
      data = '0;
      while (!data[1]) read_register(ADDRESS_STATUS, data);
      done_cycle = cycle + 2560 + 27 * step - 20;
      while (cycle < done_cycle) @(posedge clk);
      if (step % 2 == 0) begin
        pulse_rst_n(16, 0.35);
        finish_mbist_after_reset($sformatf("rst_n near MBIST done, step %0d", step));
      end else begin
        pulse_trst_n(20.0);
        finish_after_trst($sformatf("jtag_trst_n near MBIST done, step %0d", step));
        tap_idle();
        mbist_start(1'b1);
        mbist_wait_done(20, status);
        mbist_check(status, -1, 0);
        mbist_start(1'b0);
      end
    end

    // AXI write: rst_n at each AXI edge of the transfer, then an access at once
    for (int delay = 0; delay < 6; delay++) begin
      case_name = $sformatf("rst_n %0d AXI edges into a write", delay);
      ticket = axi_post_write(ADDRESS_CUTS, 32'h0000_0025, 4'hF, delay % 3);
      for (int edge_count = 0; edge_count < delay; ) begin
        @(posedge clk);
        if (axi_aclken) edge_count++;
      end
      pulse_rst_n(16, (delay % 2) ? 0.5 : 0.05);
      check_register(ADDRESS_CUTS, CUTS_RESET, $sformatf("CUTS after %s", case_name));
      write_register(ADDRESS_CUTS, 32'h0000_0026);
      check_register(ADDRESS_CUTS, 32'h0000_0026, $sformatf("CUTS written after %s", case_name));
    end

    // AXI write: jtag_trst_n at each AXI edge leaves it alone
    for (int delay = 0; delay < 4; delay++) begin
      ticket = axi_post_write(ADDRESS_LAYER_GEOM + 12'(4 * delay), 32'h1234_0000 + delay, 4'hF, delay % 3);
      for (int edge_count = 0; edge_count < delay; ) begin
        @(posedge clk);
        if (axi_aclken) edge_count++;
      end
      pulse_trst_n(20.0);
      axi_wait(ticket);
      if (result_response[ticket] !== 2'b00 || result_aborted[ticket])
        fail($sformatf("AXI write with jtag_trst_n %0d edges in: response %b", delay, result_response[ticket]));
    end
    for (int delay = 0; delay < 4; delay++)
      check_register(ADDRESS_LAYER_GEOM + 12'(4 * delay), 32'h1234_0000 + delay, "LAYER_GEOM written across jtag_trst_n");
    check_register(ADDRESS_CUTS, 32'h0000_0026, "CUTS across jtag_trst_n");
  endtask

  // TAP instructions, MBIST with and without a faulty macro, and the register map
  task automatic run_tap();
    logic [3:0] captured;
    logic [127:0] data_out;
    logic [73:0] status;
    logic [73:0] status_in_scan;
    logic [31:0] data;
    logic [31:0] saved;
    logic [1:0] response;
    int write_ticket;
    int read_ticket;
    logic [31:0] params;
    logic [11:0] unmapped[7] = '{12'h048, 12'h07C, 12'h0A8, 12'h100, 12'hFFC, 12'h009, 12'h082};

    pulse_rst_n(20);
    pulse_trst_n(25.0);
    case_name = "TAP";

    // IDCODE straight from Test-Logic-Reset, then by instruction
    tap_idle();
    check_idcode("from Test-Logic-Reset");
    tap_instruction(4'h1);
    check_idcode("after loading IDCODE");

    // BYPASS: one stage that captures 0, for 0xF and for unused codes
    for (int code = 0; code < 16; code++) begin
      logic [127:0] pattern = {$urandom(), $urandom(), $urandom(), $urandom()};
      if (code == 1 || code == 4 || code == 5) continue;
      tap_instruction(4'(code));
      tap_shift_dr(pattern, 40, data_out);
      if (data_out[0] !== 1'b0 || data_out[39:1] !== pattern[38:0])
        fail($sformatf("BYPASS with instruction 0x%h: shifted out %h for %h", code, data_out[39:0], pattern[39:0]));
    end

    // Test-Logic-Reset by TMS selects IDCODE again
    tap_reset_by_tms();
    check_idcode("after Test-Logic-Reset by TMS");
    check_paused_scans();

    // Test-Logic-Reset by TMS drops the MBIST start level
    mbist_start(1'b1);
    tap_reset_by_tms();
    tap_instruction(4'h4);
    tap_shift_dr('0, 1, data_out);
    if (data_out[0] !== 1'b0) fail("MBIST start level still high after Test-Logic-Reset by TMS");
    cycles(10);
    check_register(ADDRESS_STATUS, 32'h0, "STATUS after Test-Logic-Reset dropped the MBIST start");

    // MBIST_CTRL captures the level it holds
    tap_instruction(4'h4);
    tap_shift_dr('0, 1, data_out);
    if (data_out[0] !== 1'b0) fail("MBIST_CTRL captured 1 before any start");
    mbist_status(status);
    if (status !== '0) fail($sformatf("MBIST_STATUS before any run: %h, expected 0", status));

    // a passing run, with traffic before and after
    queue_random_event(scaled(30), 2, 1);
    wait_outputs();
    mbist_start(1'b1);
    tap_shift_dr({127'h0, 1'b1}, 1, data_out);
    if (data_out[0] !== 1'b1) fail("MBIST_CTRL did not capture the start level");
    check_register(ADDRESS_STATUS, 32'h0000_0006, "STATUS while MBIST runs");
    mbist_wait_done(20, status);
    mbist_check(status, -1, 0);
    mbist_start(1'b0);
    cycles(8);
    check_register(ADDRESS_STATUS, 32'h0, "STATUS after the MBIST run");
    mbist_status(status);
    mbist_check(status, -1, 0);
    queue_random_event(scaled(30), 2, 1);
    wait_outputs();
    check_model_counters();

    // a stuck-at-1 bit in macro 3 and a stuck-at-0 bit in macro 6
    dr_tb_pkg::fault_enable = 1'b1;
    dr_tb_pkg::fault_macro = 3;
    dr_tb_pkg::fault_address = 8'h5A;
    dr_tb_pkg::fault_bit = 17;
    dr_tb_pkg::fault_value = 1'b1;
    mbist_start(1'b1);
    mbist_wait_done(20, status);
    mbist_check(status, 3, 8'h5A);
    mbist_start(1'b0);
    dr_tb_pkg::fault_macro = 6;
    dr_tb_pkg::fault_address = 8'hC3;
    dr_tb_pkg::fault_bit = 63;
    dr_tb_pkg::fault_value = 1'b0;
    mbist_start(1'b1);
    mbist_wait_done(20, status);
    mbist_check(status, 6, 8'hC3);
    mbist_start(1'b0);
    dr_tb_pkg::fault_enable = 1'b0;
    mbist_start(1'b1);
    mbist_wait_done(20, status);
    mbist_check(status, -1, 0);
    mbist_start(1'b0);

    // registers
    case_name = "registers";
    params = {8'(INBUF_DEPTH), 8'(CAPACITY), 8'd8, 8'(CELLS)};
    check_register(ADDRESS_ID, ID_VALUE, "ID");
    check_register(ADDRESS_PARAMS, params, "PARAMS");
    check_register(ADDRESS_CUTS, CUTS_RESET, "CUTS reset value");
    write_register(ADDRESS_CUTS, 32'hFFFF_FF07);
    check_register(ADDRESS_CUTS, 32'h0000_0016, "CUTS written 0xFFFFFF07");
    write_register(ADDRESS_CUTS, 32'h0000_0001);
    check_register(ADDRESS_CUTS, 32'h0000_0014, "CUTS written 0x01");
    write_register(ADDRESS_CUTS, 32'h0000_0025);
    check_register(ADDRESS_CUTS, 32'h0000_0025, "CUTS written 0x25");
    axi_write(ADDRESS_CUTS, 32'h0000_0034, 4'b1110, 0, response);
    check_register(ADDRESS_CUTS, 32'h0000_0025, "CUTS after a write without strobe 0");
    write_register(ADDRESS_CUTS, CUTS_RESET);

    // byte strobes on the layer constants, aw and w in each order
    for (int layer = 0; layer < 12; layer++) begin
      logic [11:0] address = layer_address(layer);
      logic [31:0] value = $urandom();
      logic [3:0] strobe = 4'($urandom());
      logic [31:0] expected;
      read_register(address, saved);
      axi_write(address, value, strobe, layer % 3, response);
      if (response !== 2'b00) fail($sformatf("write of 0x%03h: response %b", address, response));
      for (int byte_index = 0; byte_index < 4; byte_index++)
        expected[8 * byte_index +: 8] = strobe[byte_index] ? value[8 * byte_index +: 8] : saved[8 * byte_index +: 8];
      check_register(address, expected, $sformatf("layer constant 0x%03h after strobes %b", address, strobe));
      write_register(address, saved);
    end

    // read-only registers ignore writes, unmapped and unaligned addresses get SLVERR
    axi_write(ADDRESS_ID, 32'h0, 4'hF, 0, response);
    if (response !== 2'b00) fail($sformatf("write to ID: response %b, expected OKAY", response));
    check_register(ADDRESS_ID, ID_VALUE, "ID after a write");
    axi_write(ADDRESS_PARAMS, 32'h0, 4'hF, 1, response);
    check_register(ADDRESS_PARAMS, params, "PARAMS after a write");
    foreach (unmapped[number]) begin
      logic [11:0] address = unmapped[number];
      axi_read(address, data, response);
      if (response !== 2'b10 || data !== 32'h0)
        fail($sformatf("read of 0x%03h: response %b data 0x%08h, expected SLVERR and 0", address, response, data));
      axi_write(address, 32'hFFFF_FFFF, 4'hF, number % 3, response);
      if (response !== 2'b10) fail($sformatf("write of 0x%03h: response %b, expected SLVERR", address, response));
    end
    check_register(ADDRESS_CUTS, CUTS_RESET, "CUTS after the unaligned write");

    // counters: a write clears, whatever the strobes
    for (int number = 0; number < COUNTERS; number++) begin
      if (expected_counter[number] == 0) continue;
      axi_write(COUNTER_BASE + 12'(4 * number), 32'h0, 4'h0, 0, response);
      if (response !== 2'b00) fail($sformatf("clear of %s: response %b", counter_name(number), response));
      expected_counter[number] = 0;
    end
    check_model_counters();

    // a read and a write of one register at the same edge read the old value
    for (int order = 0; order < 3; order++) begin
      logic [31:0] old_value = (order % 2) ? 32'h0000_0025 : CUTS_RESET;
      logic [31:0] new_value = (order % 2) ? CUTS_RESET : 32'h0000_0025;
      while (!axi_aclken) @(posedge clk);
      write_ticket = axi_post_write(ADDRESS_CUTS, new_value, 4'hF, order);
      read_ticket = axi_post_read(ADDRESS_CUTS);
      axi_wait(write_ticket);
      axi_wait(read_ticket);
      if (result_cycle[read_ticket] <= result_cycle[write_ticket]) begin
        if (result_data[read_ticket] !== old_value)
          fail($sformatf("read at the edge of a write to CUTS: 0x%08h, expected the old value 0x%08h", result_data[read_ticket], old_value));
      end else if (result_data[read_ticket] !== new_value) begin
        fail($sformatf("read after a write to CUTS: 0x%08h, expected 0x%08h", result_data[read_ticket], new_value));
      end
    end

    // scan_mode blocks the MBIST start, so the failing result of the run before stays
    case_name = "scan mode";
    dr_tb_pkg::fault_enable = 1'b1;
    dr_tb_pkg::fault_macro = 3;
    dr_tb_pkg::fault_address = 8'h21;
    mbist_start(1'b1);
    mbist_wait_done(20, status);
    mbist_check(status, 3, 8'h21);
    mbist_start(1'b0);
    scan_window = 1'b1;
    scan_mode = 1'b1;
    mbist_start(1'b1);
    cycles(3200);
    mbist_status(status_in_scan);
    if (status_in_scan !== status)
      fail($sformatf("MBIST status %h after a start with scan_mode high, expected the earlier %h", status_in_scan, status));
    mbist_start(1'b0);
    scan_mode = 1'b0;
    @(posedge clk);
    scan_window = 1'b0;
    dr_tb_pkg::fault_enable = 1'b0;
    pulse_rst_n(20);
    check_after_reset("after scan_mode", 1'b0);
  endtask

  //--------------------------------------------------------------------------------------------
  // run selection

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case_folder = $sformatf("tests/cases/c%0d", CELLS);
    void'($value$plusargs("case_folder=%s", case_folder));
    case (test_name)
      "workload": watchdog_ns = 60000.0;
      "tap", "reset_phase", "reset_tap", "mbist_traffic": watchdog_ns = 200000.0;
      "reset_status": watchdog_ns = 300000.0;
      default: watchdog_ns = 100000.0;
    endcase
    $display("run %s, %0d cells a tile, capacity %0d, clk period %0.4f ns", test_name, CELLS, CAPACITY, period_ns);

    // The TAP starts from any state in four-state and gate runs, and a random start level
    // would hold back credits, so every run first resets it.
    if (test_name != "reset_min") pulse_trst_n(25.0);
    case (test_name)
      "workload": run_workload();
      "cases": run_cases();
      "intervals": run_intervals();
      "throughput": run_throughput();
      "directed": run_directed();
      "backpressure": run_backpressure();
      "skew": run_skew();
      "mbist_traffic": run_mbist_traffic();
      "reset_core": run_reset_core();
      "reset_status": run_reset_status();
      "reset_tap": run_reset_tap();
      "reset_min": run_reset_min();
      "reset_phase": run_reset_phase();
      "tap": run_tap();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
