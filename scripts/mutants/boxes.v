// Ports of the macro and kit cells that the RTL instantiates, read as black boxes
module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in, input clk,
                       input ce_in);
endmodule

module ICGx1_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);
endmodule

module INVx1_ASAP7_75t_R (output Y, input A);
endmodule

module AO22x1_ASAP7_75t_R (output Y, input A1, input A2, input B1, input B2);
endmodule
