// FLOPS
// Two-state models for Verilator. The flops update by nonblocking assignment, so a flop on a deeper clock
// buffer never takes the data that its launching flop sends on the same edge.
`define POWER_FLOP(name) \
module name (QN, D, CLK); \
  output reg QN; \
  input D, CLK; \
  always @(posedge CLK) QN <= ~D; \
endmodule

`POWER_FLOP(DFFHQNx1_ASAP7_75t_R)
`POWER_FLOP(DFFHQNx2_ASAP7_75t_R)
`POWER_FLOP(DFFHQNx3_ASAP7_75t_R)

// SCAN FLOPS
`define POWER_SCAN_FLOP(name) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(posedge CLK) QN <= ~(SE ? SI : D); \
endmodule

`POWER_SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`POWER_SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`POWER_SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`POWER_SCAN_FLOP(SDFHx4_ASAP7_75t_R)

// CLOCK GATES
// The enable latch is open while CLK is low.
`define POWER_CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enable; \
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`POWER_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`POWER_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`POWER_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`POWER_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`POWER_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`POWER_CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`POWER_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`POWER_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`POWER_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`POWER_CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
