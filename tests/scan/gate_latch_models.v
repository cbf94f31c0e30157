// Two-state models of the ASAP7 clock gates and latches for the scan shift simulation.

// CLOCK GATES
`define SCAN_ICG(name) \
module name (input CLK, input ENA, input SE, output GCLK); \
  reg enable; \
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`define SCAN_ICG_ALL(size) \
`SCAN_ICG(ICG``size``_ASAP7_75t_L) \
`SCAN_ICG(ICG``size``_ASAP7_75t_R) \
`SCAN_ICG(ICG``size``_ASAP7_75t_SL)

`SCAN_ICG_ALL(x1)
`SCAN_ICG_ALL(x2)
`SCAN_ICG_ALL(x2p67DC)
`SCAN_ICG_ALL(x3)
`SCAN_ICG_ALL(x4)
`SCAN_ICG_ALL(x4DC)
`SCAN_ICG_ALL(x5)
`SCAN_ICG_ALL(x5p33DC)
`SCAN_ICG_ALL(x6p67DC)
`SCAN_ICG_ALL(x8DC)

// LATCHES
// DLL is open while CLK is low, DHL while CLK is high.
`define SCAN_LATCH(name, open) \
module name (input CLK, input D, output Q); \
  reg state; \
  always @(CLK or D) if (open) state = D; \
  assign Q = state; \
endmodule

`define SCAN_LATCH_ALL(kind, size, open) \
`SCAN_LATCH(kind``size``_ASAP7_75t_L, open) \
`SCAN_LATCH(kind``size``_ASAP7_75t_R, open) \
`SCAN_LATCH(kind``size``_ASAP7_75t_SL, open)

`SCAN_LATCH_ALL(DLL, x1, !CLK)
`SCAN_LATCH_ALL(DLL, x2, !CLK)
`SCAN_LATCH_ALL(DLL, x3, !CLK)
`SCAN_LATCH_ALL(DHL, x1, CLK)
`SCAN_LATCH_ALL(DHL, x2, CLK)
`SCAN_LATCH_ALL(DHL, x3, CLK)
