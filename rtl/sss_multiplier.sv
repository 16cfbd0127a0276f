// ============================================================================
// sss_multiplier.sv        Three registered signed products
// ============================================================================

module sss_multiplier (
  input  logic               clk,
  input  logic               enable,
  input  logic signed [16:0] x1,
  input  logic signed [13:0] y1,
  input  logic signed [15:0] x2,
  input  logic signed [13:0] y2,
  input  logic signed [15:0] x3,
  input  logic signed [13:0] y3,
  output logic signed [30:0] p1,
  output logic signed [29:0] p2,
  output logic signed [29:0] p3
);

  always_ff @(posedge clk) begin
    if (enable) begin
      p1 <= 31'(x1 * y1);
      p2 <= 30'(x2 * y2);
      p3 <= 30'(x3 * y3);
    end
  end

endmodule
