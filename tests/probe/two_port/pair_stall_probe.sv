// ============================================================================
// pair_stall_probe.sv        Write-back stalls on the detector's pair cycles
// ============================================================================

`timescale 1ns/1ps

// A capture write has priority over the detector's write-back on port A of
// the capture buffers (block specification of release 1.5, section 3.7), so
// it stalls the detector's pipeline when a write-back is due in the same
// cycle. In the butterfly stages the sum of a pair is written back in the
// cycle after its v read, which is also the cycle in which the pair waits for
// the shared multiplier (pair_valid). A capture write in that cycle is a
// stalled pair cycle: the pair must hold there, or its difference never
// reaches the multiplier and its product is never written back.
//
// The probe counts, for each detector job, the write-back stalls and the
// stalled pair cycles among them, and the capture writes that fall inside the
// job. It reads the device by the names listed here.
`define PAIR_DUT        cell_searcher_tb.dut
`define PAIR_BUTTERFLY  `PAIR_DUT.u_detector.u_butterfly

module pair_stall_probe;

  localparam int SLOTS = 8;

  // The transform writes each of the 128 words once in the derotation and
  // once in each of the seven butterfly stages (block specification of
  // release 1.5, section 4.5), and the search writes nothing back.
  localparam int WRITE_BACKS = 128 * 8;

  wire       clk          = `PAIR_DUT.core_clk;
  wire       reset_n      = `PAIR_DUT.core_reset_n;
  wire       search_start = `PAIR_DUT.search_start;
  wire       job_valid    = `PAIR_DUT.job_valid;
  wire       job_ready    = `PAIR_DUT.job_ready;
  wire [2:0] job_slot     = `PAIR_DUT.job_slot;
  wire       res_valid    = `PAIR_DUT.res_valid;
  wire [2:0] res_slot     = `PAIR_DUT.res_slot;
  wire       wb_valid     = `PAIR_DUT.wb_valid;
  wire       wb_ready     = `PAIR_DUT.wb_ready;
  wire       pair_valid   = `PAIR_BUTTERFLY.pair_valid;
  wire       advance      = `PAIR_BUTTERFLY.advance;

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Totals over the run, and the figures of the job in progress
  int     searches     = 0;
  longint stalls       = 0;
  longint pair_stalls  = 0;
  longint stall_starts = 0;
  longint pair_starts  = 0;
  string  pair_at      = "";
  int     jobs         = 0;
  bit     in_job       = 1'b0;
  int     job_slot_now = 0;
  longint job_start    = 0;
  longint job_stalls   = 0;
  longint job_pairs    = 0;
  longint job_writes   = 0;
  int     bad_jobs     = 0;
  string  bad_rows     = "";
  string  rows         = "";
  bit     stalled_before = 1'b0;

  // Read in the middle of the cycle, as the timing probe reads the device
  always @(negedge clk) begin : watch
    bit stall;
    if (reset_n === 1'b1) begin
      if (search_start) begin
        searches++;
        in_job = 1'b0;
      end
      if (`PAIR_DUT.search_abort === 1'b1) in_job = 1'b0;

      stall = wb_valid === 1'b1 && wb_ready === 1'b0;
      if (stall) begin
        stalls++;
        job_stalls++;
        if (!stalled_before) stall_starts++;
        if (pair_valid === 1'b1) begin
          pair_stalls++;
          job_pairs++;
          if (!stalled_before) begin
            pair_starts++;
            if (pair_starts <= 8)
              pair_at = {pair_at, $sformatf(" %0d", in_job ? cycle - job_start : -1)};
          end
        end
      end
      stalled_before = stall;
      if (wb_valid === 1'b1 && wb_ready === 1'b1) job_writes++;

      // A result and the next job can fall in one cycle: the result closes
      // the job before it first.
      if (res_valid === 1'b1 && in_job) begin
        rows = {rows, $sformatf(" %0d:%0d/%0d/%0d/%0d", res_slot, cycle - job_start, job_stalls, job_pairs, job_writes)};
        if (job_writes != WRITE_BACKS) begin
          bad_jobs++;
          bad_rows = {bad_rows, $sformatf(" slot %0d took %0d", res_slot, job_writes)};
        end
        jobs++;
        in_job = 1'b0;
      end

      if (job_valid === 1'b1 && job_ready === 1'b1) begin
        in_job       = 1'b1;
        job_slot_now = job_slot;
        job_start    = cycle;
        job_stalls   = 0;
        job_pairs    = 0;
        job_writes   = 0;
      end
    end else begin
      stalled_before = 1'b0;
      in_job         = 1'b0;
    end
  end

  // A stall freezes the butterfly, so the probe also checks that the two
  // names it reads agree: advance is low exactly in the stalled cycles.
  int disagreements = 0;

  always @(negedge clk) begin : agree
    if (reset_n === 1'b1 && (wb_valid === 1'b1 && wb_ready === 1'b0) !== (advance === 1'b0))
      disagreements++;
  end

  final begin : report
    $display("PROBE PAIRS jobs %0d (slot:cycles/stalls/stalled pair cycles/write-backs):%s", jobs, rows);
    $display("PROBE PAIRS total stalls %0d, stall starts %0d, stalled pair cycles %0d, stalls that start on one %0d",
             stalls, stall_starts, pair_stalls, pair_starts);
    $display("PROBE PAIRS first stalls on a pair cycle, cycles into their job:%s", pair_at == "" ? " none" : pair_at);
    if (bad_jobs != 0)
      $display("PROBE FAIL: %0d jobs did not take %0d write-backs:%s", bad_jobs, WRITE_BACKS, bad_rows);
    else if (jobs == 0 && searches != 0)
      $display("PROBE FAIL: never seen a detector job end");
    else if (disagreements != 0)
      $display("PROBE FAIL: advance and the stall condition disagree in %0d cycles", disagreements);
    else if (searches == 0)
      $display("PROBE FAIL: never seen search_start");
    else
      $display("PROBE PASS");
  end

endmodule
