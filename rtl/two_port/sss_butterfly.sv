// ============================================================================
// sss_butterfly.sv        Derotation and radix-2 butterfly datapath
// ============================================================================

module sss_butterfly (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               advance,
  input  logic               take_u,
  input  logic               take_v,
  input  logic               derotate,
  input  logic [7:0]         twiddle_index,
  input  logic [6:0]         u_address,
  input  logic [6:0]         v_address,
  input  logic [31:0]        data0,
  input  logic [31:0]        data1,

  output logic signed [16:0] x1,
  output logic signed [13:0] y1,
  output logic signed [15:0] x2,
  output logic signed [13:0] y2,
  output logic signed [15:0] x3,
  output logic signed [13:0] y3,
  input  logic signed [30:0] p1,
  input  logic signed [29:0] p2,
  input  logic signed [29:0] p3,

  output logic               out_valid,
  output logic [6:0]         out_address,
  output logic [31:0]        out_data0,
  output logic [31:0]        out_data1,
  output logic               busy
);

  // Captured samples are 12-bit, so no component of the derotated symbol or
  // of any FFT stage exceeds 11,602 in magnitude. Differences therefore fit
  // 16 bits, and the 16-bit saturation after rounding never acts and is left
  // out.

  // --------------------------------------------------------------------------
  // Operand capture
  // --------------------------------------------------------------------------

  logic signed [15:0] u_re [2];
  logic signed [15:0] u_im [2];
  logic signed [15:0] v_re [2];
  logic signed [15:0] v_im [2];

  always_ff @(posedge clk) begin
    if (advance && take_u) begin
      u_re[0] <= $signed(data0[15:0]);
      u_im[0] <= $signed(data0[31:16]);
      u_re[1] <= $signed(data1[15:0]);
      u_im[1] <= $signed(data1[31:16]);
    end
  end

  // A derotation uses only the first of its two reads, which goes through the
  // difference path with v forced to zero.
  assign v_re[0] = derotate ? 16'sd0 : $signed(data0[15:0]);
  assign v_im[0] = derotate ? 16'sd0 : $signed(data0[31:16]);
  assign v_re[1] = derotate ? 16'sd0 : $signed(data1[15:0]);
  assign v_im[1] = derotate ? 16'sd0 : $signed(data1[31:16]);

  // --------------------------------------------------------------------------
  // Sum, difference and twiddle
  // --------------------------------------------------------------------------

  logic signed [16:0] sum_re [2];
  logic signed [16:0] sum_im [2];
  logic signed [15:0] difference_re [2];
  logic signed [15:0] difference_im [2];
  logic signed [15:0] half_re [2];
  logic signed [15:0] half_im [2];
  logic signed [15:0] diff_re [2];
  logic signed [15:0] diff_im [2];
  logic signed [16:0] diff_total [2];

  // The halved sum of two 16-bit values always fits 16 bits. It goes to the
  // write-back register as v is taken.
  for (genvar a = 0; a < 2; a++) begin : g_pair
    assign sum_re[a]        = 17'(u_re[a]) + 17'(v_re[a]);
    assign sum_im[a]        = 17'(u_im[a]) + 17'(v_im[a]);
    assign half_re[a]       = sum_re[a][16:1];
    assign half_im[a]       = sum_im[a][16:1];
    assign difference_re[a] = u_re[a] - v_re[a];
    assign difference_im[a] = u_im[a] - v_im[a];

    always_ff @(posedge clk) begin
      if (advance && take_v) begin
        diff_re[a]    <= difference_re[a];
        diff_im[a]    <= difference_im[a];
        diff_total[a] <= 17'(difference_re[a]) + 17'(difference_im[a]);
      end
    end
  end

  // Gauss form of (a + jb)(c + jd): k1 = c (a + b), k2 = a (d - c),
  // k3 = b (c + d), real part k1 - k3, imaginary part k1 + k2. Both sums
  // of twiddle components stay within 5,793 and fit 14 bits.
  logic signed [13:0] twiddle_re;
  logic signed [13:0] twiddle_im;
  logic signed [13:0] twiddle_c;
  logic signed [13:0] twiddle_d_minus_c;
  logic signed [13:0] twiddle_c_plus_d;
  logic [6:0]         pair_v_address;
  logic               pair_derotate;
  logic               pair_valid;
  logic               pair_second;

  sss_twiddle_rom u_twiddle_rom (
    .index      (twiddle_index),
    .twiddle_re (twiddle_re),
    .twiddle_im (twiddle_im)
  );

  always_ff @(posedge clk) begin
    if (advance && take_v) begin
      twiddle_c         <= twiddle_re;
      twiddle_d_minus_c <= twiddle_im - twiddle_re;
      twiddle_c_plus_d  <= twiddle_re + twiddle_im;
      pair_v_address    <= v_address;
      pair_derotate     <= derotate;
    end
  end

  // Antenna 0 enters the multiplier in the first cycle after the pair, antenna
  // 1 in the second.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid  <= 1'b0;
      pair_second <= 1'b0;
    end else if (clear) begin
      pair_valid  <= 1'b0;
      pair_second <= 1'b0;
    end else if (advance) begin
      pair_valid  <= take_v;
      pair_second <= pair_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Multiplier operands, stage 1
  // --------------------------------------------------------------------------

  logic [6:0] product_address;
  logic       product_derotate;
  logic       product_valid;
  logic       product_second;

  assign x1 = pair_second ? diff_total[1] : diff_total[0];
  assign x2 = pair_second ? diff_re[1] : diff_re[0];
  assign x3 = pair_second ? diff_im[1] : diff_im[0];
  assign y1 = twiddle_c;
  assign y2 = twiddle_d_minus_c;
  assign y3 = twiddle_c_plus_d;

  always_ff @(posedge clk) begin
    if (advance) begin
      product_address  <= pair_v_address;
      product_derotate <= pair_derotate;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid  <= 1'b0;
      product_second <= 1'b0;
    end else if (clear) begin
      product_valid  <= 1'b0;
      product_second <= 1'b0;
    end else if (advance) begin
      product_valid  <= pair_valid | pair_second;
      product_second <= pair_second;
    end
  end

  // --------------------------------------------------------------------------
  // Sum and round, stage 2
  // --------------------------------------------------------------------------

  logic signed [31:0] rounding_re;
  logic signed [31:0] rounding_im;
  logic signed [15:0] result_re;
  logic signed [15:0] result_im;
  logic [31:0]        held_word;

  // Derotation rounds at bit 10, the butterfly at bit 13
  assign rounding_re = 32'(p1) - 32'(p3) + (product_derotate ? 32'sd512 : 32'sd4096);
  assign rounding_im = 32'(p1) + 32'(p2) + (product_derotate ? 32'sd512 : 32'sd4096);
  assign result_re   = 16'(product_derotate ? (rounding_re >>> 10) : (rounding_re >>> 13));
  assign result_im   = 16'(product_derotate ? (rounding_im >>> 10) : (rounding_im >>> 13));

  always_ff @(posedge clk) begin
    if (advance && product_valid && !product_second) begin
      held_word <= {result_im, result_re};
    end
  end

  // --------------------------------------------------------------------------
  // Write-back word
  // --------------------------------------------------------------------------

  // The sum is loaded as v is taken and the product three cycles later.
  // Pairs take v two cycles apart, and after a stall the reads restart three
  // cycles late, so the two loads never meet.
  logic write_sum;
  logic write_product;

  assign write_sum     = take_v & ~derotate;
  assign write_product = product_valid & product_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (clear) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= write_sum | write_product;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && write_sum) begin
      out_address <= u_address;
      out_data0   <= {half_im[0], half_re[0]};
      out_data1   <= {half_im[1], half_re[1]};
    end else if (advance && write_product) begin
      out_address <= product_address;
      out_data0   <= held_word;
      out_data1   <= {result_im, result_re};
    end
  end

  assign busy = pair_valid | pair_second | product_valid | out_valid;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The reset is also read by the assertions' disable condition
  /* verilator lint_off SYNCASYNCNET */

  loads_apart : assert property (@(posedge clk) disable iff (!rst_n)
    !(write_sum && write_product));
  /* verilator lint_on SYNCASYNCNET */

endmodule
