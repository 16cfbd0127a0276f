// ============================================================================
// lanes.sv        LANES of the bench's device, one top a value
// ============================================================================

// LANES is a parameter of the device and not of the bench, so it is set from
// beside the bench, which stays untouched. A run names exactly one of these
// modules as a further top, and the probe and logs read the value back.

`timescale 1ns/1ps

module lanes_12;
  defparam cell_searcher_tb.dut.LANES = 12;
  initial $display("LANES %0d", cell_searcher_tb.dut.LANES);
endmodule

module lanes_16;
  defparam cell_searcher_tb.dut.LANES = 16;
  initial $display("LANES %0d", cell_searcher_tb.dut.LANES);
endmodule

module lanes_20;
  defparam cell_searcher_tb.dut.LANES = 20;
  initial $display("LANES %0d", cell_searcher_tb.dut.LANES);
endmodule

module lanes_24;
  defparam cell_searcher_tb.dut.LANES = 24;
  initial $display("LANES %0d", cell_searcher_tb.dut.LANES);
endmodule
