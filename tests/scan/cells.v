// Sequential cells of the ASAP7 library as plain behaviour for the shift simulation.
`timescale 1ns/1ps

// Every output changes 50 ps after its clock edge. The netlist has no delays,
// so a flop behind a clock gate or a clock buffer would otherwise sample its
// neighbour's new value in the same time step.
`define SCAN_FLOP(name) \
  module name (output reg QN, input D, input SE, input SI, input CLK); \
    always @(posedge CLK) QN <= #0.05 ~(SE ? SI : D); \
  endmodule

`define PLAIN_FLOP(name) \
  module name (output reg QN, input D, input CLK); \
    always @(posedge CLK) QN <= #0.05 ~D; \
  endmodule

`define CLEARED_FLOP(name) \
  module name (output reg QN, input D, input RESETN, input SETN, input CLK); \
    always @(posedge CLK or negedge RESETN or negedge SETN) \
      if (!RESETN) QN <= #0.05 1'b1; \
      else if (!SETN) QN <= #0.05 1'b0; \
      else QN <= #0.05 ~D; \
  endmodule

`define CLOCK_GATE(name) \
  module name (output GCLK, input ENA, input SE, input CLK); \
    reg enable; \
    always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE; \
    assign GCLK = CLK & enable; \
  endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`PLAIN_FLOP(DFFHQNx1_ASAP7_75t_R)
`PLAIN_FLOP(DFFHQNx2_ASAP7_75t_R)
`PLAIN_FLOP(DFFHQNx3_ASAP7_75t_R)
`CLEARED_FLOP(DFFASRHQNx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
