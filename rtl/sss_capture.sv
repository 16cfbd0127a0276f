// ============================================================================
// sss_capture.sv        SSS symbol capture into the buffers
// ============================================================================

module sss_capture (
  input  logic             clk,
  input  logic             rst_n,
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

  // Search state
  logic             searching;
  logic             arming;
  logic             armed;
  logic [2:0]       arm_rank;

  // Slots
  logic [7:0][17:0] slot_start;
  logic [7:0]       slot_odd;
  logic [7:0]       written;

  // Occurrence selection
  logic [13:0]      pss_start;
  logic [14:0]      remainder_guard;
  logic             same_halfframe;
  logic             next_halfframe;
  logic [1:0]       extra_halfframes;
  logic [17:0]      halfframe_base;
  logic [18:0]      occurrence_start;

  // Sample selection
  logic [7:0]       at_start;
  logic [7:0]       active;
  logic [7:0][6:0]  count;
  logic [7:0]       in_slot;
  logic [7:0]       need;
  logic [7:0]       pick;
  logic [2:0]       pick_slot;
  logic             capture_write;
  logic             transfer;
  logic             several;
  logic             hold_first;
  logic             last_sample;
  logic             last_pending;
  logic [2:0]       last_slot;

  // Fill order
  logic [7:0][2:0]  fill_order;
  logic [3:0]       filled;
  logic [3:0]       taken;

  // --------------------------------------------------------------------------
  // Arming
  // --------------------------------------------------------------------------

  // Occurrence m of candidate k starts at 9600 m + P - 137 with P = 2p + w.
  // With F = 9600 q + r the first start at or after F lies in half-frame
  // q, q + 1 or q + 2, found by two compares against r + 137.
  assign pss_start        = {entry_position[arm_rank], entry_sample[arm_rank]};
  assign remainder_guard  = {1'b0, first_remainder} + 15'd137;
  assign same_halfframe   = {1'b0, pss_start} >= remainder_guard;
  assign next_halfframe   = ({1'b0, pss_start} + 15'd9600) >= remainder_guard;
  assign extra_halfframes = same_halfframe ? 2'd0 : (next_halfframe ? 2'd1 : 2'd2);
  assign halfframe_base   = 18'd9600 * 18'(first_halfframe);

  always_comb begin
    occurrence_start = {1'b0, halfframe_base} + {5'd0, pss_start} - 19'd137;
    if (extra_halfframes == 2'd1) begin
      occurrence_start = occurrence_start + 19'd9600;
    end else if (extra_halfframes == 2'd2) begin
      occurrence_start = occurrence_start + 19'd19200;
    end
  end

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
      arming   <= 1'b0;
      armed    <= 1'b0;
      arm_rank <= 3'd0;
    end else if (search_start || search_abort) begin
      arming   <= 1'b0;
      armed    <= 1'b0;
      arm_rank <= 3'd0;
    end else if (list_final) begin
      arming   <= 1'b1;
      arm_rank <= 3'd0;
    end else if (arming) begin
      arm_rank <= arm_rank + 3'd1;
      if (arm_rank == 3'd7) begin
        arming <= 1'b0;
        armed  <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arming) begin
      slot_start[arm_rank] <= occurrence_start[17:0];
      slot_odd[arm_rank]   <= first_halfframe[0] ^ extra_halfframes[0];
    end
  end

  // --------------------------------------------------------------------------
  // Sample selection
  // --------------------------------------------------------------------------

  // The offered index rises by one a transfer, so a slot opens on an equal
  // compare and then counts its 128 words. This keeps a subtractor out of
  // the ready path into the intake.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      at_start[k] = smp_index == slot_start[k];
      in_slot[k]  = armed && (active[k] || at_start[k]);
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

  assign several       = (need & ~pick) != 8'd0;
  assign capture_write = smp_valid && (need != 8'd0);
  assign last_sample   = count[pick_slot] == 7'd127;
  assign transfer      = smp_valid && smp_ready;

  // Sample F waits until every slot has its occurrence. Indexes arrive in
  // order, so the first one held is F itself.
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 8'd0;
      count  <= '0;
    end else if (search_start || search_abort) begin
      active <= 8'd0;
      count  <= '0;
    end else if (transfer) begin
      for (int k = 0; k < 8; k++) begin
        if (in_slot[k]) begin
          active[k] <= count[k] != 7'd127;
          count[k]  <= count[k] + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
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
      pa_addr  <= {pick_slot, count[pick_slot]};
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
    if (last_pending) begin
      fill_order[filled[2:0]] <= last_slot;
    end
  end

  assign job_valid    = taken != filled;
  assign job_slot     = fill_order[taken[2:0]];
  assign job_offset   = entry_offset[job_slot];
  assign job_nid2     = entry_nid2[job_slot];
  assign job_odd      = slot_odd[job_slot];
  assign capture_done = filled[3];

endmodule
