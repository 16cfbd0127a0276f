// ============================================================================
// correlator_lane.sv        One tap slice of the PSS correlator
// ============================================================================

module correlator_lane #(
  parameter int TAP_BASE  = 0,
  parameter int TAP_COUNT = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // Group control
  input  logic [3:0]                tap_select,
  input  logic                      root_select,
  input  logic                      antenna_select,

  input  logic [TAP_COUNT*24-1:0]   window_slice,

  // Operands of the current tap
  output logic signed [5:0]         sample_p,
  output logic signed [5:0]         sample_q,
  output logic [2:0][2:0]           digits_a,
  output logic [2:0][2:0]           digits_b
);

  import pss_coeffs_pkg::*;

  localparam int SLOTS = 16;

  // Radix-4 Booth digits of a coefficient, lowest first, each as
  // {negative, two, one}
  function automatic logic [8:0] booth(logic signed [5:0] value);
    logic [6:0] bits;
    logic [8:0] code;
    int         digit;
    bits = {value, 1'b0};
    for (int k = 0; k < 3; k++) begin
      digit = -2 * int'(bits[2*k + 2]) + int'(bits[2*k + 1]) + int'(bits[2*k]);
      code[3*k +: 3] = {digit < 0, digit == 2 || digit == -2, digit == 1 || digit == -1};
    end
    return code;
  endfunction

  logic        [23:0] tap_word   [SLOTS];
  logic        [17:0] digits25    [SLOTS];
  logic        [17:0] digits29    [SLOTS];
  logic        [23:0] word;
  logic        [17:0] digits;

  // --------------------------------------------------------------------------
  // Tap slice and coefficients
  // --------------------------------------------------------------------------

  // Slots past the lane's last tap read zero digits, so they add nothing
  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    if (j < TAP_COUNT) begin : g_tap
      assign tap_word[j] = window_slice[j*24 +: 24];
      assign digits25[j]  = {booth(ROOT25_IM[TAP_BASE + j]), booth(ROOT25_RE[TAP_BASE + j])};
      assign digits29[j]  = {booth(ROOT29_IM[TAP_BASE + j]), booth(ROOT29_RE[TAP_BASE + j])};
    end else begin : g_empty
      assign tap_word[j] = '0;
      assign digits25[j]  = '0;
      assign digits29[j]  = '0;
    end
  end

  assign word  = tap_word[tap_select];
  assign digits = root_select ? digits29[tap_select] : digits25[tap_select];

  // --------------------------------------------------------------------------
  // Operand registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_p <= '0;
      sample_q <= '0;
      digits_a <= '0;
      digits_b <= '0;
    end else begin
      sample_p <= antenna_select ? word[17:12] : word[5:0];
      sample_q <= antenna_select ? word[23:18] : word[11:6];
      digits_a <= digits[8:0];
      digits_b <= digits[17:9];
    end
  end

endmodule
