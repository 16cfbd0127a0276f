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
  input  logic                      clear,

  input  logic [TAP_COUNT*24-1:0]   window_slice,

  output logic signed [14:0]        sum_ap,
  output logic signed [14:0]        sum_bq,
  output logic signed [14:0]        sum_bp,
  output logic signed [14:0]        sum_aq
);

  import pss_coeffs_pkg::*;

  localparam int SLOTS = 16;

  logic        [23:0] tap_word   [SLOTS];
  logic        [11:0] coeff25    [SLOTS];
  logic        [11:0] coeff29    [SLOTS];
  logic        [23:0] word;
  logic        [11:0] coeff;

  logic signed [5:0]  sample_p;
  logic signed [5:0]  sample_q;
  logic signed [5:0]  coeff_a;
  logic signed [5:0]  coeff_b;

  logic signed [11:0] product_ap;
  logic signed [11:0] product_bq;
  logic signed [11:0] product_bp;
  logic signed [11:0] product_aq;

  // --------------------------------------------------------------------------
  // Tap slice and coefficients
  // --------------------------------------------------------------------------

  // Slots past the lane's last tap read zero coefficients, so they add nothing
  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    if (j < TAP_COUNT) begin : g_tap
      assign tap_word[j] = window_slice[j*24 +: 24];
      assign coeff25[j]  = {ROOT25_IM[TAP_BASE + j], ROOT25_RE[TAP_BASE + j]};
      assign coeff29[j]  = {ROOT29_IM[TAP_BASE + j], ROOT29_RE[TAP_BASE + j]};
    end else begin : g_empty
      assign tap_word[j] = '0;
      assign coeff25[j]  = '0;
      assign coeff29[j]  = '0;
    end
  end

  assign word  = tap_word[tap_select];
  assign coeff = root_select ? coeff29[tap_select] : coeff25[tap_select];

  // --------------------------------------------------------------------------
  // Operand registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_p <= '0;
      sample_q <= '0;
      coeff_a  <= '0;
      coeff_b  <= '0;
    end else begin
      sample_p <= antenna_select ? word[17:12] : word[5:0];
      sample_q <= antenna_select ? word[23:18] : word[11:6];
      coeff_a  <= coeff[5:0];
      coeff_b  <= coeff[11:6];
    end
  end

  // --------------------------------------------------------------------------
  // Products and accumulators
  // --------------------------------------------------------------------------

  assign product_ap = coeff_a * sample_p;
  assign product_bq = coeff_b * sample_q;
  assign product_bp = coeff_b * sample_p;
  assign product_aq = coeff_a * sample_q;

  // The accumulators also run in the cycle before a hypothesis; the clear of
  // its first tap discards that sum.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_ap <= '0;
      sum_bq <= '0;
      sum_bp <= '0;
      sum_aq <= '0;
    end else if (clear) begin
      sum_ap <= 15'(product_ap);
      sum_bq <= 15'(product_bq);
      sum_bp <= 15'(product_bp);
      sum_aq <= 15'(product_aq);
    end else begin
      sum_ap <= sum_ap + 15'(product_ap);
      sum_bq <= sum_bq + 15'(product_bq);
      sum_bp <= sum_bp + 15'(product_bp);
      sum_aq <= sum_aq + 15'(product_aq);
    end
  end

endmodule
