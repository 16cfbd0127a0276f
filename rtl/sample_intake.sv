// ============================================================================
// sample_intake.sv        Sample port, quantizer and hypothesis timing
// ============================================================================

module sample_intake (
  input  logic        clk,
  input  logic        rst_n,

  // Configuration
  input  logic [2:0]  cfg_qshift,
  input  logic [12:0] cfg_win_start,
  input  logic [12:0] cfg_win_len,
  input  logic [4:0]  cfg_accum,
  input  logic        search_start,
  input  logic        search_abort,

  // Sample port
  input  logic [47:0] s_tdata,
  input  logic        s_tvalid,
  output logic        s_tready,

  // Sample stream
  output logic        smp_valid,
  input  logic        smp_ready,
  output logic [17:0] smp_index,
  output logic [47:0] smp_data,
  output logic        smp_in_search,

  // Window
  output logic        window_shift,
  output logic [23:0] window_sample,

  // Correlator
  input  logic        window_hold,
  output logic        hyp_start,
  output logic [12:0] hyp_position,
  output logic [3:0]  hyp_halfframe,
  output logic        hyp_sample,
  output logic        hyp_first,
  output logic        hyp_rank,
  output logic        hyp_last
);

  localparam logic [13:0] POSITIONS    = 14'd4800;
  localparam logic [12:0] LAST_INDEX   = 13'd4799;
  localparam logic [17:0] WINDOW_FULL  = 18'd127;
  localparam logic [17:0] INDEX_LIMIT  = 18'h3ffff;

  // Skid buffer
  logic        ready_q;
  logic        head_valid;
  logic [47:0] head_data;
  logic        skid_valid;
  logic [47:0] skid_data;
  logic        accept;
  logic        head_free;

  // Search timing
  logic        in_search;
  logic [17:0] index;
  logic [12:0] position;
  logic        odd;
  logic [4:0]  halfframe;
  logic        correlate_q;
  logic        first_q;
  logic        rank_q;
  logic        last_q;
  logic        transfer;
  logic        advance;
  logic        primed;

  // Shift test, on the hypothesis that the head sample starts
  logic [12:0] lead_position;
  logic        lead_odd;
  logic [4:0]  lead_halfframe;
  logic        lead_correlate_q;
  logic [6:0]  reach;
  logic        needed;
  logic        count_enable;

  // Next state of the head sample
  logic        in_search_next;
  logic [17:0] index_next;
  logic [12:0] position_next;
  logic        odd_next;
  logic [4:0]  halfframe_next;
  logic [13:0] window_offset;
  logic [13:0] window_end;
  logic [12:0] last_position;
  logic        in_window;
  logic        accumulating;
  logic        rank_next;
  logic [12:0] lead_position_next;
  logic        lead_odd_next;
  logic [4:0]  lead_halfframe_next;
  logic        lead_window;
  logic        lead_accumulating;
  logic [6:0]  reach_next;

  // --------------------------------------------------------------------------
  // Quantizer
  // --------------------------------------------------------------------------

  function automatic logic [5:0] quantize(input logic [11:0] x, input logic [2:0] shift);
    logic signed [12:0] half;
    logic signed [12:0] rounded;
    logic signed [12:0] scaled;
    half    = signed'(13'((13'd1 << shift) >> 1));
    rounded = signed'({x[11], x}) + half;
    scaled  = rounded >>> shift;
    if (scaled > 13'sd31) begin
      return 6'sd31;
    end
    if (scaled < -13'sd32) begin
      return -6'sd32;
    end
    return scaled[5:0];
  endfunction

  assign window_sample = {quantize(head_data[47:36], cfg_qshift),
                          quantize(head_data[35:24], cfg_qshift),
                          quantize(head_data[23:12], cfg_qshift),
                          quantize(head_data[11:0],  cfg_qshift)};

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  assign s_tready  = ready_q;
  assign accept    = s_tvalid && ready_q;
  assign head_free = !head_valid || transfer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q    <= 1'b0;
      head_valid <= 1'b0;
      head_data  <= '0;
      skid_valid <= 1'b0;
      skid_data  <= '0;
    end else begin
      ready_q <= head_free || !(accept || skid_valid);

      if (head_free) begin
        head_valid <= skid_valid || accept;
        skid_valid <= 1'b0;
        if (skid_valid) begin
          head_data <= skid_data;
        end else if (accept) begin
          head_data <= s_tdata;
        end
      end else if (accept) begin
        skid_valid <= 1'b1;
        skid_data  <= s_tdata;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sample stream
  // --------------------------------------------------------------------------

  assign smp_valid     = head_valid && !window_hold;
  assign smp_index     = index;
  assign smp_data      = head_data;
  assign smp_in_search = in_search;

  assign transfer      = smp_valid && smp_ready;
  assign advance       = transfer && in_search;
  assign window_shift  = advance && needed;

  // --------------------------------------------------------------------------
  // Hypothesis counters
  // --------------------------------------------------------------------------

  // The head sample n completes hypothesis t = n - 127 once the window is full
  assign primed = index >= WINDOW_FULL;

  always_comb begin
    in_search_next = in_search;
    index_next     = index;
    position_next  = position;
    odd_next       = odd;
    halfframe_next = halfframe;

    if (advance && index != INDEX_LIMIT) begin
      index_next = index + 18'd1;
    end

    if (advance && primed) begin
      odd_next = !odd;
      if (odd) begin
        if (position == LAST_INDEX) begin
          position_next  = '0;
          halfframe_next = halfframe + 5'(!halfframe[4]);
        end else begin
          position_next = position + 13'd1;
        end
      end
    end

    if (search_start) begin
      in_search_next = 1'b1;
      index_next     = '0;
      position_next  = '0;
      odd_next       = 1'b0;
      halfframe_next = '0;
    end

    if (search_abort) begin
      in_search_next = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Window test
  // --------------------------------------------------------------------------

  function automatic logic in_window_at(input logic [12:0] at,
                                        input logic [12:0] start,
                                        input logic [12:0] length);
    logic [13:0] offset;
    if (at >= start) begin
      offset = {1'b0, at} - {1'b0, start};
    end else begin
      offset = {1'b0, at} + POSITIONS - {1'b0, start};
    end
    return offset < {1'b0, length};
  endfunction

  always_comb begin
    if (position_next >= cfg_win_start) begin
      window_offset = {1'b0, position_next} - {1'b0, cfg_win_start};
    end else begin
      window_offset = {1'b0, position_next} + POSITIONS - {1'b0, cfg_win_start};
    end

    window_end = {1'b0, cfg_win_start} + {1'b0, cfg_win_len};
    if (window_end > POSITIONS) begin
      last_position = LAST_INDEX;
    end else begin
      last_position = window_end[12:0] - 13'd1;
    end
  end

  assign in_window    = window_offset < {1'b0, cfg_win_len};
  assign accumulating = halfframe_next < cfg_accum;
  assign rank_next    = halfframe_next == cfg_accum - 5'd1;

  // --------------------------------------------------------------------------
  // Shift test
  // --------------------------------------------------------------------------

  // Correlated hypothesis t reads samples t to t + 127, so the window shifts
  // only where such a hypothesis starts or within the 127 samples after it.
  // The lead counters place hypothesis t = n at head sample n, and reach
  // counts the samples still owed to the last correlated one.
  always_comb begin
    lead_position_next  = lead_position;
    lead_odd_next       = lead_odd;
    lead_halfframe_next = lead_halfframe;
    reach_next          = reach;

    if (advance) begin
      lead_odd_next = !lead_odd;
      if (lead_odd) begin
        if (lead_position == LAST_INDEX) begin
          lead_position_next  = '0;
          lead_halfframe_next = lead_halfframe + 5'(!lead_halfframe[4]);
        end else begin
          lead_position_next = lead_position + 13'd1;
        end
      end
      if (lead_correlate_q) begin
        reach_next = 7'd127;
      end else if (reach != 7'd0) begin
        reach_next = reach - 7'd1;
      end
    end

    if (search_start) begin
      lead_position_next  = '0;
      lead_odd_next       = 1'b0;
      lead_halfframe_next = '0;
      reach_next          = '0;
    end
  end

  assign lead_window       = in_window_at(lead_position_next, cfg_win_start, cfg_win_len);
  assign lead_accumulating = lead_halfframe_next < cfg_accum;
  assign needed            = lead_correlate_q || (reach != 7'd0);

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  // Counters move only on a search sample or START
  assign count_enable = advance || search_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index          <= '0;
      position       <= '0;
      odd            <= 1'b0;
      halfframe      <= '0;
      lead_position  <= '0;
      lead_odd       <= 1'b0;
      lead_halfframe <= '0;
      reach          <= '0;
    end else if (count_enable) begin
      index          <= index_next;
      position       <= position_next;
      odd            <= odd_next;
      halfframe      <= halfframe_next;
      lead_position  <= lead_position_next;
      lead_odd       <= lead_odd_next;
      lead_halfframe <= lead_halfframe_next;
      reach          <= reach_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_search        <= 1'b0;
      correlate_q      <= 1'b0;
      first_q          <= 1'b0;
      rank_q           <= 1'b0;
      last_q           <= 1'b0;
      lead_correlate_q <= 1'b0;
    end else begin
      in_search        <= in_search_next;
      correlate_q      <= in_search_next && index_next >= WINDOW_FULL && in_window && accumulating;
      first_q          <= halfframe_next == 5'd0;
      rank_q           <= rank_next;
      last_q           <= rank_next && position_next == last_position;
      lead_correlate_q <= in_search_next && lead_window && lead_accumulating;
    end
  end

  assign hyp_start     = advance && correlate_q;
  assign hyp_position  = position;
  assign hyp_halfframe = halfframe[3:0];
  assign hyp_sample    = odd;
  assign hyp_first     = first_q;
  assign hyp_rank      = rank_q;
  assign hyp_last      = last_q;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The reset is also read by the assertions' disable condition
  /* verilator lint_off SYNCASYNCNET */

  // A hypothesis starts only with the window full of search samples
  window_full : assert property (@(posedge clk) disable iff (!rst_n)
    hyp_start |-> in_search && primed && !window_hold);

  // The window holds the samples of every correlated hypothesis
  window_kept : assert property (@(posedge clk) disable iff (!rst_n)
    hyp_start |-> window_shift);

  // The skid entry is written only while empty
  skid_free : assert property (@(posedge clk) disable iff (!rst_n)
    accept && !head_free |-> !skid_valid);
  /* verilator lint_on SYNCASYNCNET */

endmodule
