// ============================================================================
// offset_combiner.sv        Offset hypotheses, energies and position maxima
// ============================================================================

module offset_combiner (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             search_abort,
  input  logic [4:0]       cfg_eshift,

  // Segment sums, element antenna * 4 + segment
  input  logic             sum_valid,
  input  logic [1:0]       sum_phase,
  input  logic [12:0]      sum_position,
  input  logic [3:0]       sum_halfframe,
  input  logic             sum_sample,
  input  logic             sum_first,
  input  logic             sum_rank,
  input  logic             sum_last,
  input  logic [7:0][16:0] sum25_re,
  input  logic [7:0][16:0] sum25_im,
  input  logic [7:0][16:0] sum29_re,
  input  logic [7:0][16:0] sum29_im,
  input  logic [7:0][16:0] sum34_re,
  input  logic [7:0][16:0] sum34_im,

  // Energy register
  output logic             en_valid,
  output logic [12:0]      en_position,
  output logic [3:0]       en_halfframe,
  output logic             en_first,
  output logic             en_rank,
  output logic             en_last,
  output logic [15:0]      en_energy0,
  output logic [15:0]      en_energy1,
  output logic [15:0]      en_energy2,
  output logic [2:0]       en_offset0,
  output logic [2:0]       en_offset1,
  output logic [2:0]       en_offset2,
  output logic             en_sample0,
  output logic             en_sample1,
  output logic             en_sample2
);

  // A term of the sum for H: a negated value is passed inverted, and its +1
  // (less the 181/256 rule's rounding step) is passed as the carry.
  typedef struct packed {
    logic [19:0] re;
    logic        re_carry;
    logic [19:0] im;
    logic        im_carry;
  } term_t;

  // Segment sums by root (0: root 25, 1: root 29, 2: root 34, 3: unused)
  logic signed [16:0] sum_re [4][8];
  logic signed [16:0] sum_im [4][8];

  // Rotation products
  logic               rotate_active;
  logic [1:0]         rotate_step;
  logic               rotate_group;
  logic               rotate_antenna;
  logic               rotate_last;
  logic [1:0]         rotate_root;
  logic [2:0]         rotate_element;
  logic               rotate_clk;
  logic               rotate_write;
  logic [3:0]         rotate_slot;
  logic signed [17:0] rotate_d;
  logic signed [17:0] rotate_s;
  logic signed [25:0] product_d;
  logic signed [25:0] product_s;
  logic signed [17:0] turned_d         [16];
  logic signed [17:0] turned_s         [16];
  logic               turned_d_inexact [16];
  logic               turned_s_inexact [16];

  // Job control
  logic               pending25;
  logic               pending29;
  logic               job25_sample;
  logic [12:0]        job_position;
  logic [3:0]         job_halfframe;
  logic               job_sample;
  logic               job_first;
  logic               job_rank;
  logic               job_last;
  logic               job_active;
  logic               job_root29;
  logic [1:0]         job_root;
  logic [2:0]         job_step;
  logic               job_end;
  logic [2:0]         job_offset;
  logic               pending25_next;
  logic               pending29_next;
  logic               job_active_next;
  logic               job_root29_next;
  logic [1:0]         job_root_next;
  logic [2:0]         job_step_next;
  logic [2:0]         offset_next;
  logic [2:0]         turn_next;

  // Segment s turns by (-k s) mod 8 eighths of a circle, k = offset - 3
  logic [2:0]         turn1;
  logic [2:0]         turn2;
  logic [2:0]         turn3;

  // Pipeline: C0 sums, C1 partial products, C2 magnitudes, C3 antennas
  // summed, C4 energy
  logic               pipe_clk;
  logic [4:0]         stage_valid;
  logic [4:0][1:0]    stage_root;
  logic [4:0][2:0]    stage_offset;
  logic [4:0]         stage_sample;
  logic [4:0]         stage_init;
  logic [4:0]         stage_final;
  logic [19:0]        h_re_next [2];
  logic [19:0]        h_im_next [2];
  logic signed [19:0] h_value [4];
  logic signed [9:0]  high    [4];
  logic        [9:0]  low     [4];
  logic        [18:0] part_hh [4];
  logic signed [19:0] part_hl [4];
  logic        [19:0] part_ll [4];
  logic signed [39:0] square  [4];
  logic        [37:0] magnitude [2];
  logic        [38:0] energy_sum;
  logic        [38:0] energy_scaled;
  logic        [15:0] energy;

  // Maxima
  logic [15:0]        best_energy [3];
  logic [2:0]         best_offset [3];
  logic               best_sample [3];
  logic [15:0]        held_energy;
  logic [2:0]         held_offset;
  logic               held_sample;
  logic               replace;
  logic [1:0]         root;

  // --------------------------------------------------------------------------
  // Segment sums
  // --------------------------------------------------------------------------

  for (genvar e = 0; e < 8; e++) begin : g_element
    assign sum_re[0][e] = signed'(sum25_re[e]);
    assign sum_im[0][e] = signed'(sum25_im[e]);
    assign sum_re[1][e] = signed'(sum29_re[e]);
    assign sum_im[1][e] = signed'(sum29_im[e]);
    assign sum_re[2][e] = signed'(sum34_re[e]);
    assign sum_im[2][e] = signed'(sum34_im[e]);
    assign sum_re[3][e] = '0;
    assign sum_im[3][e] = '0;
  end

  // --------------------------------------------------------------------------
  // Rotation products
  // --------------------------------------------------------------------------

  // Segments 1 and 3 of every root and antenna need (x - y) 181 and
  // (x + y) 181 for the odd turns. Two multipliers work through the slots of
  // each phase as it arrives: two for root 25, four for roots 29 and 34.
  assign rotate_last    = rotate_group ? rotate_step == 2'd3 : rotate_step == 2'd1;
  assign rotate_root    = rotate_group ? (rotate_step[1] ? 2'd2 : 2'd1) : 2'd0;
  assign rotate_element = {rotate_antenna, rotate_step[0], 1'b1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_active  <= 1'b0;
      rotate_step    <= '0;
      rotate_group   <= 1'b0;
      rotate_antenna <= 1'b0;
      rotate_write   <= 1'b0;
    end else begin
      rotate_write <= rotate_active && !search_abort;
      if (search_abort) begin
        rotate_active <= 1'b0;
      end else if (sum_valid) begin
        rotate_active  <= 1'b1;
        rotate_step    <= '0;
        rotate_group   <= sum_phase[1];
        rotate_antenna <= sum_phase[0];
      end else if (rotate_active) begin
        rotate_active <= !rotate_last;
        rotate_step   <= rotate_step + 2'd1;
      end
    end
  end

  clock_gate u_rotate_gate (
    .clk         (clk),
    .enable      (rotate_active),
    .test_enable (test_enable),
    .gated_clk   (rotate_clk)
  );

  always_ff @(posedge rotate_clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_d    <= '0;
      rotate_s    <= '0;
      rotate_slot <= '0;
    end else begin
      rotate_d    <= 18'(sum_re[rotate_root][rotate_element]) - 18'(sum_im[rotate_root][rotate_element]);
      rotate_s    <= 18'(sum_re[rotate_root][rotate_element]) + 18'(sum_im[rotate_root][rotate_element]);
      rotate_slot <= {rotate_root, rotate_antenna, rotate_step[0]};
    end
  end

  assign product_d = 26'(rotate_d) * 26'sd181;
  assign product_s = 26'(rotate_s) * 26'sd181;

  // Slot root * 4 + antenna * 2 + (segment 3), one clock gate each
  for (genvar k = 0; k < 12; k++) begin : g_turned
    logic               slot_clk;
    logic signed [17:0] slot_d;
    logic signed [17:0] slot_s;
    logic               slot_d_inexact;
    logic               slot_s_inexact;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (rotate_write && rotate_slot == 4'(k)),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_d         <= '0;
        slot_s         <= '0;
        slot_d_inexact <= 1'b0;
        slot_s_inexact <= 1'b0;
      end else begin
        slot_d         <= product_d[25:8];
        slot_s         <= product_s[25:8];
        slot_d_inexact <= |product_d[7:0];
        slot_s_inexact <= |product_s[7:0];
      end
    end

    assign turned_d[k]         = slot_d;
    assign turned_s[k]         = slot_s;
    assign turned_d_inexact[k] = slot_d_inexact;
    assign turned_s_inexact[k] = slot_s_inexact;
  end

  for (genvar k = 12; k < 16; k++) begin : g_unused_slot
    assign turned_d[k]         = '0;
    assign turned_s[k]         = '0;
    assign turned_d_inexact[k] = 1'b0;
    assign turned_s_inexact[k] = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Job control
  // --------------------------------------------------------------------------

  // Root 25 is worked as soon as both of its phases are in, roots 29 and 34
  // after the last phase. A root 29 job goes first, because it belongs to
  // the older hypothesis. Offsets run 1, 3, 5 before 0, 2, 4, 6, so the even
  // turns cover the latency of the last rotation products.
  assign job_end = job_step == 3'd6 && (!job_root29 || job_root == 2'd2);

  always_comb begin
    pending25_next  = pending25;
    pending29_next  = pending29;
    job_active_next = job_active;
    job_root29_next = job_root29;
    job_root_next   = job_root;
    job_step_next   = job_step;

    if (!job_active) begin
      if (pending29) begin
        pending29_next  = 1'b0;
        job_active_next = 1'b1;
        job_root29_next = 1'b1;
        job_root_next   = 2'd1;
        job_step_next   = '0;
      end else if (pending25) begin
        pending25_next  = 1'b0;
        job_active_next = 1'b1;
        job_root29_next = 1'b0;
        job_root_next   = 2'd0;
        job_step_next   = '0;
      end
    end else if (job_step == 3'd6) begin
      job_step_next   = '0;
      job_root_next   = job_root + 2'd1;
      job_active_next = !job_end;
    end else begin
      job_step_next = job_step + 3'd1;
    end

    if (sum_valid && sum_phase == 2'd1) begin
      pending25_next = 1'b1;
    end

    if (sum_valid && sum_phase == 2'd3) begin
      pending29_next = 1'b1;
    end

    if (search_abort) begin
      pending25_next  = 1'b0;
      pending29_next  = 1'b0;
      job_active_next = 1'b0;
    end
  end

  // The offset and the turns of the next step are registered, so the sums
  // of C0 start from decoded selects.
  assign offset_next = (job_step_next < 3'd3) ? {job_step_next[1:0], 1'b1} : {2'(job_step_next - 3'd3), 1'b0};
  assign turn_next   = 3'(3'd3 - offset_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending25  <= 1'b0;
      pending29  <= 1'b0;
      job_active <= 1'b0;
      job_root29 <= 1'b0;
      job_root   <= '0;
      job_step   <= '0;
      job_offset <= '0;
      turn1      <= '0;
      turn2      <= '0;
      turn3      <= '0;
    end else begin
      pending25  <= pending25_next;
      pending29  <= pending29_next;
      job_active <= job_active_next;
      job_root29 <= job_root29_next;
      job_root   <= job_root_next;
      job_step   <= job_step_next;
      job_offset <= offset_next;
      turn1      <= turn_next;
      turn2      <= 3'(turn_next << 1);
      turn3      <= 3'(turn_next + (turn_next << 1));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job25_sample  <= 1'b0;
      job_position  <= '0;
      job_halfframe <= '0;
      job_sample    <= 1'b0;
      job_first     <= 1'b0;
      job_rank      <= 1'b0;
      job_last      <= 1'b0;
    end else begin
      if (sum_valid && sum_phase == 2'd1) begin
        job25_sample <= sum_sample;
      end
      if (sum_valid && sum_phase == 2'd3) begin
        job_position  <= sum_position;
        job_halfframe <= sum_halfframe;
        job_sample    <= sum_sample;
        job_first     <= sum_first;
        job_rank      <= sum_rank;
        job_last      <= sum_last;
      end
    end
  end

  // --------------------------------------------------------------------------
  // C0: combined sums
  // --------------------------------------------------------------------------

  function automatic term_t rotate(
    input logic signed [16:0] x,
    input logic signed [16:0] y,
    input logic signed [17:0] d,
    input logic               d_inexact,
    input logic signed [17:0] s,
    input logic               s_inexact,
    input logic [2:0]         turn
  );
    logic [19:0] xe;
    logic [19:0] ye;
    logic [19:0] de;
    logic [19:0] se;
    xe = 20'(x);
    ye = 20'(y);
    de = 20'(d);
    se = 20'(s);
    case (turn)
      3'd0    : rotate = '{re: xe,  re_carry: 1'b0,       im: ye,  im_carry: 1'b0};
      3'd1    : rotate = '{re: de,  re_carry: 1'b0,       im: se,  im_carry: 1'b0};
      3'd2    : rotate = '{re: ~ye, re_carry: 1'b1,       im: xe,  im_carry: 1'b0};
      3'd3    : rotate = '{re: ~se, re_carry: !s_inexact, im: de,  im_carry: 1'b0};
      3'd4    : rotate = '{re: ~xe, re_carry: 1'b1,       im: ~ye, im_carry: 1'b1};
      3'd5    : rotate = '{re: ~de, re_carry: !d_inexact, im: ~se, im_carry: !s_inexact};
      3'd6    : rotate = '{re: ye,  re_carry: 1'b0,       im: ~xe, im_carry: 1'b1};
      default : rotate = '{re: se,  re_carry: 1'b0,       im: ~de, im_carry: !d_inexact};
    endcase
  endfunction

  for (genvar a = 0; a < 2; a++) begin : g_combine
    localparam int SLOT1 = 2 * a;
    localparam int SLOT3 = 2 * a + 1;

    term_t term1;
    term_t term2;
    term_t term3;

    assign term1 = rotate(sum_re[job_root][4*a + 1], sum_im[job_root][4*a + 1],
                          turned_d[4*job_root + SLOT1], turned_d_inexact[4*job_root + SLOT1],
                          turned_s[4*job_root + SLOT1], turned_s_inexact[4*job_root + SLOT1],
                          turn1);
    assign term2 = rotate(sum_re[job_root][4*a + 2], sum_im[job_root][4*a + 2],
                          18'sd0, 1'b0, 18'sd0, 1'b0,
                          turn2);
    assign term3 = rotate(sum_re[job_root][4*a + 3], sum_im[job_root][4*a + 3],
                          turned_d[4*job_root + SLOT3], turned_d_inexact[4*job_root + SLOT3],
                          turned_s[4*job_root + SLOT3], turned_s_inexact[4*job_root + SLOT3],
                          turn3);

    assign h_re_next[a] = 20'(sum_re[job_root][4*a]) + term1.re + term2.re + term3.re
                        + 20'(term1.re_carry) + 20'(term2.re_carry) + 20'(term3.re_carry);
    assign h_im_next[a] = 20'(sum_im[job_root][4*a]) + term1.im + term2.im + term3.im
                        + 20'(term1.im_carry) + 20'(term2.im_carry) + 20'(term3.im_carry);
  end

  // --------------------------------------------------------------------------
  // Pipeline control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid  <= '0;
      stage_root   <= '0;
      stage_offset <= '0;
      stage_sample <= '0;
      stage_init   <= '0;
      stage_final  <= '0;
    end else begin
      stage_valid  <= search_abort ? '0 : {stage_valid[3:0], job_active};
      stage_root   <= {stage_root[3:0], job_root};
      stage_offset <= {stage_offset[3:0], job_offset};
      stage_sample <= {stage_sample[3:0], job_root29 ? job_sample : job25_sample};
      stage_init   <= {stage_init[3:0], !(job_root29 ? job_sample : job25_sample) && job_step == 3'd0};
      stage_final  <= {stage_final[3:0], job_root29 && job_sample && job_end};
    end
  end

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (job_active || (|stage_valid[3:0])),
    .test_enable (test_enable),
    .gated_clk   (pipe_clk)
  );

  // --------------------------------------------------------------------------
  // C0 to C4: squares in two stages, antennas, scale and limit
  // --------------------------------------------------------------------------

  // A square of v = 1024 high + low (high signed, low unsigned) is
  // high^2 2^20 + high low 2^11 + low^2; the three parts come first.
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      h_value       <= '{default: '0};
      part_hh       <= '{default: '0};
      part_hl       <= '{default: '0};
      part_ll       <= '{default: '0};
      magnitude     <= '{default: '0};
      energy_sum    <= '0;
      energy        <= '0;
    end else begin
      h_value[0] <= signed'(h_re_next[0]);
      h_value[1] <= signed'(h_im_next[0]);
      h_value[2] <= signed'(h_re_next[1]);
      h_value[3] <= signed'(h_im_next[1]);

      for (int i = 0; i < 4; i++) begin
        part_hh[i] <= 19'(high[i] * high[i]);
        part_hl[i] <= high[i] * signed'({1'b0, low[i]});
        part_ll[i] <= low[i] * low[i];
      end

      magnitude[0] <= 38'(square[0] + square[1]);
      magnitude[1] <= 38'(square[2] + square[3]);

      energy_sum <= 39'(magnitude[0]) + 39'(magnitude[1]);

      energy <= (|energy_scaled[38:16]) ? 16'hffff : energy_scaled[15:0];
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      high[i]   = h_value[i][19:10];
      low[i]    = h_value[i][9:0];
      square[i] = (40'(part_hh[i]) << 20) + (40'(part_hl[i]) <<< 11) + 40'(part_ll[i]);
    end
  end

  assign energy_scaled = energy_sum >> cfg_eshift;

  // --------------------------------------------------------------------------
  // C5: maxima and energy register
  // --------------------------------------------------------------------------

  // The results of sample 2p come before those of 2p + 1, so a strictly
  // greater energy is needed to move to 2p + 1. Within one sample the lower
  // offset index wins a tie, whatever the order of the offsets.
  assign root = stage_root[4];

  always_comb begin
    case (root)
      2'd0    : begin
        held_energy = best_energy[0];
        held_offset = best_offset[0];
        held_sample = best_sample[0];
      end
      2'd1    : begin
        held_energy = best_energy[1];
        held_offset = best_offset[1];
        held_sample = best_sample[1];
      end
      default : begin
        held_energy = best_energy[2];
        held_offset = best_offset[2];
        held_sample = best_sample[2];
      end
    endcase
  end

  assign replace = stage_init[4]
                || energy > held_energy
                || (energy == held_energy && stage_sample[4] == held_sample && stage_offset[4] < held_offset);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_energy <= '{default: '0};
      best_offset <= '{default: '0};
      best_sample <= '{default: 1'b0};
    end else begin
      for (int r = 0; r < 3; r++) begin
        if (stage_valid[4] && replace && root == 2'(r)) begin
          best_energy[r] <= energy;
          best_offset[r] <= stage_offset[4];
          best_sample[r] <= stage_sample[4];
        end
      end
    end
  end

  // The final result always belongs to root 34
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_valid     <= 1'b0;
      en_position  <= '0;
      en_halfframe <= '0;
      en_first     <= 1'b0;
      en_rank      <= 1'b0;
      en_last      <= 1'b0;
      en_energy0   <= '0;
      en_energy1   <= '0;
      en_energy2   <= '0;
      en_offset0   <= '0;
      en_offset1   <= '0;
      en_offset2   <= '0;
      en_sample0   <= 1'b0;
      en_sample1   <= 1'b0;
      en_sample2   <= 1'b0;
    end else begin
      en_valid <= stage_valid[4] && stage_final[4] && !search_abort;
      if (stage_valid[4] && stage_final[4]) begin
        en_position  <= job_position;
        en_halfframe <= job_halfframe;
        en_first     <= job_first;
        en_rank      <= job_rank;
        en_last      <= job_last;
        en_energy0   <= best_energy[0];
        en_energy1   <= best_energy[1];
        en_energy2   <= replace ? energy : best_energy[2];
        en_offset0   <= best_offset[0];
        en_offset1   <= best_offset[1];
        en_offset2   <= replace ? stage_offset[4] : best_offset[2];
        en_sample0   <= best_sample[0];
        en_sample1   <= best_sample[1];
        en_sample2   <= replace ? stage_sample[4] : best_sample[2];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The reset is also read by the assertions' disable condition
  /* verilator lint_off SYNCASYNCNET */

  // Phases arrive at least six cycles apart, and a phase needs four steps
  rotate_free : assert property (@(posedge clk) disable iff (!rst_n)
    sum_valid |-> !rotate_active);

  // A phase may only overwrite sums that no job still has to read
  root25_read : assert property (@(posedge clk) disable iff (!rst_n)
    sum_valid && !sum_phase[1] |-> !pending25 && !(job_active && !job_root29));

  root29_read : assert property (@(posedge clk) disable iff (!rst_n)
    sum_valid && sum_phase[1] |-> !pending29 && !(job_active && job_root29));

  // The job tag must last until the final result has left the pipeline
  tag_read : assert property (@(posedge clk) disable iff (!rst_n)
    sum_valid && sum_phase == 2'd3 |-> !(|(stage_valid & stage_final)));

  // Root 34 results end every position
  final_root : assert property (@(posedge clk) disable iff (!rst_n)
    stage_valid[4] && stage_final[4] |-> root == 2'd2);
  /* verilator lint_on SYNCASYNCNET */

endmodule
