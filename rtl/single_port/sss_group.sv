// ============================================================================
// sss_group.sv        Derotation and paired radix-2 stage datapath
// ============================================================================

module sss_group (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               derotate,
  input  logic               single,

  // Returned reads
  input  logic [31:0]        data0,
  input  logic [31:0]        data1,
  input  logic               load_word,
  input  logic [1:0]         load_position,
  input  logic               group_early,
  input  logic               sample_start,
  input  logic [5:0]         group_twiddle,
  input  logic               group_buffer,
  input  logic [7:0]         sample_twiddle,
  input  logic [2:0]         sample_entry,

  // Shared multiplier
  output logic signed [16:0] x1,
  output logic signed [13:0] y1,
  output logic signed [15:0] x2,
  output logic signed [13:0] y2,
  output logic signed [15:0] x3,
  output logic signed [13:0] y3,
  input  logic signed [30:0] p1,
  input  logic signed [29:0] p2,
  input  logic signed [29:0] p3,

  // Results for write-back
  output logic [7:0]         entry_ready,
  input  logic               entry_taken,
  input  logic [2:0]         entry_index,
  output logic [31:0]        entry_data0,
  output logic [31:0]        entry_data1
);

  // Captured samples are 12-bit, so no component of the derotated symbol or
  // of any FFT stage exceeds 11,602 in magnitude. Differences therefore fit
  // 16 bits, and the 16-bit saturation after rounding never acts and is left
  // out.

  typedef struct packed {
    logic signed [15:0] im;
    logic signed [15:0] re;
  } word_t;

  typedef struct packed {
    logic signed [15:0] im;
    logic signed [15:0] re;
  } operand_t;

  function automatic word_t half_sum(input word_t u, input word_t v);
    logic signed [16:0] sum_re;
    logic signed [16:0] sum_im;
    sum_re      = 17'(u.re) + 17'(v.re);
    sum_im      = 17'(u.im) + 17'(v.im);
    half_sum.re = sum_re[16:1];
    half_sum.im = sum_im[16:1];
  endfunction

  function automatic operand_t difference(input word_t u, input word_t v);
    difference.re = u.re - v.re;
    difference.im = u.im - v.im;
  endfunction

  // --------------------------------------------------------------------------
  // Group buffer
  // --------------------------------------------------------------------------

  // A group is the words i, i + h/2, i + h and i + 3h/2 (positions 0 to 3)
  // and arrives in the order 0, 2, 1, 3. The last one is used straight from
  // the read register.
  word_t held [3][2];
  word_t last [2];

  assign last[0] = data0;
  assign last[1] = data1;

  always_ff @(posedge clk) begin
    if (load_word) begin
      held[load_position][0] <= data0;
      held[load_position][1] <= data1;
    end
  end

  // --------------------------------------------------------------------------
  // Program steps
  // --------------------------------------------------------------------------

  // A group takes ten steps, from early (-1) to 8, and the multiplier in
  // steps 0 to 7. The next group starts no sooner than eight steps later, so
  // two groups overlap only in steps whose registers they do not share. A
  // derotation sample takes its word in step 0, the multiplier in steps 1 and
  // 2, and is finished in step 3.
  logic [8:0] step;
  logic [8:0] step_buffer;
  logic [2:0] sample_step;
  logic [2:0] sample_slot [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step        <= 9'd0;
      sample_step <= 3'd0;
    end else if (clear) begin
      step        <= 9'd0;
      sample_step <= 3'd0;
    end else begin
      step        <= {step[7:0], group_early};
      sample_step <= {sample_step[1:0], sample_start};
    end
  end

  always_ff @(posedge clk) begin
    step_buffer    <= {step_buffer[7:0], group_buffer};
    sample_slot[0] <= sample_entry;
    for (int k = 1; k < 3; k++) begin
      sample_slot[k] <= sample_slot[k - 1];
    end
  end

  // Step s of a group is step[s]. Its early step, a cycle before the last
  // word arrives, is group_early itself.
  logic s_early;
  logic s0;
  logic s1;
  logic s2;
  logic s3;
  logic s4;
  logic s5;
  logic s6;
  logic s7;
  logic s8;
  logic b1;
  logic b4;
  logic b5;
  logic b6;
  logic b7;
  logic b8;

  assign s_early = group_early;
  assign s0      = step[0];
  assign s1      = step[1];
  assign s2      = step[2];
  assign s3      = step[3];
  assign s4      = step[4];
  assign s5      = step[5];
  assign s6      = step[6];
  assign s7      = step[7];
  assign s8      = step[8];
  assign b1      = step_buffer[1];
  assign b4      = step_buffer[4];
  assign b5      = step_buffer[5];
  assign b6      = step_buffer[6];
  assign b7      = step_buffer[7];
  assign b8      = step_buffer[8];

  // --------------------------------------------------------------------------
  // Twiddles
  // --------------------------------------------------------------------------

  // Stage s uses T1 for the pair (0, 2) and T1 + 64 for (1, 3), stage s + 1
  // uses 2 T1 for both of its pairs. A lone stage 7 uses W(0) throughout.
  logic [5:0]         base;
  logic               twiddle_load;
  logic [7:0]         twiddle_index;
  logic signed [13:0] twiddle_re;
  logic signed [13:0] twiddle_im;
  logic signed [13:0] twiddle_c;
  logic signed [13:0] twiddle_d_minus_c;
  logic signed [13:0] twiddle_c_plus_d;

  always_ff @(posedge clk) begin
    if (s_early) begin
      base <= group_twiddle;
    end
  end

  always_comb begin
    twiddle_load  = 1'b1;
    twiddle_index = 8'd0;
    if (sample_start) begin
      twiddle_index = sample_twiddle;
    end else if (s_early) begin
      twiddle_index = {2'b00, group_twiddle};
    end else if (s1) begin
      twiddle_index = single ? 8'd0 : {2'b01, base};
    end else if (s3) begin
      twiddle_index = {1'b0, base, 1'b0};
    end else begin
      twiddle_load = 1'b0;
    end
  end

  sss_twiddle_rom u_twiddle_rom (
    .index      (twiddle_index),
    .twiddle_re (twiddle_re),
    .twiddle_im (twiddle_im)
  );

  always_ff @(posedge clk) begin
    if (twiddle_load) begin
      twiddle_c         <= twiddle_re;
      twiddle_d_minus_c <= twiddle_im - twiddle_re;
      twiddle_c_plus_d  <= twiddle_re + twiddle_im;
    end
  end

  // --------------------------------------------------------------------------
  // Stage s sums and differences
  // --------------------------------------------------------------------------

  operand_t first_difference [2];
  operand_t second_difference [2];
  operand_t top_difference [2];
  operand_t bottom_difference [2];
  word_t    top_sum [2];
  word_t    bottom_sum [2];
  word_t    first_product [2];
  word_t    second_product [2];

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      if (sample_start) begin
        first_difference[a] <= difference(last[a], '0);
      end else if (s_early) begin
        first_difference[a] <= difference(held[0][a], held[2][a]);
      end

      if (s0) begin
        second_difference[a] <= difference(held[1][a], last[a]);
        top_sum[a]           <= half_sum(held[0][a], held[2][a]);
        bottom_sum[a]        <= half_sum(held[1][a], last[a]);
      end

      if (s1) begin
        top_difference[a] <= difference(top_sum[a], bottom_sum[a]);
      end
    end

    if (s4) begin
      bottom_difference[0] <= difference(first_product[0], second_product[0]);
    end
    if (s5) begin
      bottom_difference[1] <= difference(first_product[1], second_product[1]);
    end
  end

  // --------------------------------------------------------------------------
  // Multiplier operands
  // --------------------------------------------------------------------------

  operand_t operand;
  logic     shift_derotate;

  always_comb begin
    unique case (1'b1)
      s0 || sample_step[0] : operand = first_difference[0];
      s1 || sample_step[1] : operand = first_difference[1];
      s2                   : operand = second_difference[0];
      s3                   : operand = second_difference[1];
      s4                   : operand = top_difference[0];
      s5                   : operand = top_difference[1];
      s6                   : operand = bottom_difference[0];
      s7                   : operand = bottom_difference[1];
      default              : operand = '0;
    endcase
  end

  assign x1 = 17'(operand.re) + 17'(operand.im);
  assign x2 = operand.re;
  assign x3 = operand.im;
  assign y1 = twiddle_c;
  assign y2 = twiddle_d_minus_c;
  assign y3 = twiddle_c_plus_d;

  // --------------------------------------------------------------------------
  // Round
  // --------------------------------------------------------------------------

  // Gauss form of (a + jb)(c + jd): k1 = c (a + b), k2 = a (d - c),
  // k3 = b (c + d), real part k1 - k3, imaginary part k1 + k2. Derotation
  // rounds at bit 10, the butterflies at bit 13.
  logic signed [31:0] rounding_re;
  logic signed [31:0] rounding_im;
  word_t              product;

  assign shift_derotate = derotate;
  assign rounding_re    = 32'(p1) - 32'(p3) + (shift_derotate ? 32'sd512 : 32'sd4096);
  assign rounding_im    = 32'(p1) + 32'(p2) + (shift_derotate ? 32'sd512 : 32'sd4096);
  assign product.re     = 16'(shift_derotate ? (rounding_re >>> 10) : (rounding_re >>> 13));
  assign product.im     = 16'(shift_derotate ? (rounding_im >>> 10) : (rounding_im >>> 13));

  always_ff @(posedge clk) begin
    if (s1) first_product[0]  <= product;
    if (s2) first_product[1]  <= product;
    if (s3) second_product[0] <= product;
    if (s4) second_product[1] <= product;
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  // Entry {buffer, position} of a group, entry n mod 8 of derotation sample
  // n. Stage s + 1 puts its tops at positions 0 and 2 and its bottoms at 1
  // and 3. A lone stage puts the pair (0, 2) in place as it came.
  word_t result [8][2];
  logic  [7:0] finished;

  always_ff @(posedge clk) begin
    if (sample_step[1]) begin
      result[sample_slot[1]][0] <= product;
    end
    if (sample_step[2]) begin
      result[sample_slot[2]][1] <= product;
    end

    if (single) begin
      if (s1) begin
        for (int a = 0; a < 2; a++) begin
          result[{b1, 2'd0}][a] <= top_sum[a];
          result[{b1, 2'd1}][a] <= bottom_sum[a];
        end
        result[{b1, 2'd2}][0] <= product;
      end
      if (s2) result[{step_buffer[2], 2'd2}][1] <= product;
      if (s3) result[{step_buffer[3], 2'd3}][0] <= product;
      if (s4) result[{b4, 2'd3}][1]             <= product;
    end else begin
      if (s1) begin
        for (int a = 0; a < 2; a++) begin
          result[{b1, 2'd0}][a] <= half_sum(top_sum[a], bottom_sum[a]);
        end
      end
      if (s4) result[{b4, 2'd2}][0] <= half_sum(first_product[0], second_product[0]);
      if (s5) result[{b5, 2'd2}][1] <= half_sum(first_product[1], second_product[1]);
      if (s5) result[{b5, 2'd1}][0] <= product;
      if (s6) result[{b6, 2'd1}][1] <= product;
      if (s7) result[{b7, 2'd3}][0] <= product;
      if (s8) result[{b8, 2'd3}][1] <= product;
    end
  end

  always_comb begin
    finished = 8'd0;
    if (sample_step[2]) begin
      finished[sample_slot[2]] = 1'b1;
    end
    if (single) begin
      if (s1) begin
        finished[{b1, 2'd0}] = 1'b1;
        finished[{b1, 2'd1}] = 1'b1;
      end
      if (s2) finished[{step_buffer[2], 2'd2}] = 1'b1;
      if (s4) finished[{b4, 2'd3}]             = 1'b1;
    end else begin
      if (s1) finished[{b1, 2'd0}] = 1'b1;
      if (s5) finished[{b5, 2'd2}] = 1'b1;
      if (s6) finished[{b6, 2'd1}] = 1'b1;
      if (s8) finished[{b8, 2'd3}] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_ready <= 8'd0;
    end else if (clear) begin
      entry_ready <= 8'd0;
    end else begin
      for (int e = 0; e < 8; e++) begin
        if (finished[e]) begin
          entry_ready[e] <= 1'b1;
        end else if (entry_taken && (entry_index == 3'(e))) begin
          entry_ready[e] <= 1'b0;
        end
      end
    end
  end

  assign entry_data0 = result[entry_index][0];
  assign entry_data1 = result[entry_index][1];

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The reset is also read by the assertions' disable condition
  /* verilator lint_off SYNCASYNCNET */

  // One product a cycle, and no result written over before it is taken
  logic [3:0] multiplier_users;

  assign multiplier_users = 4'(s0) + 4'(s1) + 4'(s2) + 4'(s3) + 4'(s4 && !single) + 4'(s5 && !single)
                          + 4'(s6 && !single) + 4'(s7 && !single) + 4'(sample_step[0]) + 4'(sample_step[1]);

  one_product : assert property (@(posedge clk) disable iff (!rst_n)
    multiplier_users <= 4'd1);

  result_taken_first : assert property (@(posedge clk) disable iff (!rst_n)
    (finished & entry_ready) == 8'd0);

  taken_when_ready : assert property (@(posedge clk) disable iff (!rst_n)
    entry_taken |-> entry_ready[entry_index]);
  /* verilator lint_on SYNCASYNCNET */

endmodule
