// Event buffer: eight 256x64 macros that hold one 512-bit record at one address, 64 bits in
// each. The single port takes one access a cycle, in the order MBIST, survivor read, candidate
// write and refit read. A candidate write that meets a survivor read, or finds earlier writes
// waiting, goes into a short write queue, which writes its oldest entry in every cycle that no
// survivor read takes, so the load goes on under the previous event's drain. Read data is in
// the read registers three cycles after the request.
module dr_event_buffer
  import dr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic sram_bypass,

  input  logic survivor_read,
  input  logic [SRAM_ADDRESS_W-1:0] survivor_address,
  input  logic candidate_write,
  input  logic [SRAM_ADDRESS_W-1:0] candidate_address,
  input  logic [RECORD_W-1:0] candidate_data,
  input  logic refit_read,
  input  logic [SRAM_ADDRESS_W-1:0] refit_address,

  input  logic mbist_select,
  input  logic mbist_enable,
  input  logic mbist_write,
  input  logic [SRAM_ADDRESS_W-1:0] mbist_address,
  input  logic [RECORD_W-1:0] mbist_write_data,

  output logic writes_waiting,
  output logic writes_full,
  output logic writes_full_copy,

  output logic [RECORD_W-1:0] read_data
);

  // One slot is kept free, so the queue holds 15 writes. Each survivor read of a load beyond
  // that many writes held back stops the load for a cycle.
  localparam int QUEUE_SLOTS = 16;
  localparam int QUEUE_DEPTH = QUEUE_SLOTS - 1;
  localparam int POINTER_W = $clog2(QUEUE_SLOTS);
  localparam int COUNT_W = POINTER_W + 1;

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Write queue
  logic [QUEUE_SLOTS-1:0][RECORD_W-1:0] queue_data;
  logic [QUEUE_SLOTS-1:0][SRAM_ADDRESS_W-1:0] queue_address;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0] queued;
  logic [COUNT_W-1:0] queued_next;
  logic queue_write;
  logic direct_write;
  logic push;

  assign queue_write = writes_waiting && !survivor_read && !mbist_select;
  assign direct_write = candidate_write && !writes_waiting && !survivor_read;
  assign push = candidate_write && !direct_write;
  assign queued_next = queued + COUNT_W'(push) - COUNT_W'(queue_write);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queued <= '0;
      writes_waiting <= 1'b0;
      writes_full <= 1'b0;
      writes_full_copy <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (queue_write) begin
        read_pointer <= read_pointer + 1'b1;
      end
      queued <= queued_next;
      writes_waiting <= queued_next != '0;
      writes_full <= queued_next == COUNT_W'(QUEUE_DEPTH);
      writes_full_copy <= queued_next == COUNT_W'(QUEUE_DEPTH);
    end
  end

  // The free slot takes the candidate in every cycle and a push only moves the pointer, so that
  // the load's late decision stays off the enables of the 520 flops of a slot
  always_ff @(posedge clk) begin
    queue_data[write_pointer] <= candidate_data;
    queue_address[write_pointer] <= candidate_address;
  end

  // Port mux
  logic enable;
  logic write;
  logic [SRAM_ADDRESS_W-1:0] address;
  logic [RECORD_W-1:0] write_data;

  always_comb begin
    enable = 1'b0;
    write = 1'b0;
    address = refit_address;
    write_data = candidate_data;
    if (mbist_select) begin
      enable = mbist_enable;
      write = mbist_write;
      address = mbist_address;
      write_data = mbist_write_data;
    end else if (survivor_read) begin
      enable = 1'b1;
      address = survivor_address;
    end else if (writes_waiting) begin
      enable = 1'b1;
      write = 1'b1;
      address = queue_address[read_pointer];
      write_data = queue_data[read_pointer];
    end else if (candidate_write) begin
      enable = 1'b1;
      write = 1'b1;
      address = candidate_address;
    end else if (refit_read) begin
      enable = 1'b1;
    end
  end

  // Macros
  dr_sram_256x64 u_sram_0 (
    .clk(clk),
    .rst_n(reset_n),
    .bypass(sram_bypass),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_data[63:0]),
    .read_data(read_data[63:0])
  );

  dr_sram_256x64 u_sram_1 (
    .clk(clk),
    .rst_n(reset_n),
    .bypass(sram_bypass),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_data[127:64]),
    .read_data(read_data[127:64])
  );

  dr_sram_256x64 u_sram_2 (
    .clk(clk),
    .rst_n(reset_n),
    .bypass(sram_bypass),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_data[191:128]),
    .read_data(read_data[191:128])
  );

  dr_sram_256x64 u_sram_3 (
    .clk(clk),
    .rst_n(reset_n),
    .bypass(sram_bypass),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_data[255:192]),
    .read_data(read_data[255:192])
  );

  dr_sram_256x64 u_sram_4 (
    .clk(clk),
    .rst_n(reset_n),
    .bypass(sram_bypass),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_data[319:256]),
    .read_data(read_data[319:256])
  );

  dr_sram_256x64 u_sram_5 (
    .clk(clk),
    .rst_n(reset_n),
    .bypass(sram_bypass),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_data[383:320]),
    .read_data(read_data[383:320])
  );

  dr_sram_256x64 u_sram_6 (
    .clk(clk),
    .rst_n(reset_n),
    .bypass(sram_bypass),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_data[447:384]),
    .read_data(read_data[447:384])
  );

  dr_sram_256x64 u_sram_7 (
    .clk(clk),
    .rst_n(reset_n),
    .bypass(sram_bypass),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_data[511:448]),
    .read_data(read_data[511:448])
  );

  a_refit_read_alone: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_n)
    mbist_select || !refit_read || (!survivor_read && !candidate_write && !writes_waiting)
  );

  a_queue_room: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_n)
    !push || (queued < COUNT_W'(QUEUE_DEPTH)) || queue_write
  );

  a_no_queue_in_mbist: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_n)
    !mbist_select || (!writes_waiting && !candidate_write)
  );

endmodule
