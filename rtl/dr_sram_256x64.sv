// One event buffer macro with its input and read registers. In scan mode the read register
// takes the registered write data, because the macro output cannot be controlled by scan.
module dr_sram_256x64 (
  input  logic clk,
  input  logic rst_n,
  input  logic bypass,
  input  logic enable,
  input  logic write,
  input  logic [7:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic enable_q;
  logic write_q;
  logic [7:0] address_q;
  logic [63:0] write_data_q;
  logic [63:0] macro_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      enable_q <= enable;
      write_q <= write;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= address;
    write_data_q <= write_data;
  end

  fakeram_256x64 u_macro (
    .rd_out(macro_data),
    .addr_in(address_q),
    .we_in(write_q),
    .wd_in(write_data_q),
    .clk(clk),
    .ce_in(enable_q)
  );

  always_ff @(posedge clk) begin
    read_data <= bypass ? write_data_q : macro_data;
  end

endmodule
