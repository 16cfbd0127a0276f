// ============================================================================
// sss_capture.sv        SSS symbol capture into the buffers
// ============================================================================

module sss_capture (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             search_start,
  input  logic             search_abort,

  // Capture threshold F, split as 9600 x halfframe + remainder
  input  logic [17:0]      first_index,
  input  logic [4:0]       first_halfframe,
  input  logic [13:0]      first_remainder,

  // Candidate list
  input  logic             list_final,
  input  logic [7:0][12:0] entry_position,
  input  logic [7:0]       entry_sample,
  input  logic [7:0][1:0]  entry_nid2,
  input  logic [7:0][2:0]  entry_offset,

  // Sample stream
  input  logic             smp_valid,
  output logic             smp_ready,
  input  logic [17:0]      smp_index,
  input  logic [47:0]      smp_data,

  // Capture buffers, port A
  output logic             pa_en,
  output logic [9:0]       pa_addr,
  output logic [31:0]      pa_data0,
  output logic [31:0]      pa_data1,

  // Detector write-back
  input  logic             wb_valid,
  input  logic [9:0]       wb_addr,
  input  logic [31:0]      wb_data0,
  input  logic [31:0]      wb_data1,
  output logic             wb_ready,

  // Detector jobs
  output logic             job_valid,
  input  logic             job_ready,
  output logic [2:0]       job_slot,
  output logic [2:0]       job_offset,
  output logic [1:0]       job_nid2,
  output logic             job_odd,

  output logic             capture_done
);

  localparam logic [13:0] HALFFRAME_LAST = 14'd9599;

  // Search state
  logic             searching;
  logic             armed;
  logic             past_first;
  logic             at_first;
  logic             eligible;

  // Half-frame cursor
  logic [13:0]      cursor;
  logic             cursor_odd;
  logic [14:0]      remainder_guard;
  logic             guard_wraps;
  logic [13:0]      cursor_first;

  // Slots
  logic [7:0][13:0] pss_start;
  logic [7:0]       opened;
  logic [7:0]       active;
  logic [7:0]       slot_odd;
  logic [7:0]       written;

  // Sample selection
  logic [7:0]       at_start;
  logic [7:0]       in_slot;
  logic [7:0]       need;
  logic [7:0]       pick;
  logic [2:0]       pick_slot;
  logic [6:0]       pick_word;
  logic             capture_write;
  logic             transfer;
  logic             several;
  logic             hold_first;
  logic             last_sample;
  logic             last_pending;
  logic [2:0]       last_slot;

  // Fill order
  logic [7:0][2:0]  fill_order;

  // Gated clocks
  logic             slot_load;
  logic             slot_clk;
  logic             written_load;
  logic             written_clk;
  logic             order_clk;
  logic [3:0]       filled;
  logic [3:0]       taken;

  // --------------------------------------------------------------------------
  // Arming
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      searching <= 1'b0;
    end else if (search_start) begin
      searching <= 1'b1;
    end else if (search_abort) begin
      searching <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed      <= 1'b0;
      past_first <= 1'b0;
    end else if (search_start || search_abort) begin
      armed      <= 1'b0;
      past_first <= 1'b0;
    end else begin
      if (list_final) begin
        armed <= 1'b1;
      end
      if (transfer && eligible) begin
        past_first <= 1'b1;
      end
    end
  end

  // Capture runs from sample F on, and F itself is held until the list is final
  assign at_first = smp_index == first_index;
  assign eligible = armed && (past_first || at_first);

  // --------------------------------------------------------------------------
  // Half-frame cursor
  // --------------------------------------------------------------------------

  // Occurrence m of candidate k starts at 9600 m + P - 137 with P = 2p + w.
  // The cursor holds (n + 137) mod 9600 of the offered sample n from F on, so
  // slot k opens at the first sample from F whose cursor equals P, and the
  // cursor's half-frame parity is that of m. It is loaded from F = 9600 q + r.
  assign remainder_guard = {1'b0, first_remainder} + 15'd137;
  assign guard_wraps     = remainder_guard >= 15'd9600;
  assign cursor_first    = guard_wraps ? 14'(remainder_guard - 15'd9600) : remainder_guard[13:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cursor     <= 14'd0;
      cursor_odd <= 1'b0;
    end else if (list_final) begin
      cursor     <= cursor_first;
      cursor_odd <= first_halfframe[0] ^ guard_wraps;
    end else if (transfer && eligible) begin
      if (cursor == HALFFRAME_LAST) begin
        cursor     <= 14'd0;
        cursor_odd <= !cursor_odd;
      end else begin
        cursor <= cursor + 14'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sample selection
  // --------------------------------------------------------------------------

  // The list stays as it is from list final to the end of the search, so the
  // slots compare against its entries directly. A slot opens once and then
  // takes its 128 words.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      pss_start[k] = {entry_position[k], entry_sample[k]};
      at_start[k]  = cursor == pss_start[k];
      in_slot[k]   = eligible && (active[k] || (at_start[k] && !opened[k]));
    end
  end

  // Several slots can want one sample. They are written one a cycle in rank
  // order while the sample is held.
  assign need = in_slot & ~written;

  always_comb begin
    pick      = 8'd0;
    pick_slot = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (need[k]) begin
        pick      = 8'd0;
        pick[k]   = 1'b1;
        pick_slot = 3'(k);
      end
    end
  end

  // 9600 is a multiple of 128, so the word number is the difference of the
  // low seven bits
  assign pick_word     = cursor[6:0] - pss_start[pick_slot][6:0];
  assign several       = (need & ~pick) != 8'd0;
  assign capture_write = smp_valid && (need != 8'd0);
  assign last_sample   = pick_word == 7'd127;
  assign transfer      = smp_valid && smp_ready;

  // Sample F waits until the list is final. Indexes arrive in order, so the
  // first one held is F itself.
  assign hold_first = searching && !armed;

  always_comb begin
    if (!smp_valid) begin
      smp_ready = 1'b1;
    end else if (hold_first && (smp_index == first_index)) begin
      smp_ready = 1'b0;
    end else begin
      smp_ready = !several;
    end
  end

  // Slot flags and the parity of each slot's occurrence
  assign slot_load = search_start || search_abort || capture_write;

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_load),
    .test_enable (test_enable),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      opened <= 8'd0;
      active <= 8'd0;
    end else if (search_start || search_abort) begin
      opened <= 8'd0;
      active <= 8'd0;
    end else if (capture_write) begin
      opened[pick_slot] <= 1'b1;
      active[pick_slot] <= !last_sample;
    end
  end

  always_ff @(posedge slot_clk) begin
    if (capture_write && !opened[pick_slot]) begin
      slot_odd[pick_slot] <= cursor_odd;
    end
  end

  assign written_load = search_start || search_abort || transfer || capture_write;

  clock_gate u_written_gate (
    .clk         (clk),
    .enable      (written_load),
    .test_enable (test_enable),
    .gated_clk   (written_clk)
  );

  always_ff @(posedge written_clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 8'd0;
    end else if (search_start || search_abort) begin
      written <= 8'd0;
    end else if (transfer) begin
      written <= 8'd0;
    end else if (capture_write) begin
      written <= written | pick;
    end
  end

  // --------------------------------------------------------------------------
  // Port A
  // --------------------------------------------------------------------------

  // Capture writes go first, the write-back takes the free cycles
  assign wb_ready = !capture_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pa_en <= 1'b0;
    end else begin
      pa_en <= capture_write || wb_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_write) begin
      pa_addr  <= {pick_slot, pick_word};
      pa_data0 <= {{4{smp_data[23]}}, smp_data[23:12], {4{smp_data[11]}}, smp_data[11:0]};
      pa_data1 <= {{4{smp_data[47]}}, smp_data[47:36], {4{smp_data[35]}}, smp_data[35:24]};
    end else if (wb_valid) begin
      pa_addr  <= wb_addr;
      pa_data0 <= wb_data0;
      pa_data1 <= wb_data1;
    end
  end

  // --------------------------------------------------------------------------
  // Full slots and detector jobs
  // --------------------------------------------------------------------------

  // A slot joins the queue once its last word is in the buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_pending <= 1'b0;
      filled       <= 4'd0;
      taken        <= 4'd0;
    end else if (search_start || search_abort) begin
      last_pending <= 1'b0;
      filled       <= 4'd0;
      taken        <= 4'd0;
    end else begin
      last_pending <= capture_write && last_sample;
      if (last_pending) begin
        filled <= filled + 4'd1;
      end
      if (job_valid && job_ready) begin
        taken <= taken + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_write) begin
      last_slot <= pick_slot;
    end
  end

  clock_gate u_order_gate (
    .clk         (clk),
    .enable      (last_pending),
    .test_enable (test_enable),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge order_clk) begin
    fill_order[filled[2:0]] <= last_slot;
  end

  assign job_valid    = taken != filled;
  assign job_slot     = fill_order[taken[2:0]];
  assign job_offset   = entry_offset[job_slot];
  assign job_nid2     = entry_nid2[job_slot];
  assign job_odd      = slot_odd[job_slot];
  assign capture_done = filled[3];

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The reset is also read by the assertions' disable condition
  /* verilator lint_off SYNCASYNCNET */

  // The cursor follows the offered index, which rises by one a transfer
  cursor_tracks_index : assert property (@(posedge clk) disable iff (!rst_n)
    smp_valid && eligible |-> (32'(cursor) == (32'(smp_index) + 32'd137) % 32'd9600)
                              && (cursor_odd == ((32'(smp_index) + 32'd137) / 32'd9600) % 2));

  // No sample before F is captured, and the list holds still once final
  opens_from_first : assert property (@(posedge clk) disable iff (!rst_n)
    capture_write |-> armed && smp_index >= first_index);

  list_held : assert property (@(posedge clk) disable iff (!rst_n)
    armed |-> $stable(pss_start));
  /* verilator lint_on SYNCASYNCNET */

endmodule
