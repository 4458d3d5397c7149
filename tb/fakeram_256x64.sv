// Behavioural model of the 256x64 single-port macro, with one stuck-at bit for MBIST runs
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];
  int macro_index;

  // The macro learns its place from the wrapper's instance name (u_sram_K), so that the
  // bench can pick one of the eight for a fault without reaching into the design.
  initial begin
    string path;
    macro_index = -1;
    $sformat(path, "%m");
    for (int position = 0; position + 7 < path.len(); position++) begin
      if (path.substr(position, position + 6) == "u_sram_") begin
        macro_index = path.getc(position + 7) - "0";
      end
    end
    foreach (memory[address]) begin
      memory[address] = {$urandom(), $urandom()};
    end
  end

  // read with the fault applied
  function automatic logic [63:0] stored_word(input logic [7:0] address);
    logic [63:0] word;
    word = memory[address];
    if (dr_tb_pkg::fault_enable && dr_tb_pkg::fault_macro == macro_index && dr_tb_pkg::fault_address == int'(address)) begin
      word[dr_tb_pkg::fault_bit] = dr_tb_pkg::fault_value;
    end
    return word;
  endfunction

  // A write replaces the word. The model puts unknowns on the read port in a write cycle,
  // so that any use of it shows in four-state simulation.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= 'x;
      end else begin
        rd_out <= stored_word(addr_in);
      end
    end
  end

endmodule
