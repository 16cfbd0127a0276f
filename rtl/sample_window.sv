// ============================================================================
// sample_window.sv        Quantized two-antenna sample shift register
// ============================================================================

module sample_window (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,
  input  logic          shift,
  input  logic [23:0]   sample,
  output logic [3071:0] taps
);

  localparam int TAPS  = 128;
  localparam int WIDTH = 24;

  logic gated_clk;

  // Window clock
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Tap 127 holds the newest sample and tap 0 the oldest
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      taps <= '0;
    end else begin
      taps <= {sample, taps[TAPS*WIDTH-1:WIDTH]};
    end
  end

endmodule
