// ASAP7 scan flip-flop and clock gate models

// The kit's own models of these cells build the flip-flop from a UDP that
// updates in the active region. In a zero-delay netlist, a flip-flop behind a
// deeper clock branch then captures its neighbour's new value, so a chain
// shifts through several stages in one cycle. These models update with a
// nonblocking assignment instead. They read only the function (no timing
// checks and no X handling beyond the simulator's own).

`timescale 1ns/1ps

`define SCAN_FLOP(name) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(posedge CLK) QN <= ~(SE ? SI : D); \
endmodule

`define CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg open; \
  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE; \
  assign GCLK = CLK & open; \
endmodule

`define SCAN_FLOP_VTS(cell) \
  `SCAN_FLOP(cell``_ASAP7_75t_R) \
  `SCAN_FLOP(cell``_ASAP7_75t_L) \
  `SCAN_FLOP(cell``_ASAP7_75t_SL)

`define CLOCK_GATE_VTS(cell) \
  `CLOCK_GATE(cell``_ASAP7_75t_R) \
  `CLOCK_GATE(cell``_ASAP7_75t_L) \
  `CLOCK_GATE(cell``_ASAP7_75t_SL)

// Scan flip-flops, rising edge, inverting output
`SCAN_FLOP_VTS(SDFHx1)
`SCAN_FLOP_VTS(SDFHx2)
`SCAN_FLOP_VTS(SDFHx3)
`SCAN_FLOP_VTS(SDFHx4)

// Clock gates, latch open while CLK is low
`CLOCK_GATE_VTS(ICGx1)
`CLOCK_GATE_VTS(ICGx2)
`CLOCK_GATE_VTS(ICGx2p67DC)
`CLOCK_GATE_VTS(ICGx3)
`CLOCK_GATE_VTS(ICGx4)
`CLOCK_GATE_VTS(ICGx4DC)
`CLOCK_GATE_VTS(ICGx5)
`CLOCK_GATE_VTS(ICGx5p33DC)
`CLOCK_GATE_VTS(ICGx6p67DC)
`CLOCK_GATE_VTS(ICGx8DC)

`undef SCAN_FLOP_VTS
`undef CLOCK_GATE_VTS
`undef SCAN_FLOP
`undef CLOCK_GATE
