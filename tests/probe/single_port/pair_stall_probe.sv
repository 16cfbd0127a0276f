// ============================================================================
// pair_stall_probe.sv        Detector write-backs against capture stalls
// ============================================================================

`timescale 1ns/1ps

// Both capture buffers share one port, where a capture write has priority and
// the detector's access waits a cycle (a stall). The transform writes each of
// the 128 words of its slot back once in the derotation and once in each of
// the four passes of groups, so a job must make exactly 640 write-backs, 128
// distinct words a pass, all in its own slot. The bench can't see a write-back
// that is doubled with the same data, nor one dropped on a word that the
// search never reads.
//
// Write-backs are counted at the buffers' port, one cycle after the request,
// so that a fault in the arbiter shows as well as one in the sequencer. A
// port write that follows no capture write is a write-back. Every name that
// the probe reads in the device is listed here.
`define PAIR_DUT      cell_searcher_tb.dut
`define PAIR_DETECTOR `PAIR_DUT.u_detector

module pair_stall_probe;

  localparam int WORDS       = 128;
  localparam int PASSES      = 5;
  localparam int WRITE_BACKS = WORDS * PASSES;

  // --------------------------------------------------------------------------
  // Device signals
  // --------------------------------------------------------------------------

  wire       clk          = `PAIR_DUT.core_clk;
  wire       reset_n      = `PAIR_DUT.core_reset_n;
  wire       search_start = `PAIR_DUT.search_start;
  wire       search_abort = `PAIR_DUT.search_abort;
  wire       test_mode    = `PAIR_DUT.test_mode;

  // Jobs and results
  wire       job_valid    = `PAIR_DUT.job_valid;
  wire       job_ready    = `PAIR_DUT.job_ready;
  wire [2:0] job_slot     = `PAIR_DUT.job_slot;
  wire       res_valid    = `PAIR_DUT.res_valid;
  wire [2:0] res_slot     = `PAIR_DUT.res_slot;

  // Port requests
  wire       cap_write    = `PAIR_DUT.cap_write;
  wire [9:0] cap_addr     = `PAIR_DUT.cap_addr;
  wire       req_valid    = `PAIR_DUT.req_valid;
  wire       req_write    = `PAIR_DUT.req_write;
  wire       req_ready    = `PAIR_DUT.req_ready;

  // Port of both buffers, one cycle after the request
  wire       port_en      = `PAIR_DUT.port_en;
  wire       port_we      = `PAIR_DUT.port_we;
  wire [9:0] port_addr    = `PAIR_DUT.port_addr;

  // Transform sequence: pass 0 derotates, passes 1 to 4 run groups, whose
  // reads are ops 0 to 3 and writes ops 4 to 7. Pass 5 is the search.
  wire [2:0] pass         = `PAIR_DETECTOR.pass;
  wire [7:0] count        = `PAIR_DETECTOR.count;
  wire [2:0] op           = `PAIR_DETECTOR.op;

  longint cycle = 0;

  // Port accesses over the run, as the buffers see them
  longint port_reads       = 0;
  longint port_write_backs = 0;
  longint port_captures    = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Job in progress
  // --------------------------------------------------------------------------

  bit         in_job       = 1'b0;
  int         slot_now     = 0;
  longint     job_start    = 0;
  longint     job_stalls   = 0;
  longint     job_turns    = 0;
  longint     job_writes   = 0;
  longint     job_outside  = 0;
  longint     job_stray    = 0;
  int         pass_writes  [PASSES];
  bit [127:0] pass_words   [PASSES];

  function automatic void open_job(int slot);
    in_job      = 1'b1;
    slot_now    = slot;
    job_start   = cycle;
    job_stalls  = 0;
    job_turns   = 0;
    job_writes  = 0;
    job_outside = 0;
    job_stray   = 0;
    foreach (pass_writes[p]) begin
      pass_writes[p] = 0;
      pass_words[p]  = '0;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Totals
  // --------------------------------------------------------------------------

  int     searches       = 0;
  int     jobs           = 0;
  int     bad_jobs       = 0;
  longint stalls         = 0;
  longint stall_starts   = 0;
  longint turn_stalls    = 0;
  longint write_stalls   = 0;
  longint turn_starts    = 0;
  longint moved          = 0;
  longint lost_captures  = 0;
  string  turn_at        = "";
  string  rows           = "";
  string  bad_rows       = "";

  // Values of the cycle before
  bit       stalled_before = 1'b0;
  bit       capture_before = 1'b0;
  bit [9:0] capture_addr   = '0;
  int       pass_before    = 0;
  bit       hold_before    = 1'b0;
  bit [2:0] pass_held      = '0;
  bit [7:0] count_held     = '0;
  bit [2:0] op_held        = '0;

  // --------------------------------------------------------------------------
  // Close a job
  // --------------------------------------------------------------------------

  function automatic void close_job(int slot);
    string passes;
    bit    bad;
    bad    = job_writes != WRITE_BACKS || job_outside != 0 || job_stray != 0;
    passes = "";
    foreach (pass_writes[p]) begin
      passes = {passes, $sformatf(" %0d/%0d", pass_writes[p], $countones(pass_words[p]))};
      if (pass_writes[p] != WORDS || pass_words[p] != '1) bad = 1'b1;
    end

    rows = {rows, $sformatf(" %0d:%0d/%0d/%0d/%0d", slot, cycle - job_start, job_stalls, job_turns, job_writes)};
    if (bad) begin
      bad_jobs++;
      bad_rows = {bad_rows, $sformatf(" slot %0d took %0d, %0d in another slot, %0d after the transform, writes/words a pass%s;",
                                      slot, job_writes, job_outside, job_stray, passes)};
    end
    jobs++;
    in_job = 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Watch
  // --------------------------------------------------------------------------

  // Read in the middle of the cycle, as the timing probe reads the device
  always @(negedge clk) begin : watch
    bit stall;
    bit turn;
    bit port_write;

    if (reset_n !== 1'b1) begin
      in_job         = 1'b0;
      stalled_before = 1'b0;
      capture_before = 1'b0;
      hold_before    = 1'b0;
    end else begin
      if (search_start === 1'b1) searches++;

      // The port carries the request of the cycle before
      port_write = port_en === 1'b1 && port_we === 1'b1 && test_mode !== 1'b1;
      if (port_en === 1'b1 && port_we !== 1'b1 && test_mode !== 1'b1) port_reads++;
      if (port_write && capture_before) port_captures++;
      if (port_write && !capture_before) port_write_backs++;
      if (capture_before) begin
        if (!port_write || port_addr !== capture_addr) lost_captures++;
      end else if (port_write && in_job) begin
        job_writes++;
        if (port_addr[9:7] != 3'(slot_now)) job_outside++;
        if (pass_before < PASSES) begin
          pass_writes[pass_before]++;
          pass_words[pass_before][port_addr[6:0]] = 1'b1;
        end else begin
          job_stray++;
        end
      end

      // The sequence must hold through a stall
      if (hold_before && search_abort !== 1'b1 && {pass, count, op} !== {pass_held, count_held, op_held})
        moved++;

      // Stalls, and those on the turn from reads to writes or on a write
      stall = req_valid === 1'b1 && req_ready === 1'b0;
      turn  = stall && pass >= 3'd1 && pass <= 3'd4 && op == 3'd3 && count != 8'd0;
      if (stall) begin
        stalls++;
        if (!stalled_before) stall_starts++;
        if (in_job) job_stalls++;
        if (turn) turn_stalls++;
        if (req_write === 1'b1) write_stalls++;
        if (turn || req_write === 1'b1) begin
          if (in_job) job_turns++;
          if (turn && !stalled_before) begin
            turn_starts++;
            if (turn_starts <= 8)
              turn_at = {turn_at, $sformatf(" %0d", in_job ? cycle - job_start : -1)};
          end
        end
      end

      // A result and the next job can fall in one cycle: the result closes
      // the job before it first.
      if (search_abort === 1'b1) in_job = 1'b0;
      if (res_valid === 1'b1 && in_job) close_job(res_slot);
      if (job_valid === 1'b1 && job_ready === 1'b1 && search_abort !== 1'b1) open_job(job_slot);

      stalled_before = stall;
      capture_before = cap_write === 1'b1;
      capture_addr   = cap_addr;
      pass_before    = pass;
      hold_before    = stall && pass < 3'(PASSES);
      pass_held      = pass;
      count_held     = count;
      op_held        = op;
    end
  end

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------

  final begin : report
    string problem;

    $display("PROBE PORT accesses of each buffer: %0d reads, %0d write-backs, %0d capture writes, %0d in all",
             port_reads, port_write_backs, port_captures, port_reads + port_write_backs + port_captures);

    $display("PROBE PAIRS jobs %0d (slot:cycles/stalls/stalls on a turn or a write/write-backs):%s", jobs, rows);
    $display("PROBE PAIRS total stalls %0d, stall starts %0d, on a turn %0d, on a write %0d, stalls on a turn or a write %0d",
             stalls, stall_starts, turn_stalls, write_stalls, turn_stalls + write_stalls);
    $display("PROBE PAIRS first stalls on a turn, cycles into their job:%s", turn_at == "" ? " none" : turn_at);

    problem = "";
    if (bad_jobs != 0)
      problem = $sformatf("%0d of %0d jobs did not take %0d write-backs, each word once a pass in their slot:%s",
                          bad_jobs, jobs, WRITE_BACKS, bad_rows);
    else if (moved != 0)
      problem = $sformatf("the transform sequence moved on in %0d stalled cycles", moved);
    else if (lost_captures != 0)
      problem = $sformatf("%0d capture writes did not reach the port", lost_captures);
    else if (searches == 0)
      problem = "never seen search_start";
    else if (jobs == 0)
      problem = "never seen a detector job end";

    if (problem == "") begin
      $display("PROBE PASS");
    end else begin
      $display("PROBE FAIL: %s", problem);
      $error("pair_stall_probe: %s", problem);
    end
  end

endmodule
