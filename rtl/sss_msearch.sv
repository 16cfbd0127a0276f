// ============================================================================
// sss_msearch.sv        m-sequence shift search over 31 subcarriers
// ============================================================================

module sss_msearch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic        start_odd,
  input  logic [1:0]  nid2,
  input  logic [2:0]  z_shift,
  input  logic        take,
  input  logic [3:0]  read_group,
  input  logic [4:0]  read_index,
  input  logic [31:0] data0,
  input  logic [31:0] data1,

  output logic signed [16:0] x1,
  output logic signed [13:0] y1,
  output logic signed [15:0] x2,
  output logic signed [13:0] y2,
  output logic signed [15:0] x3,
  output logic signed [13:0] y3,
  input  logic signed [30:0] p1,
  input  logic signed [29:0] p2,
  input  logic signed [29:0] p3,

  output logic        done,
  output logic [4:0]  best_shift,
  output logic [33:0] best_metric
);

  // --------------------------------------------------------------------------
  // Sequences
  // --------------------------------------------------------------------------

  // Bit i holds x(i) of s~, c~ and z~ (3GPP TS 36.211, Physical channels and
  // modulation, section 6.11.2.1). The +/-1 value is 1 - 2 x(i). Bit 31 is
  // padding, since every index stays below 31.
  localparam logic [31:0] X_S = 32'h5763_e690;
  localparam logic [31:0] X_C = 32'h4b3e_3750;
  localparam logic [31:0] X_Z = 32'h6a45_f670;

  localparam int LANES = 2;

  // With 12-bit captured samples, Parseval and Cauchy-Schwarz keep a sum of
  // 31 terms within 64,709 and a metric below 2^33, the rounding of every
  // stage included. Both widths leave a factor of two above that.
  localparam int SUM_BITS    = 18;
  localparam int METRIC_BITS = 34;

  function automatic logic [4:0] step31(input logic [4:0] value, input logic [4:0] step);
    logic [5:0] total;
    total = 6'(value) + 6'(step);
    step31 = (total >= 6'd31) ? 5'(total - 6'd31) : total[4:0];
  endfunction

  // --------------------------------------------------------------------------
  // Descrambling
  // --------------------------------------------------------------------------

  // Read r of a search is subcarrier i = r mod 31 of group r / 31, given as
  // read_index and read_group.
  logic       odd;
  logic [4:0] scramble_index;
  logic [4:0] z_index;
  logic       negate_common;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd            <= 1'b0;
      scramble_index <= 5'd0;
      z_index        <= 5'd0;
    end else if (start) begin
      odd            <= start_odd;
      scramble_index <= start_odd ? 5'(nid2) + 5'd3 : 5'(nid2);
      z_index        <= 5'(z_shift);
    end else if (take) begin
      scramble_index <= step31(scramble_index, 5'd1);
      z_index        <= step31(z_index, 5'd1);
    end
  end

  assign negate_common = X_C[scramble_index] ^ (odd & X_Z[z_index]);

  // --------------------------------------------------------------------------
  // Shift lanes
  // --------------------------------------------------------------------------

  // Lane s tests the shifts m = s, s+2, s+4 and so on, each over 31
  // consecutive reads, so one read serves two shifts and a search takes 496
  // reads. Lane 1 starts four reads after lane 0, so the sums finish at least
  // four reads apart and in ascending m, and one squarer serves both.
  logic signed [SUM_BITS-1:0] lane_sum [LANES][4];
  logic                       lane_finish [LANES];

  // Range check only, never read by the logic
  logic signed [SUM_BITS-1:0] lane_next [LANES][4];
  logic signed [SUM_BITS:0]   lane_exact [LANES][4];
  logic                       lane_counted [LANES];

  for (genvar s = 0; s < LANES; s++) begin : g_lane
    localparam int SHIFTS     = (32 - s) / 2;
    localparam int FIRST_READ = 4 * s;
    localparam int END_READ   = FIRST_READ + 31 * SHIFTS;
    localparam int LAST_INDEX = (FIRST_READ + 30) % 31;

    logic [4:0]                 sequence_index;
    logic                       active;
    logic                       first;
    logic                       last;
    logic                       negate;
    logic signed [SUM_BITS-1:0] total [4];
    logic signed [SUM_BITS-1:0] base [4];
    logic signed [SUM_BITS-1:0] sum_next [4];
    logic signed [15:0]         component [4];

    // Lane 1 idles through the first four reads. Its last shift ends at read
    // 468, and what it adds after that is never squared.
    if (FIRST_READ == 0) begin : g_from_start
      assign active = 1'b1;
    end else begin : g_delayed
      assign active = (read_group != 4'd0) || (read_index >= 5'(FIRST_READ));
    end
    assign first  = read_index == 5'(FIRST_READ);
    assign last   = read_index == 5'(LAST_INDEX);
    assign negate = negate_common ^ X_S[sequence_index];

    assign lane_finish[s]  = take & active & last;
    assign lane_counted[s] = active && (10'(read_group) * 10'd31 + 10'(read_index) < 10'(END_READ));

    // Sequence index (subcarrier + m) mod 31
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sequence_index <= 5'd0;
      end else if (start) begin
        sequence_index <= 5'(s);
      end else if (take) begin
        sequence_index <= step31(sequence_index, (active && last) ? 5'd3 : 5'd1);
      end
    end

    assign component[0] = $signed(data0[15:0]);
    assign component[1] = $signed(data0[31:16]);
    assign component[2] = $signed(data1[15:0]);
    assign component[3] = $signed(data1[31:16]);

    for (genvar c = 0; c < 4; c++) begin : g_component
      assign base[c]     = first ? '0 : total[c];
      assign sum_next[c] = negate ? base[c] - SUM_BITS'(component[c]) : base[c] + SUM_BITS'(component[c]);

      always_ff @(posedge clk) begin
        if (take) begin
          total[c] <= sum_next[c];
        end
      end

      assign lane_sum[s][c]   = total[c];
      assign lane_next[s][c]  = sum_next[c];
      assign lane_exact[s][c] = negate ? (SUM_BITS+1)'(base[c]) - (SUM_BITS+1)'(component[c])
                                       : (SUM_BITS+1)'(base[c]) + (SUM_BITS+1)'(component[c]);
    end
  end

  // --------------------------------------------------------------------------
  // Finished sums
  // --------------------------------------------------------------------------

  // At most one lane finishes per read. The finished sum is taken from the
  // register after its last term, one cycle later.
  logic                       finish_pending;
  logic                       finish_second;
  logic signed [SUM_BITS-1:0] finished [4];
  logic [4:0]                 finish_shift;
  logic                       square_busy;
  logic [1:0]                 square_count;
  logic signed [SUM_BITS-1:0] square_operand [4];
  logic [4:0]                 square_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_pending <= 1'b0;
      finish_second  <= 1'b0;
    end else if (clear || start) begin
      finish_pending <= 1'b0;
      finish_second  <= 1'b0;
    end else begin
      finish_pending <= lane_finish[0] | lane_finish[1];
      finish_second  <= lane_finish[1];
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      finished[c] = finish_second ? lane_sum[1][c] : lane_sum[0][c];
    end
  end

  // --------------------------------------------------------------------------
  // Squarer
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_shift <= 5'd0;
      square_busy  <= 1'b0;
      square_count <= 2'd0;
    end else if (clear || start) begin
      finish_shift <= 5'd0;
      square_busy  <= 1'b0;
      square_count <= 2'd0;
    end else if (finish_pending) begin
      finish_shift <= finish_shift + 5'd1;
      square_busy  <= 1'b1;
      square_count <= 2'd0;
    end else if (square_busy) begin
      square_busy  <= square_count != 2'd3;
      square_count <= square_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (finish_pending) begin
      square_operand <= finished;
      square_shift   <= finish_shift;
    end else if (square_busy) begin
      square_operand[0] <= square_operand[1];
      square_operand[1] <= square_operand[2];
      square_operand[2] <= square_operand[3];
    end
  end

  // A square is formed from three products of the shared multiplier:
  // (1024 h + l)^2 = h^2 2^20 + h l 2^11 + l^2, l unsigned.
  logic signed [SUM_BITS-11:0] operand_high;
  logic        [9:0]           operand_low;
  logic                        square_valid;
  logic                        square_first;
  logic                        square_last;
  logic [4:0]                  square_tag;
  logic [METRIC_BITS-1:0]      square;

  assign operand_high = square_operand[0][SUM_BITS-1:10];
  assign operand_low  = square_operand[0][9:0];

  assign x1 = 17'(operand_high);
  assign y1 = 14'(operand_high);
  assign x2 = 16'(operand_high);
  assign y2 = $signed({4'd0, operand_low});
  assign x3 = $signed({6'd0, operand_low});
  assign y3 = $signed({4'd0, operand_low});

  always_ff @(posedge clk) begin
    if (square_busy) begin
      square_tag <= square_shift;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_first <= 1'b0;
      square_last  <= 1'b0;
    end else if (clear || start) begin
      square_valid <= 1'b0;
      square_first <= 1'b0;
      square_last  <= 1'b0;
    end else begin
      square_valid <= square_busy;
      square_first <= square_busy & (square_count == 2'd0);
      square_last  <= square_busy & (square_count == 2'd3);
    end
  end

  assign square = METRIC_BITS'(p1 <<< 20) + METRIC_BITS'(p2 <<< 11) + METRIC_BITS'(p3);

  // --------------------------------------------------------------------------
  // Metric and maximum
  // --------------------------------------------------------------------------

  logic [METRIC_BITS-1:0] metric;
  logic                   metric_valid;
  logic [4:0]             metric_shift;

  always_ff @(posedge clk) begin
    if (square_valid) begin
      metric <= (square_first ? '0 : metric) + square;
    end
    if (square_valid && square_last) begin
      metric_shift <= square_tag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_valid <= 1'b0;
    end else if (clear || start) begin
      metric_valid <= 1'b0;
    end else begin
      metric_valid <= square_valid & square_last;
    end
  end

  // Range check only, never read by the logic
  logic [63:0] metric_exact;

  assign metric_exact = (square_first ? 64'd0 : 64'(metric)) + 64'(p1 <<< 20) + 64'(p2 <<< 11) + 64'(p3);

  // A tie keeps the lower shift, which was seen first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done        <= 1'b0;
      best_shift  <= 5'd0;
      best_metric <= '0;
    end else if (clear || start) begin
      done        <= 1'b0;
      best_shift  <= 5'd0;
      best_metric <= '0;
    end else if (metric_valid) begin
      if (metric_shift == 5'd0 || metric > best_metric) begin
        best_shift  <= metric_shift;
        best_metric <= metric;
      end
      done <= metric_shift == 5'd30;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The reset is also read by the assertions' disable condition
  /* verilator lint_off SYNCASYNCNET */

  // The squarer is free when the next sum finishes
  squarer_free : assert property (@(posedge clk) disable iff (!rst_n)
    finish_pending |-> !square_busy || square_count == 2'd3);

  // No partial sum or metric leaves the range that its width was chosen for
  for (genvar s = 0; s < LANES; s++) begin : g_sum_range
    for (genvar c = 0; c < 4; c++) begin : g_component
      sum_in_range : assert property (@(posedge clk) disable iff (!rst_n)
        take && lane_counted[s] |-> lane_exact[s][c] == (SUM_BITS+1)'(lane_next[s][c]));
    end
  end

  metric_in_range : assert property (@(posedge clk) disable iff (!rst_n)
    square_valid |-> metric_exact < (64'd1 << METRIC_BITS));
  /* verilator lint_on SYNCASYNCNET */

endmodule
