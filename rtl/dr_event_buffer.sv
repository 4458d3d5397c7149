// Event buffer: eight 256x64 macros that hold one 512-bit record at one address, 64 bits in
// each. The single port takes one access a cycle, in the order MBIST, survivor read, candidate
// write and refit read; the requesters keep to that order themselves, and the mux here only
// selects. Read data is in the read registers three cycles after the request.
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

  output logic [RECORD_W-1:0] read_data
);

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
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

  a_one_requester: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_n)
    mbist_select || ((32'(survivor_read) + 32'(candidate_write) + 32'(refit_read)) <= 1)
  );

endmodule
