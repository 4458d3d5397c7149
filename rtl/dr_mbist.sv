// March C- memory test of the eight event buffer macros, all at once, one access a cycle.
// A start level from the TAP asks for the SRAM port, and the march runs once the chain
// control grants it, which then holds the grant until the request falls. Every read is
// compared a fixed number of cycles later with the expected word, and each macro keeps a
// fail flag and its first failing address. The results and the done flag are then held
// until the next start, and the port is released when the start level falls.
module dr_mbist #(
  parameter int READ_LATENCY = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start_tck,
  input  logic         inhibit,
  output logic         port_request,
  input  logic         port_grant,
  output logic         sram_select,
  output logic         sram_enable,
  output logic         sram_write,
  output logic [7:0]   sram_address,
  output logic [511:0] sram_write_data,
  input  logic [511:0] sram_read_data,
  output logic         active,
  output logic         done,
  output logic [72:0]  result
);

  localparam int MACROS = 8;
  localparam int LAST_ELEMENT = 5;
  localparam int DRAIN_CYCLES = READ_LATENCY + 2;

  typedef enum logic [2:0] {
    IDLE     = 3'd0,
    REQUEST  = 3'd1,
    RUN      = 3'd2,
    DRAIN    = 3'd3,
    FINISHED = 3'd4
  } mbist_state_t;

  mbist_state_t state;

  logic start_sync;
  logic start;
  logic [2:0] element;
  logic [7:0] address;
  logic second_access;
  logic element_two_access;
  logic element_down;
  logic access_write;
  logic access_value;
  logic last_of_element;
  logic last_access;
  logic write_value;
  logic [3:0] drain_count;
  logic [READ_LATENCY:0] check_valid;
  logic [READ_LATENCY:0] check_value;
  logic [7:0] check_address [READ_LATENCY+1];
  logic [MACROS-1:0] mismatch;
  logic mismatch_valid;
  logic [7:0] mismatch_address;
  logic [MACROS-1:0] fail;
  logic [7:0] first_fail_address [MACROS];

  // Start level into the core clock
  dr_sync #(
    .WIDTH(1)
  ) u_start_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(start_tck),
    .q(start_sync)
  );

  assign start = start_sync && !inhibit;

  // March elements: w0, up r0w1, up r1w0, down r0w1, down r1w0, r0
  assign element_two_access = (element != 3'd0) && (element != 3'd5);
  assign element_down = (element == 3'd3) || (element == 3'd4);
  assign access_write = (element == 3'd0) || second_access;
  assign access_value = second_access ? ((element == 3'd1) || (element == 3'd3)) : ((element == 3'd2) || (element == 3'd4));
  assign last_of_element = element_down ? (address == 8'd0) : (address == 8'd255);
  assign last_access = (element == 3'(LAST_ELEMENT)) && last_of_element;

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= '0;
      address <= '0;
      second_access <= 1'b0;
      drain_count <= '0;
      done <= 1'b0;
    end else if (!start) begin
      // A start level that falls in any state ends the run and frees the port
      state <= IDLE;
    end else begin
      unique case (state)
        IDLE: begin
          state <= REQUEST;
          done <= 1'b0;
        end
        REQUEST: begin
          if (port_grant) begin
            state <= RUN;
            element <= '0;
            address <= '0;
            second_access <= 1'b0;
          end
        end
        RUN: begin
          if (element_two_access && !second_access) begin
            second_access <= 1'b1;
          end else begin
            second_access <= 1'b0;
            if (last_access) begin
              state <= DRAIN;
              drain_count <= '0;
            end else if (last_of_element) begin
              element <= element + 3'd1;
              // Elements 3 and 4 run downwards from the top address
              address <= ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;
            end else if (element_down) begin
              address <= address - 8'd1;
            end else begin
              address <= address + 8'd1;
            end
          end
        end
        DRAIN: begin
          if (drain_count == 4'(DRAIN_CYCLES)) begin
            state <= FINISHED;
            done <= 1'b1;
          end else begin
            drain_count <= drain_count + 4'd1;
          end
        end
        FINISHED: begin
          state <= FINISHED;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign port_request = (state != IDLE);
  // Active from the grant until the start level falls, the time that the port is MBIST's
  assign active = (state == RUN) || (state == DRAIN) || (state == FINISHED);

  // Macro access, registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_select <= 1'b0;
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_address <= '0;
      write_value <= 1'b0;
    end else begin
      sram_select <= start && ((state == RUN) || (state == DRAIN));
      sram_enable <= start && (state == RUN);
      sram_write <= access_write;
      sram_address <= address;
      write_value <= access_value;
    end
  end

  assign sram_write_data = {512{write_value}};

  // Expected word and address follow each read to its data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= '0;
      check_value <= '0;
      for (int stage = 0; stage <= READ_LATENCY; stage++) begin
        check_address[stage] <= '0;
      end
    end else begin
      check_valid[0] <= start && (state == RUN) && !access_write;
      check_value[0] <= access_value;
      check_address[0] <= address;
      for (int stage = 1; stage <= READ_LATENCY; stage++) begin
        check_valid[stage] <= check_valid[stage-1] && start;
        check_value[stage] <= check_value[stage-1];
        check_address[stage] <= check_address[stage-1];
      end
    end
  end

  // Compare each macro's word with the expected pattern
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch <= '0;
      mismatch_valid <= 1'b0;
      mismatch_address <= '0;
    end else begin
      for (int macro = 0; macro < MACROS; macro++) begin
        mismatch[macro] <= |(sram_read_data[64*macro +: 64] ^ {64{check_value[READ_LATENCY]}});
      end
      mismatch_valid <= check_valid[READ_LATENCY] && start;
      mismatch_address <= check_address[READ_LATENCY];
    end
  end

  // Results, cleared as the march begins and static once done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
      for (int macro = 0; macro < MACROS; macro++) begin
        first_fail_address[macro] <= '0;
      end
    end else if (state == REQUEST && start && port_grant) begin
      fail <= '0;
      for (int macro = 0; macro < MACROS; macro++) begin
        first_fail_address[macro] <= '0;
      end
    end else if (mismatch_valid && (state == RUN || state == DRAIN)) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        if (mismatch[macro] && !fail[macro]) begin
          fail[macro] <= 1'b1;
          first_fail_address[macro] <= mismatch_address;
        end
      end
    end
  end

  always_comb begin
    result[0] = |fail;
    result[8:1] = fail;
    for (int macro = 0; macro < MACROS; macro++) begin
      result[9+8*macro +: 8] = first_fail_address[macro];
    end
  end

endmodule
