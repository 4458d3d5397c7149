// AXI4-Lite slave in front of the register file.
// Write address and write data are taken in either order and held until both are
// there, then the write goes to the register file for one cycle and the response is
// raised. A read is passed on one cycle after its address and answered at the next
// edge. One write and one read can be open at a time, and nothing is accepted while
// the core reset is asserted.
module dr_axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_pin,

  input  logic [11:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [11:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  output logic        reg_write,
  output logic [11:0] reg_write_address,
  output logic [31:0] reg_write_data,
  output logic [3:0]  reg_write_strobe,
  input  logic        reg_write_error,
  output logic        reg_read,
  output logic [11:0] reg_read_address,
  input  logic [31:0] reg_read_data,
  input  logic        reg_read_error
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic accepting;
  logic write_address_held;
  logic write_data_held;
  logic read_address_held;
  logic write_address_taken;
  logic write_data_taken;
  logic read_address_taken;

  // Open for transfers from the first AXI edge after the core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepting <= 1'b0;
    end else begin
      accepting <= 1'b1;
    end
  end

  // The reset pin closes the channels at once when it asserts, before the first edge of the
  // core reset. The core reset itself is a clk register that can release between AXI edges,
  // so it reaches the ports only through the accepting register.
  assign axi_awready = rst_n_pin && accepting && !write_address_held && !axi_bvalid;
  assign axi_wready = rst_n_pin && accepting && !write_data_held && !axi_bvalid;
  assign axi_arready = rst_n_pin && accepting && !read_address_held && !axi_rvalid;

  assign write_address_taken = axi_awvalid && axi_awready;
  assign write_data_taken = axi_wvalid && axi_wready;
  assign read_address_taken = axi_arvalid && axi_arready;

  // Write address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address_held <= 1'b0;
      reg_write_address <= '0;
    end else if (write_address_taken) begin
      write_address_held <= 1'b1;
      reg_write_address <= axi_awaddr;
    end else if (reg_write) begin
      write_address_held <= 1'b0;
    end
  end

  // Write data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_data_held <= 1'b0;
      reg_write_data <= '0;
      reg_write_strobe <= '0;
    end else if (write_data_taken) begin
      write_data_held <= 1'b1;
      reg_write_data <= axi_wdata;
      reg_write_strobe <= axi_wstrb;
    end else if (reg_write) begin
      write_data_held <= 1'b0;
    end
  end

  assign reg_write = write_address_held && write_data_held;

  // Write response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
    end else if (reg_write) begin
      axi_bvalid <= 1'b1;
      axi_bresp <= reg_write_error ? RESP_SLVERR : RESP_OKAY;
    end else if (axi_bready) begin
      axi_bvalid <= 1'b0;
    end
  end

  // Read address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_address_held <= 1'b0;
      reg_read_address <= '0;
    end else if (read_address_taken) begin
      read_address_held <= 1'b1;
      reg_read_address <= axi_araddr;
    end else begin
      read_address_held <= 1'b0;
    end
  end

  assign reg_read = read_address_held;

  // Read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rvalid <= 1'b0;
      axi_rdata <= '0;
      axi_rresp <= RESP_OKAY;
    end else if (reg_read) begin
      axi_rvalid <= 1'b1;
      axi_rdata <= reg_read_data;
      axi_rresp <= reg_read_error ? RESP_SLVERR : RESP_OKAY;
    end else if (axi_rready) begin
      axi_rvalid <= 1'b0;
    end
  end

endmodule
