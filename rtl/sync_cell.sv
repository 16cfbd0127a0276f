// ============================================================================
// sync_cell.sv        Two-flop synchronizer
// ============================================================================

module sync_cell #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first;

  // Kit flops keep both stages apart through synthesis
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sg13g2_dfrbpq_1 u_stage_1 (
      .CLK     (clk),
      .RESET_B (rst_n),
      .D       (d[i]),
      .Q       (first[i])
    );

    sg13g2_dfrbpq_1 u_stage_2 (
      .CLK     (clk),
      .RESET_B (rst_n),
      .D       (first[i]),
      .Q       (q[i])
    );
  end

endmodule
