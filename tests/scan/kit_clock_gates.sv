// ============================================================================
// kit_clock_gates.sv        Models of the kit's latch clock gates
// ============================================================================

// The Liberty describes these cells by a state table, which the cell models
// made from it leave out.

module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable;

  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule

module sg13g2_lgcp_1 (
  input  wire CLK,
  input  wire GATE,
  output wire GCLK
);

  reg enable;

  always @*
    if (!CLK)
      enable = GATE;

  assign GCLK = CLK & enable;

endmodule
