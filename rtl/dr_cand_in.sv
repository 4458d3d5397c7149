// Candidate input: port registers at the west edge, the input buffer and the credit return.
// Every beat is captured at the edge and written to the buffer, and the chain control takes
// beats from its head. A credit is owed for each beat that leaves, and the buffer's depth is
// owed once, 16 cycles after reset. Owed credits are held while MBIST asks for the port and
// no event is open at the input, and go out one a cycle otherwise.
module dr_cand_in
  import dr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [RECORD_W-1:0] cand_data,
  input  logic cand_valid,
  input  logic cand_sop,
  input  logic cand_eop,
  output logic cand_credit,

  input  logic hold_request,
  output logic credits_held,

  output logic head_valid,
  output logic head_sop,
  output logic head_eop,
  output logic [RECORD_W-1:0] head_data,
  input  logic pop,
  output logic empty
);

  localparam int POINTER_W = $clog2(INBUF_DEPTH);
  localparam int COUNT_W = POINTER_W + 1;
  localparam logic [4:0] STARTUP_CYCLES = 5'd16;

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // West port registers
  logic port_valid;
  logic port_sop;
  logic port_eop;
  logic [RECORD_W-1:0] port_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
      port_sop <= 1'b0;
      port_eop <= 1'b0;
    end else begin
      port_valid <= cand_valid;
      port_sop <= cand_sop;
      port_eop <= cand_eop;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= cand_data;
  end

  // Input buffer
  logic [RECORD_W-1:0] buffer_data [INBUF_DEPTH];
  logic [INBUF_DEPTH-1:0] buffer_sop;
  logic [INBUF_DEPTH-1:0] buffer_eop;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0] count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (port_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + COUNT_W'(port_valid) - COUNT_W'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid) begin
      buffer_data[write_pointer] <= port_data;
      buffer_sop[write_pointer] <= port_sop;
      buffer_eop[write_pointer] <= port_eop;
    end
  end

  assign empty = (count == '0);
  assign head_valid = !empty;
  assign head_sop = buffer_sop[read_pointer];
  assign head_eop = buffer_eop[read_pointer];
  assign head_data = buffer_data[read_pointer];

  // Event open at the input, as the beats arrive
  logic input_open;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_open <= 1'b0;
    end else if (port_valid && port_eop) begin
      input_open <= 1'b0;
    end else if (port_valid && port_sop) begin
      input_open <= 1'b1;
    end
  end

  assign credits_held = hold_request && !input_open;

  // Credits
  logic [4:0] startup;
  logic started;
  logic [COUNT_W-1:0] owed;
  logic send;

  assign send = started && (owed != '0) && !credits_held;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      startup <= '0;
      started <= 1'b0;
      owed <= '0;
      cand_credit <= 1'b0;
    end else begin
      if (!started) begin
        startup <= startup + 5'd1;
        if (startup == STARTUP_CYCLES - 5'd1) begin
          started <= 1'b1;
          owed <= COUNT_W'(INBUF_DEPTH);
        end
      end else begin
        owed <= owed + COUNT_W'(pop) - COUNT_W'(send);
      end
      cand_credit <= send;
    end
  end

  a_no_overflow: assert property (
    @(posedge clk) disable iff (!reset_n)
    !port_valid || (count < COUNT_W'(INBUF_DEPTH)) || pop
  );

  a_pop_only_when_full: assert property (
    @(posedge clk) disable iff (!reset_n)
    !pop || head_valid
  );

endmodule
