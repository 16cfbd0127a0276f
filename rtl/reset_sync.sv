// ============================================================================
// reset_sync.sv        Reset bridge with test bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic released;

  sync_cell u_bridge (
    .clk   (clk),
    .rst_n (rst_in_n),
    .d     (1'b1),
    .q     (released)
  );

  // Scan drives the reset straight from the pin
  assign rst_out_n = test_mode ? rst_in_n : released;

endmodule
