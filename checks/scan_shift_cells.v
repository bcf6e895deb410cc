`timescale 1ns / 1ps

// Every flop output changes 50 ps after its edge while the clock network has
// no delay, so flops behind clock gates and clock buffers still take the old
// value of their neighbours.
`define CLOCK_TO_Q 0.05

// SCAN FLOPS
`define SCAN_FLOP(name) module name (output reg QN, input D, input SE, input SI, input CLK); always @(posedge CLK) QN <= #(`CLOCK_TO_Q) ~(SE ? SI : D); endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx3_ASAP7_75t_SL)

// RESET SYNCHRONIZER FLOPS
`define RESET_FLOP(name) module name (output reg QN, input D, input RESETN, input SETN, input CLK); always @(posedge CLK or negedge RESETN or negedge SETN) if (!RESETN) QN <= #(`CLOCK_TO_Q) 1'b1; else if (!SETN) QN <= #(`CLOCK_TO_Q) 1'b0; else QN <= #(`CLOCK_TO_Q) ~D; endmodule

`RESET_FLOP(DFFASRHQNx1_ASAP7_75t_L)
`RESET_FLOP(DFFASRHQNx1_ASAP7_75t_R)
`RESET_FLOP(DFFASRHQNx1_ASAP7_75t_SL)

// CLOCK GATES
// Yosys builds no model for the kit's integrated clock gates.
`define CLOCK_GATE(name) module name (output GCLK, input ENA, input SE, input CLK); reg enable; always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE; assign GCLK = CLK & enable; endmodule

`CLOCK_GATE(ICGx1_ASAP7_75t_L)
`CLOCK_GATE(ICGx2_ASAP7_75t_L)
`CLOCK_GATE(ICGx3_ASAP7_75t_L)
`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`CLOCK_GATE(ICGx3_ASAP7_75t_SL)

// SRAMS
// The SRAMs are not scanned and their outputs reach only functional D
// inputs, which the scan enable deselects, so constant stubs serve here.
module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in, input clk, input ce_in);
  assign rd_out = 64'd0;
endmodule

module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in, input clk, input ce_in);
  assign rd_out = 128'd0;
endmodule
