// Candidate input: port registers at the west edge, the input buffer and the credit return.
// Every beat is captured at the edge and written to the buffer, and the chain control takes
// beats from its head register. A credit is owed for each beat that leaves, and the buffer's depth is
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
  input  logic take_loading,
  input  logic take_open,
  input  logic take_advance,
  input  logic take_drain,
  input  logic take_space,
  input  logic take_survivor_read,
  input  logic take_writes_full,
  output logic pop,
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

  // The chain control's take decision, repeated here on local copies of its registers so that
  // the head register's enables start at flops nearby. The control's own decision must agree.
  logic take_store;
  logic take_drop_past;
  logic take_drop_outside;

  assign take_store = take_loading && head_valid && (!take_open || !head_sop) && take_advance && !take_drain
                      && !(take_survivor_read && take_writes_full) && take_space;
  assign take_drop_past = !take_loading && head_valid && take_open && !head_sop;
  assign take_drop_outside = head_valid && !take_open && !head_sop;
  assign pop = take_store || take_drop_past || take_drop_outside;

  // Input buffer: a head register, so that the chain control and the head read flops, and the
  // other entries behind it
  localparam int STORE_DEPTH = INBUF_DEPTH - 1;

  logic [RECORD_W+1:0] store [STORE_DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0] stored;
  logic refill;
  logic from_store;
  logic from_port;
  logic to_store;

  assign refill = pop || !head_valid;
  assign from_store = refill && (stored != '0);
  assign from_port = refill && (stored == '0) && port_valid;
  assign to_store = port_valid && !from_port;

  function automatic logic [POINTER_W-1:0] next_entry(input logic [POINTER_W-1:0] entry);
    return (entry == POINTER_W'(STORE_DEPTH - 1)) ? '0 : entry + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      head_valid <= 1'b0;
    end else begin
      if (to_store) begin
        write_pointer <= next_entry(write_pointer);
      end
      if (from_store) begin
        read_pointer <= next_entry(read_pointer);
      end
      stored <= stored + COUNT_W'(to_store) - COUNT_W'(from_store);
      if (refill) begin
        head_valid <= (stored != '0) || port_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (to_store) begin
      store[write_pointer] <= {port_sop, port_eop, port_data};
    end
    if (from_store) begin
      {head_sop, head_eop, head_data} <= store[read_pointer];
    end else if (from_port) begin
      {head_sop, head_eop, head_data} <= {port_sop, port_eop, port_data};
    end
  end

  assign empty = !head_valid;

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
    @(posedge clk) disable iff (!rst_n || !reset_n)
    !to_store || (stored < COUNT_W'(STORE_DEPTH)) || from_store
  );

  a_pop_only_when_full: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_n)
    !pop || head_valid
  );

endmodule
