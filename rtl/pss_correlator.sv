// ============================================================================
// pss_correlator.sv        Lane array, sequencer and segment sums
// ============================================================================

module pss_correlator #(
  parameter int LANES = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             search_abort,

  input  logic [3071:0]    window_taps,

  // Hypothesis from the intake
  input  logic             hyp_start,
  input  logic [12:0]      hyp_position,
  input  logic [3:0]       hyp_halfframe,
  input  logic             hyp_sample,
  input  logic             hyp_first,
  input  logic             hyp_rank,
  input  logic             hyp_last,
  output logic             window_hold,

  // Segment sums, element antenna * 4 + segment
  output logic             sum_valid,
  output logic [1:0]       sum_phase,
  output logic [12:0]      sum_position,
  output logic [3:0]       sum_halfframe,
  output logic             sum_sample,
  output logic             sum_first,
  output logic             sum_rank,
  output logic             sum_last,
  output logic [7:0][16:0] sum25_re,
  output logic [7:0][16:0] sum25_im,
  output logic [7:0][16:0] sum29_re,
  output logic [7:0][16:0] sum29_im,
  output logic [7:0][16:0] sum34_re,
  output logic [7:0][16:0] sum34_im
);

  localparam int         TAPS          = (128 + LANES - 1) / LANES;
  localparam int         SEGMENT_LANES = LANES / 4;
  localparam int         GROUPS        = LANES / 4;
  localparam logic [3:0] LAST_TAP      = 4'(TAPS - 1);

  import pss_coeffs_pkg::*;

  // --------------------------------------------------------------------------
  // Sum widths and Booth rows
  // --------------------------------------------------------------------------

  // Range of c x over the 6-bit samples x
  function automatic int term_low(int c);
    return c >= 0 ? -32 * c : 31 * c;
  endfunction

  function automatic int term_high(int c);
    return c >= 0 ? 31 * c : -32 * c;
  endfunction

  function automatic int range_width(int low, int high);
    int width;
    width = 1;
    while (low < -(1 << (width - 1)) || high >= (1 << (width - 1))) begin
      width++;
    end
    return width;
  endfunction

  // Widest segment sum of one real product (AP, BQ, BP or AQ) of either root
  function automatic int product_width();
    int width;
    width = 1;
    for (int s = 0; s < 4; s++) begin
      for (int part = 0; part < 4; part++) begin
        int low;
        int high;
        int c;
        low  = 0;
        high = 0;
        for (int t = 32 * s; t < 32 * s + 32; t++) begin
          case (part)
            0:       c = int'(ROOT25_RE[t]);
            1:       c = int'(ROOT25_IM[t]);
            2:       c = int'(ROOT29_RE[t]);
            default: c = int'(ROOT29_IM[t]);
          endcase
          low  += term_low(c);
          high += term_high(c);
        end
        if (range_width(low, high) > width) width = range_width(low, high);
      end
    end
    return width;
  endfunction

  // Widest component of a segment sum of root 25, 29 or 34
  function automatic int sum_width();
    int width;
    width = 1;
    for (int s = 0; s < 4; s++) begin
      for (int root = 0; root < 2; root++) begin
        for (int sign = -1; sign <= 1; sign += 2) begin
          int low;
          int high;
          int a;
          int b;
          low  = 0;
          high = 0;
          for (int t = 32 * s; t < 32 * s + 32; t++) begin
            a = root == 0 ? int'(ROOT25_RE[t]) : int'(ROOT29_RE[t]);
            b = root == 0 ? int'(ROOT25_IM[t]) : int'(ROOT29_IM[t]);
            low  += term_low(a) + term_low(sign * b);
            high += term_high(a) + term_high(sign * b);
          end
          if (range_width(low, high) > width) width = range_width(low, high);
        end
      end
    end
    return width;
  endfunction

  localparam int PRODUCT_WIDTH = product_width();
  localparam int SUM_WIDTH     = sum_width();

  // Row k of a product: Booth digit k {negative, two, one} times the sample,
  // inverted when negative, at weight 4^k. Its sign bit is flipped instead of
  // extended, which adds 64 x 4^k, and the negative bit of digit k - 1 fills
  // the two free bits below. The three rows of a lane therefore add 1,344
  // more than the product, less the negative bit of digit 2.
  function automatic logic [PRODUCT_WIDTH-1:0] booth_row(logic [2:0][2:0] digits,
                                                         logic signed [5:0] sample,
                                                         int k);
    logic [6:0] magnitude;
    logic [6:0] row;
    logic [2:0] below;
    magnitude = digits[k][0] ? {sample[5], sample} : digits[k][1] ? {sample, 1'b0} : '0;
    row       = magnitude ^ {7{digits[k][2]}};
    below     = {digits[1][2], digits[0][2], 1'b0};
    return (PRODUCT_WIDTH'({~row[6], row[5:0]}) << (2 * k))
         | ((PRODUCT_WIDTH'(below[k]) << (2 * k)) >> 2);
  endfunction

  // A phase sum starts from this value, which cancels the row offset of its
  // TAPS cycles
  localparam logic [PRODUCT_WIDTH-1:0] ROW_OFFSET = PRODUCT_WIDTH'(-TAPS * SEGMENT_LANES * 1344);

  // Sequencer
  logic             seq_valid;
  logic [1:0]       seq_phase;
  logic [3:0]       seq_tap;
  logic             seq_valid_next;
  logic [1:0]       seq_phase_next;
  logic [3:0]       seq_tap_next;
  logic             phase_end;
  logic             hypothesis_end;

  // Lane control, one copy per group of four lanes
  logic [GROUPS-1:0]       group_valid;
  logic [GROUPS-1:0][3:0]  group_tap;
  logic [GROUPS-1:0]       group_root;
  logic [GROUPS-1:0]       group_antenna;
  logic [GROUPS-1:0]       group_clear;
  logic [GROUPS-1:0]       group_busy;
  logic [GROUPS-1:0]       lane_clk;

  // Phase completion
  logic             last_a;
  logic [1:0]       phase_a;
  logic             done_b;
  logic [1:0]       phase_b;
  logic [3:0]       slot_write;

  // Hypothesis tag
  logic [12:0]      tag_position;
  logic [3:0]       tag_halfframe;
  logic             tag_sample;
  logic             tag_first;
  logic             tag_rank;
  logic             tag_last;

  // Lane operands and segment sums
  logic signed [5:0]               lane_p [LANES];
  logic signed [5:0]               lane_q [LANES];
  logic [2:0][2:0]                 lane_a [LANES];
  logic [2:0][2:0]                 lane_b [LANES];
  logic signed [PRODUCT_WIDTH-1:0] segment_ap [4];
  logic signed [PRODUCT_WIDTH-1:0] segment_bq [4];
  logic signed [PRODUCT_WIDTH-1:0] segment_bp [4];
  logic signed [PRODUCT_WIDTH-1:0] segment_aq [4];
  logic signed [SUM_WIDTH-1:0]     direct_re [4];
  logic signed [SUM_WIDTH-1:0]     direct_im [4];
  logic signed [SUM_WIDTH-1:0]     conjugate_re [4];
  logic signed [SUM_WIDTH-1:0]     conjugate_im [4];

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  // Phases in order: root 25 antenna 0, root 25 antenna 1, root 29 antenna 0,
  // root 29 antenna 1. Each phase runs every tap slot of the lanes once.
  assign phase_end      = seq_tap == LAST_TAP;
  assign hypothesis_end = seq_valid && phase_end && seq_phase == 2'd3;

  always_comb begin
    seq_valid_next = seq_valid;
    seq_phase_next = seq_phase;
    seq_tap_next   = seq_tap;

    if (seq_valid) begin
      if (phase_end) begin
        seq_tap_next   = '0;
        seq_phase_next = seq_phase + 2'd1;
        seq_valid_next = seq_phase != 2'd3;
      end else begin
        seq_tap_next = seq_tap + 4'd1;
      end
    end

    if (hyp_start) begin
      seq_valid_next = 1'b1;
      seq_phase_next = '0;
      seq_tap_next   = '0;
    end

    if (search_abort) begin
      seq_valid_next = 1'b0;
    end
  end

  // The window may take the next sample at the edge that ends the last tap
  // cycle, because the lanes register their operands at that same edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_valid   <= 1'b0;
      seq_phase   <= '0;
      seq_tap     <= '0;
      window_hold <= 1'b0;
    end else begin
      seq_valid   <= seq_valid_next;
      seq_phase   <= seq_phase_next;
      seq_tap     <= seq_tap_next;
      window_hold <= seq_valid_next && !(seq_phase_next == 2'd3 && seq_tap_next == LAST_TAP);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_position  <= '0;
      tag_halfframe <= '0;
      tag_sample    <= 1'b0;
      tag_first     <= 1'b0;
      tag_rank      <= 1'b0;
      tag_last      <= 1'b0;
    end else if (hyp_start) begin
      tag_position  <= hyp_position;
      tag_halfframe <= hyp_halfframe;
      tag_sample    <= hyp_sample;
      tag_first     <= hyp_first;
      tag_rank      <= hyp_rank;
      tag_last      <= hyp_last;
    end
  end

  // --------------------------------------------------------------------------
  // Lane groups
  // --------------------------------------------------------------------------

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_valid[g]   <= 1'b0;
        group_tap[g]     <= '0;
        group_root[g]    <= 1'b0;
        group_antenna[g] <= 1'b0;
        group_clear[g]   <= 1'b0;
        group_busy[g]    <= 1'b0;
      end else begin
        group_valid[g]   <= seq_valid_next;
        group_tap[g]     <= seq_tap_next;
        group_root[g]    <= seq_phase_next[1];
        group_antenna[g] <= seq_phase_next[0];
        group_clear[g]   <= group_valid[g] && group_tap[g] == 4'd0;
        group_busy[g]    <= group_valid[g];
      end
    end

    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (group_valid[g] || group_busy[g]),
      .test_enable (test_enable),
      .gated_clk   (lane_clk[g])
    );
  end

  // Lane l of segment s owns taps 32s + TAPS*l onwards, so the last lane of
  // a segment may own fewer than TAPS. The four accumulators of a segment
  // (AP, BQ, BP, AQ) add one product of each of its lanes every cycle.
  for (genvar s = 0; s < 4; s++) begin : g_segment
    localparam int FIRST_GROUP = s * SEGMENT_LANES / 4;

    logic        [PRODUCT_WIDTH-1:0] next_ap;
    logic        [PRODUCT_WIDTH-1:0] next_bq;
    logic        [PRODUCT_WIDTH-1:0] next_bp;
    logic        [PRODUCT_WIDTH-1:0] next_aq;
    logic signed [PRODUCT_WIDTH-1:0] sum_ap;
    logic signed [PRODUCT_WIDTH-1:0] sum_bq;
    logic signed [PRODUCT_WIDTH-1:0] sum_bp;
    logic signed [PRODUCT_WIDTH-1:0] sum_aq;

    for (genvar l = 0; l < SEGMENT_LANES; l++) begin : g_lane
      localparam int LANE      = s * SEGMENT_LANES + l;
      localparam int GROUP     = LANE / 4;
      localparam int TAP_BASE  = 32 * s + TAPS * l;
      localparam int TAP_COUNT = (32 - TAPS * l < TAPS) ? 32 - TAPS * l : TAPS;

      correlator_lane #(
        .TAP_BASE  (TAP_BASE),
        .TAP_COUNT (TAP_COUNT)
      ) u_lane (
        .clk            (lane_clk[GROUP]),
        .rst_n          (rst_n),
        .tap_select     (group_tap[GROUP]),
        .root_select    (group_root[GROUP]),
        .antenna_select (group_antenna[GROUP]),
        .window_slice   (window_taps[TAP_BASE*24 +: TAP_COUNT*24]),
        .sample_p       (lane_p[LANE]),
        .sample_q       (lane_q[LANE]),
        .digits_a       (lane_a[LANE]),
        .digits_b       (lane_b[LANE])
      );
    end

    // Three rows per lane and the negative bit of its last digit
    always_comb begin
      next_ap = group_clear[FIRST_GROUP] ? ROW_OFFSET : sum_ap;
      next_bq = group_clear[FIRST_GROUP] ? ROW_OFFSET : sum_bq;
      next_bp = group_clear[FIRST_GROUP] ? ROW_OFFSET : sum_bp;
      next_aq = group_clear[FIRST_GROUP] ? ROW_OFFSET : sum_aq;
      for (int l = s * SEGMENT_LANES; l < (s + 1) * SEGMENT_LANES; l++) begin
        for (int k = 0; k < 3; k++) begin
          next_ap = next_ap + booth_row(lane_a[l], lane_p[l], k);
          next_bq = next_bq + booth_row(lane_b[l], lane_q[l], k);
          next_bp = next_bp + booth_row(lane_b[l], lane_p[l], k);
          next_aq = next_aq + booth_row(lane_a[l], lane_q[l], k);
        end
        next_ap = next_ap + (PRODUCT_WIDTH'(lane_a[l][2][2]) << 4);
        next_bq = next_bq + (PRODUCT_WIDTH'(lane_b[l][2][2]) << 4);
        next_bp = next_bp + (PRODUCT_WIDTH'(lane_b[l][2][2]) << 4);
        next_aq = next_aq + (PRODUCT_WIDTH'(lane_a[l][2][2]) << 4);
      end
    end

    // The accumulators also run in the cycle before a hypothesis; the clear
    // of its first tap discards that sum. A partial sum may wrap, and the
    // phase sum still ends exact, because it fits PRODUCT_WIDTH. Every group
    // gate has the same enable, so the gate of the segment's first lane
    // clocks them.
    always_ff @(posedge lane_clk[FIRST_GROUP] or negedge rst_n) begin
      if (!rst_n) begin
        sum_ap <= '0;
        sum_bq <= '0;
        sum_bp <= '0;
        sum_aq <= '0;
      end else begin
        sum_ap <= next_ap;
        sum_bq <= next_bq;
        sum_bp <= next_bp;
        sum_aq <= next_aq;
      end
    end

    assign segment_ap[s] = sum_ap;
    assign segment_bq[s] = sum_bq;
    assign segment_bp[s] = sum_bp;
    assign segment_aq[s] = sum_aq;
  end

  // --------------------------------------------------------------------------
  // Phase completion
  // --------------------------------------------------------------------------

  // A phase's accumulators are complete in the cycle while done_b is high
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_a    <= 1'b0;
      phase_a   <= '0;
      done_b    <= 1'b0;
      phase_b   <= '0;
      sum_valid <= 1'b0;
      sum_phase <= '0;
    end else begin
      last_a    <= seq_valid && phase_end && !search_abort;
      phase_a   <= seq_phase;
      done_b    <= last_a && !search_abort;
      phase_b   <= phase_a;
      sum_valid <= done_b && !search_abort;
      sum_phase <= phase_b;
    end
  end

  // The tag moves on with the first phase, before the next hypothesis can
  // replace it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_position  <= '0;
      sum_halfframe <= '0;
      sum_sample    <= 1'b0;
      sum_first     <= 1'b0;
      sum_rank      <= 1'b0;
      sum_last      <= 1'b0;
    end else if (done_b && phase_b == 2'd0) begin
      sum_position  <= tag_position;
      sum_halfframe <= tag_halfframe;
      sum_sample    <= tag_sample;
      sum_first     <= tag_first;
      sum_rank      <= tag_rank;
      sum_last      <= tag_last;
    end
  end

  // --------------------------------------------------------------------------
  // Segment sums
  // --------------------------------------------------------------------------

  // Root 25 and root 29 take the direct form, root 34 the conjugate
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      direct_re[s]    = SUM_WIDTH'(segment_ap[s]) - SUM_WIDTH'(segment_bq[s]);
      direct_im[s]    = SUM_WIDTH'(segment_bp[s]) + SUM_WIDTH'(segment_aq[s]);
      conjugate_re[s] = SUM_WIDTH'(segment_ap[s]) + SUM_WIDTH'(segment_bq[s]);
      conjugate_im[s] = SUM_WIDTH'(segment_aq[s]) - SUM_WIDTH'(segment_bp[s]);
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_slot_write
    assign slot_write[p] = done_b && phase_b == 2'(p);
  end

  // One clock gate per phase slot replaces the load enables
  for (genvar a = 0; a < 2; a++) begin : g_antenna
    logic               root25_clk;
    logic               root29_clk;
    logic signed [SUM_WIDTH-1:0] root25_re [4];
    logic signed [SUM_WIDTH-1:0] root25_im [4];
    logic signed [SUM_WIDTH-1:0] root29_re [4];
    logic signed [SUM_WIDTH-1:0] root29_im [4];
    logic signed [SUM_WIDTH-1:0] root34_re [4];
    logic signed [SUM_WIDTH-1:0] root34_im [4];

    clock_gate u_root25_gate (
      .clk         (clk),
      .enable      (slot_write[a]),
      .test_enable (test_enable),
      .gated_clk   (root25_clk)
    );

    clock_gate u_root29_gate (
      .clk         (clk),
      .enable      (slot_write[2 + a]),
      .test_enable (test_enable),
      .gated_clk   (root29_clk)
    );

    always_ff @(posedge root25_clk or negedge rst_n) begin
      if (!rst_n) begin
        root25_re <= '{default: '0};
        root25_im <= '{default: '0};
      end else begin
        root25_re <= direct_re;
        root25_im <= direct_im;
      end
    end

    always_ff @(posedge root29_clk or negedge rst_n) begin
      if (!rst_n) begin
        root29_re <= '{default: '0};
        root29_im <= '{default: '0};
        root34_re <= '{default: '0};
        root34_im <= '{default: '0};
      end else begin
        root29_re <= direct_re;
        root29_im <= direct_im;
        root34_re <= conjugate_re;
        root34_im <= conjugate_im;
      end
    end

    for (genvar s = 0; s < 4; s++) begin : g_out
      assign sum25_re[a*4 + s] = 17'(root25_re[s]);
      assign sum25_im[a*4 + s] = 17'(root25_im[s]);
      assign sum29_re[a*4 + s] = 17'(root29_re[s]);
      assign sum29_im[a*4 + s] = 17'(root29_im[s]);
      assign sum34_re[a*4 + s] = 17'(root34_re[s]);
      assign sum34_im[a*4 + s] = 17'(root34_im[s]);
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The reset is also read by the assertions' disable condition
  /* verilator lint_off SYNCASYNCNET */

  lanes_legal : assert property (@(posedge clk) LANES == 12 || LANES == 16 || LANES == 20 || LANES == 24);

  // A new hypothesis may only start in the last tap cycle of the previous one
  start_when_free : assert property (@(posedge clk) disable iff (!rst_n)
    hyp_start |-> !seq_valid || hypothesis_end);

  // The accumulators start a phase from ROW_OFFSET, which is right only if
  // every phase adds exactly TAPS cycles: the taps run 0 to TAPS - 1 without
  // a gap, and a phase starts only at tap 0.
  // A reset or an abort may cut a phase, and its sums are then discarded.
  phase_length : assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n) && $past(group_valid[0]) && $past(group_tap[0]) != 4'(TAPS - 1) && !$past(search_abort)
      |-> group_valid[0] && group_tap[0] == $past(group_tap[0]) + 4'd1);

  phase_start : assert property (@(posedge clk) disable iff (!rst_n)
    group_valid[0] && !$past(group_valid[0]) |-> group_tap[0] == 4'd0);
  /* verilator lint_on SYNCASYNCNET */

  sums_fit : assert property (@(posedge clk) PRODUCT_WIDTH <= SUM_WIDTH && SUM_WIDTH <= 17);

endmodule
