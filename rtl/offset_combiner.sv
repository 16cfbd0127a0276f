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

  // Run launch
  logic               pending25;
  logic               pending29;
  logic               want25;
  logic               want29;
  logic               launch_next34;
  logic               launch_free;
  logic               launch;
  logic [1:0]         launch_root;

  // Rotation products, slot antenna * 2 + (segment 3)
  logic               rotate_active;
  logic [1:0]         rotate_step;
  logic [1:0]         rotate_root;
  logic [2:0]         rotate_element;
  logic               rotate_clk;
  logic               rotate_write;
  logic [1:0]         rotate_slot;
  logic signed [17:0] rotate_d;
  logic signed [17:0] rotate_s;
  logic signed [20:0] five_d;
  logic signed [20:0] five_s;
  logic signed [25:0] product_d;
  logic signed [25:0] product_s;
  logic signed [17:0] turned_d         [4];
  logic signed [17:0] turned_s         [4];
  logic               turned_d_inexact [4];
  logic               turned_s_inexact [4];

  // Runs and job tags
  logic               run_start;
  logic               run_active;
  logic [1:0]         run_root;
  logic [2:0]         run_step;
  logic [2:0]         run_offset;
  logic               run_sample;
  logic               run_active_next;
  logic [1:0]         run_root_next;
  logic [2:0]         run_step_next;
  logic [2:0]         offset_next;
  logic [2:0]         turn_next;
  logic               job25_sample;
  logic [12:0]        job_position;
  logic [3:0]         job_halfframe;
  logic               job_sample;
  logic               job_first;
  logic               job_rank;
  logic               job_last;

  // Segment s turns by (-k s) mod 8 eighths of a circle, k = offset - 3
  logic [2:0]         turn1;
  logic [2:0]         turn2;
  logic [2:0]         turn3;

  // Pipeline: C0 sums, C1 antenna energies, C2 energy sum, C3 maxima
  logic               pipe_clk;
  logic [2:0]         stage_valid;
  logic [2:0][1:0]    stage_root;
  logic [2:0][2:0]    stage_offset;
  logic [2:0]         stage_sample;
  logic [2:0]         stage_init;
  logic [2:0]         stage_final;
  logic [19:0]        h_re_next [2];
  logic [19:0]        h_im_next [2];
  logic signed [19:0] h_value [4];
  logic        [38:0] antenna_energy [2];
  logic        [38:0] energy_sum;
  logic        [38:0] energy_scaled;
  logic        [38:0] energy_over;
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
  // Run launch
  // --------------------------------------------------------------------------

  // A run takes one root through its seven offsets. It is launched three
  // cycles before its first offset, so that its turns are in the slots by
  // its first odd offset, and it may be launched while the run before is on
  // its last three offsets. Root 34 follows root 29 without a gap. A root 29
  // job goes before root 25, because it belongs to the older hypothesis.
  assign want25        = pending25 || (sum_valid && sum_phase == 2'd1);
  assign want29        = pending29 || (sum_valid && sum_phase == 2'd3);
  assign launch_next34 = run_active && run_root == 2'd1 && run_step == 3'd4;
  assign launch_free   = !rotate_active && (!run_active || (run_step >= 3'd4 && run_root != 2'd1));
  assign launch        = !search_abort && (launch_next34 || (launch_free && (want25 || want29)));

  always_comb begin
    if (launch_next34) begin
      launch_root = 2'd2;
    end else if (want29) begin
      launch_root = 2'd1;
    end else begin
      launch_root = 2'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending25 <= 1'b0;
      pending29 <= 1'b0;
    end else if (search_abort) begin
      pending25 <= 1'b0;
      pending29 <= 1'b0;
    end else begin
      pending25 <= want25 && !(launch && launch_root == 2'd0);
      pending29 <= want29 && !(launch && launch_root == 2'd1);
    end
  end

  // --------------------------------------------------------------------------
  // Rotation products
  // --------------------------------------------------------------------------

  // Segments 1 and 3 of each antenna need (x - y) 181 and (x + y) 181 for the
  // odd turns. In the four cycles after a launch the two multipliers fill
  // the four slots of the run's root, one slot a cycle.
  assign rotate_element = {rotate_step, 1'b1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_active <= 1'b0;
      rotate_step   <= '0;
      rotate_root   <= '0;
      rotate_write  <= 1'b0;
    end else begin
      rotate_write <= rotate_active && !search_abort;
      if (search_abort) begin
        rotate_active <= 1'b0;
      end else if (launch) begin
        rotate_active <= 1'b1;
        rotate_step   <= '0;
        rotate_root   <= launch_root;
      end else if (rotate_active) begin
        rotate_active <= rotate_step != 2'd3;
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
      rotate_slot <= rotate_step;
    end
  end

  // 181 v = 36 (5 v) + v
  assign five_d    = (21'(rotate_d) <<< 2) + 21'(rotate_d);
  assign five_s    = (21'(rotate_s) <<< 2) + 21'(rotate_s);
  assign product_d = (26'(five_d) <<< 5) + (26'(five_d) <<< 2) + 26'(rotate_d);
  assign product_s = (26'(five_s) <<< 5) + (26'(five_s) <<< 2) + 26'(rotate_s);

  // The inexact flags are taken from the factors: 181 is odd, so a product
  // is a multiple of 256 exactly when its factor is.
  for (genvar k = 0; k < 4; k++) begin : g_turned
    logic               slot_clk;
    logic signed [17:0] slot_d;
    logic signed [17:0] slot_s;
    logic               slot_d_inexact;
    logic               slot_s_inexact;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (rotate_write && rotate_slot == 2'(k)),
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
        slot_d_inexact <= |rotate_d[7:0];
        slot_s_inexact <= |rotate_s[7:0];
      end
    end

    assign turned_d[k]         = slot_d;
    assign turned_s[k]         = slot_s;
    assign turned_d_inexact[k] = slot_d_inexact;
    assign turned_s_inexact[k] = slot_s_inexact;
  end

  // --------------------------------------------------------------------------
  // Runs and job tags
  // --------------------------------------------------------------------------

  // Offsets run 1, 3, 5 before 0, 2, 4, 6, so the even turns cover the
  // latency of the last rotation products.
  assign run_start = rotate_active && rotate_step == 2'd1;

  always_comb begin
    run_active_next = run_active && run_step != 3'd6;
    run_root_next   = run_root;
    run_step_next   = run_active ? run_step + 3'd1 : run_step;

    if (run_start) begin
      run_active_next = 1'b1;
      run_root_next   = rotate_root;
      run_step_next   = '0;
    end

    if (search_abort) begin
      run_active_next = 1'b0;
    end
  end

  // The offset and the turns of the next step are registered, so the sums
  // of C0 start from decoded selects.
  assign offset_next = (run_step_next < 3'd3) ? {run_step_next[1:0], 1'b1} : {2'(run_step_next - 3'd3), 1'b0};
  assign turn_next   = 3'(3'd3 - offset_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_active <= 1'b0;
      run_root   <= '0;
      run_step   <= '0;
      run_offset <= '0;
      turn1      <= '0;
      turn2      <= '0;
      turn3      <= '0;
    end else begin
      run_active <= run_active_next;
      run_root   <= run_root_next;
      run_step   <= run_step_next;
      run_offset <= offset_next;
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

  assign run_sample = (run_root == 2'd0) ? job25_sample : job_sample;

  // --------------------------------------------------------------------------
  // C0: combined sums
  // --------------------------------------------------------------------------

  // Turn m takes x, d, y or s (by m mod 4) into the real part and y, s, x or
  // d into the imaginary part. The real part is negated for m = 2 to 5, the
  // imaginary part for m = 4 to 7.
  function automatic term_t rotate(
    input logic signed [16:0] x,
    input logic signed [16:0] y,
    input logic signed [17:0] d,
    input logic               d_inexact,
    input logic signed [17:0] s,
    input logic               s_inexact,
    input logic [2:0]         turn
  );
    logic [19:0] re_value;
    logic [19:0] im_value;
    logic        re_inexact;
    logic        im_inexact;
    logic        re_negate;
    logic        im_negate;
    case (turn[1:0])
      2'd0    : begin
        re_value   = 20'(x);
        im_value   = 20'(y);
        re_inexact = 1'b0;
        im_inexact = 1'b0;
      end
      2'd1    : begin
        re_value   = 20'(d);
        im_value   = 20'(s);
        re_inexact = d_inexact;
        im_inexact = s_inexact;
      end
      2'd2    : begin
        re_value   = 20'(y);
        im_value   = 20'(x);
        re_inexact = 1'b0;
        im_inexact = 1'b0;
      end
      default : begin
        re_value   = 20'(s);
        im_value   = 20'(d);
        re_inexact = s_inexact;
        im_inexact = d_inexact;
      end
    endcase
    re_negate = turn[2] ^ turn[1];
    im_negate = turn[2];
    rotate = '{re:       re_value ^ {20{re_negate}},
               re_carry: re_negate && !re_inexact,
               im:       im_value ^ {20{im_negate}},
               im_carry: im_negate && !im_inexact};
  endfunction

  for (genvar a = 0; a < 2; a++) begin : g_combine
    localparam int SLOT1 = 2 * a;
    localparam int SLOT3 = 2 * a + 1;

    term_t term1;
    term_t term2;
    term_t term3;

    assign term1 = rotate(sum_re[run_root][4*a + 1], sum_im[run_root][4*a + 1],
                          turned_d[SLOT1], turned_d_inexact[SLOT1],
                          turned_s[SLOT1], turned_s_inexact[SLOT1],
                          turn1);
    assign term2 = rotate(sum_re[run_root][4*a + 2], sum_im[run_root][4*a + 2],
                          18'sd0, 1'b0, 18'sd0, 1'b0,
                          turn2);
    assign term3 = rotate(sum_re[run_root][4*a + 3], sum_im[run_root][4*a + 3],
                          turned_d[SLOT3], turned_d_inexact[SLOT3],
                          turned_s[SLOT3], turned_s_inexact[SLOT3],
                          turn3);

    assign h_re_next[a] = 20'(sum_re[run_root][4*a]) + term1.re + term2.re + term3.re
                        + 20'(term1.re_carry) + 20'(term2.re_carry) + 20'(term3.re_carry);
    assign h_im_next[a] = 20'(sum_im[run_root][4*a]) + term1.im + term2.im + term3.im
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
      stage_valid  <= search_abort ? '0 : {stage_valid[1:0], run_active};
      stage_root   <= {stage_root[1:0], run_root};
      stage_offset <= {stage_offset[1:0], run_offset};
      stage_sample <= {stage_sample[1:0], run_sample};
      stage_init   <= {stage_init[1:0], !run_sample && run_step == 3'd0};
      stage_final  <= {stage_final[1:0], run_root == 2'd2 && run_sample && run_step == 3'd6};
    end
  end

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (run_active || stage_valid[0] || stage_valid[1]),
    .test_enable (test_enable),
    .gated_clk   (pipe_clk)
  );

  // --------------------------------------------------------------------------
  // C0 to C2: combined sums, squares and energy
  // --------------------------------------------------------------------------

  // The two squares of an antenna are written as one sum, so that synthesis
  // builds one tree with a single carry chain in C1, and C2 adds the two
  // antennas. The sum of four squares of C0 results stays below 2^39.
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      h_value        <= '{default: '0};
      antenna_energy <= '{default: '0};
      energy_sum     <= '0;
    end else begin
      h_value[0] <= signed'(h_re_next[0]);
      h_value[1] <= signed'(h_im_next[0]);
      h_value[2] <= signed'(h_re_next[1]);
      h_value[3] <= signed'(h_im_next[1]);

      antenna_energy[0] <= 39'(h_value[0] * h_value[0]) + 39'(h_value[1] * h_value[1]);
      antenna_energy[1] <= 39'(h_value[2] * h_value[2]) + 39'(h_value[3] * h_value[3]);

      energy_sum <= antenna_energy[0] + antenna_energy[1];
    end
  end

  // --------------------------------------------------------------------------
  // C3: scale and limit, maxima and energy register
  // --------------------------------------------------------------------------

  // The limit is tested on the unshifted sum against 2^(16 + ESHIFT)
  assign energy_scaled = energy_sum >> cfg_eshift;
  assign energy_over   = {39{1'b1}} << (6'(cfg_eshift) + 6'd16);
  assign energy        = (|(energy_sum & energy_over)) ? 16'hffff : energy_scaled[15:0];

  // The results of sample 2p come before those of 2p + 1, so a strictly
  // greater energy is needed to move to 2p + 1. Within one sample the lower
  // offset index wins a tie, whatever the order of the offsets.
  assign root = stage_root[2];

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

  assign replace = stage_init[2]
                || energy > held_energy
                || (energy == held_energy && stage_sample[2] == held_sample && stage_offset[2] < held_offset);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_energy <= '{default: '0};
      best_offset <= '{default: '0};
      best_sample <= '{default: 1'b0};
    end else begin
      for (int r = 0; r < 3; r++) begin
        if (stage_valid[2] && replace && root == 2'(r)) begin
          best_energy[r] <= energy;
          best_offset[r] <= stage_offset[2];
          best_sample[r] <= stage_sample[2];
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
      en_valid <= stage_valid[2] && stage_final[2] && !search_abort;
      if (stage_valid[2] && stage_final[2]) begin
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
        en_offset2   <= replace ? stage_offset[2] : best_offset[2];
        en_sample0   <= best_sample[0];
        en_sample1   <= best_sample[1];
        en_sample2   <= replace ? stage_sample[2] : best_sample[2];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The reset is also read by the assertions' disable condition
  /* verilator lint_off SYNCASYNCNET */

  // A run starts only as the run before ends
  run_free : assert property (@(posedge clk) disable iff (!rst_n)
    run_start |-> !run_active || run_step == 3'd6);

  // No slot is written while a run reads its odd offsets
  slots_held : assert property (@(posedge clk) disable iff (!rst_n)
    run_active && run_step >= 3'd3 && run_step <= 3'd5 |-> !rotate_write);

  // A phase may only overwrite sums that no run or rotation still has to read
  root25_read : assert property (@(posedge clk) disable iff (!rst_n)
    sum_valid && !sum_phase[1] |-> !pending25 && !(run_active && run_root == 2'd0)
                                   && !(rotate_active && rotate_root == 2'd0));

  root29_read : assert property (@(posedge clk) disable iff (!rst_n)
    sum_valid && sum_phase[1] |-> !pending29 && !(run_active && run_root != 2'd0)
                                  && !(rotate_active && rotate_root != 2'd0));

  // The job tag must last until the final result has left the pipeline
  tag_read : assert property (@(posedge clk) disable iff (!rst_n)
    sum_valid && sum_phase == 2'd3 |-> !(|(stage_valid & stage_final)));

  // Root 34 results end every position
  final_root : assert property (@(posedge clk) disable iff (!rst_n)
    stage_valid[2] && stage_final[2] |-> root == 2'd2);
  /* verilator lint_on SYNCASYNCNET */

endmodule
