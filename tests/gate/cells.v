// Gate-level models of the ASAP7 scan flops, latches, clock gate and physical cells

// The Liberty gives the clock gate as a state table, which Yosys leaves out,
// and the physical cells have no Liberty at all. The scan flops and latches
// are written here as well, so that shift and the lockup latch rest on plain
// models, and are dropped from the generated library.

// scan flop, SI in shift, output inverted
`define GATE_SCAN_FLOP(name) \
module name (CLK, D, SE, SI, QN); \
  input CLK; \
  input D; \
  input SE; \
  input SI; \
  output QN; \
  reg state; \
  always @(posedge CLK) \
    state <= SE ? SI : D; \
  assign QN = ~state; \
endmodule

// latch, transparent while CLK is low
`define GATE_LOW_LATCH(name) \
module name (CLK, D, Q); \
  input CLK; \
  input D; \
  output Q; \
  reg state; \
  always @(CLK or D) \
    if (!CLK) \
      state = D; \
  assign Q = state; \
endmodule

// clock gate, enable latched while CLK is low
`define GATE_CLOCK_GATE(name) \
module name (CLK, ENA, SE, GCLK); \
  input CLK; \
  input ENA; \
  input SE; \
  output GCLK; \
  reg enabled; \
  always @(CLK or ENA or SE) \
    if (!CLK) \
      enabled = ENA | SE; \
  assign GCLK = CLK & enabled; \
endmodule

`define GATE_NO_PINS(name) \
module name; \
endmodule

`GATE_SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`GATE_SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`GATE_SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`GATE_SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`GATE_SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`GATE_SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`GATE_SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`GATE_SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`GATE_SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`GATE_SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`GATE_SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`GATE_SCAN_FLOP(SDFHx4_ASAP7_75t_SL)

`GATE_LOW_LATCH(DLLx1_ASAP7_75t_L)
`GATE_LOW_LATCH(DLLx2_ASAP7_75t_L)
`GATE_LOW_LATCH(DLLx3_ASAP7_75t_L)
`GATE_LOW_LATCH(DLLx1_ASAP7_75t_R)
`GATE_LOW_LATCH(DLLx2_ASAP7_75t_R)
`GATE_LOW_LATCH(DLLx3_ASAP7_75t_R)
`GATE_LOW_LATCH(DLLx1_ASAP7_75t_SL)
`GATE_LOW_LATCH(DLLx2_ASAP7_75t_SL)
`GATE_LOW_LATCH(DLLx3_ASAP7_75t_SL)

`GATE_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`GATE_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`GATE_CLOCK_GATE(ICGx1_ASAP7_75t_SL)

// physical cells without signal pins
`GATE_NO_PINS(TAPCELL_ASAP7_75t_L)
`GATE_NO_PINS(TAPCELL_WITH_FILLER_ASAP7_75t_L)
`GATE_NO_PINS(FILLER_ASAP7_75t_L)
`GATE_NO_PINS(FILLERxp5_ASAP7_75t_L)
`GATE_NO_PINS(DECAPx1_ASAP7_75t_L)
`GATE_NO_PINS(DECAPx2_ASAP7_75t_L)
`GATE_NO_PINS(DECAPx2b_ASAP7_75t_L)
`GATE_NO_PINS(DECAPx4_ASAP7_75t_L)
`GATE_NO_PINS(DECAPx6_ASAP7_75t_L)
`GATE_NO_PINS(DECAPx10_ASAP7_75t_L)
`GATE_NO_PINS(TAPCELL_ASAP7_75t_R)
`GATE_NO_PINS(TAPCELL_WITH_FILLER_ASAP7_75t_R)
`GATE_NO_PINS(FILLER_ASAP7_75t_R)
`GATE_NO_PINS(FILLERxp5_ASAP7_75t_R)
`GATE_NO_PINS(DECAPx1_ASAP7_75t_R)
`GATE_NO_PINS(DECAPx2_ASAP7_75t_R)
`GATE_NO_PINS(DECAPx2b_ASAP7_75t_R)
`GATE_NO_PINS(DECAPx4_ASAP7_75t_R)
`GATE_NO_PINS(DECAPx6_ASAP7_75t_R)
`GATE_NO_PINS(DECAPx10_ASAP7_75t_R)
`GATE_NO_PINS(TAPCELL_ASAP7_75t_SL)
`GATE_NO_PINS(TAPCELL_WITH_FILLER_ASAP7_75t_SL)
`GATE_NO_PINS(FILLER_ASAP7_75t_SL)
`GATE_NO_PINS(FILLERxp5_ASAP7_75t_SL)
`GATE_NO_PINS(DECAPx1_ASAP7_75t_SL)
`GATE_NO_PINS(DECAPx2_ASAP7_75t_SL)
`GATE_NO_PINS(DECAPx2b_ASAP7_75t_SL)
`GATE_NO_PINS(DECAPx4_ASAP7_75t_SL)
`GATE_NO_PINS(DECAPx6_ASAP7_75t_SL)
`GATE_NO_PINS(DECAPx10_ASAP7_75t_SL)
