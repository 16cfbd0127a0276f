// ============================================================================
// timing_probe.sv        Search end and detector timing of the bench
// ============================================================================

`timescale 1ns/1ps

// Every name that the probe reads in the device is listed here. All are nets
// of the top, which connect the units' ports, except the capture's armed
// flag, which no port shows.
`define PROBE_DUT           cell_searcher_tb.dut
`define PROBE_CAPTURE_ARMED `PROBE_DUT.u_capture.armed

module timing_probe;

  localparam int SLOTS = 8;

  // --------------------------------------------------------------------------
  // Device signals
  // --------------------------------------------------------------------------

  wire        clk           = `PROBE_DUT.core_clk;
  wire        reset_n       = `PROBE_DUT.core_reset_n;
  wire        search_start  = `PROBE_DUT.search_start;
  wire        search_abort  = `PROBE_DUT.search_abort;

  // Intake to correlator
  wire        hyp_start     = `PROBE_DUT.hyp_start;
  wire        hyp_last      = `PROBE_DUT.hyp_last;
  wire        hyp_sample    = `PROBE_DUT.hyp_sample;
  wire [12:0] hyp_position  = `PROBE_DUT.hyp_position;
  wire [3:0]  hyp_halfframe = `PROBE_DUT.hyp_halfframe;

  // List, phase and capture
  wire        list_final    = `PROBE_DUT.list_final;
  wire [2:0]  status_phase  = `PROBE_DUT.status_dst_response[5:3];
  wire        armed         = `PROBE_CAPTURE_ARMED;
  wire [17:0] first_index   = `PROBE_DUT.capture_first;

  // Samples
  wire        smp_valid     = `PROBE_DUT.smp_valid;
  wire        smp_ready     = `PROBE_DUT.smp_ready;
  wire [17:0] smp_index     = `PROBE_DUT.smp_index;
  wire        port_valid    = `PROBE_DUT.s_axis_sample_tvalid;
  wire        port_ready    = `PROBE_DUT.s_axis_sample_tready;

  // Detector
  wire        job_valid     = `PROBE_DUT.job_valid;
  wire        job_ready     = `PROBE_DUT.job_ready;
  wire [2:0]  job_slot      = `PROBE_DUT.job_slot;
  wire        res_valid     = `PROBE_DUT.res_valid;
  wire [2:0]  res_slot      = `PROBE_DUT.res_slot;
  wire        req_valid     = `PROBE_DUT.req_valid;
  wire        req_ready     = `PROBE_DUT.req_ready;

  int lanes;

  initial lanes = `PROBE_DUT.LANES;

  // --------------------------------------------------------------------------
  // Cycle count
  // --------------------------------------------------------------------------

  // Cycle c runs from rising edge c to edge c + 1. The device is read in the
  // middle of the cycle, and an event is dated by the first cycle in which
  // its signal is high: a strobe in the cycle before the edge that takes it,
  // a register in the cycle after the edge that sets it.
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Events of the latest search
  // --------------------------------------------------------------------------

  int     searches      = 0;
  longint start_at      = -1;
  longint last_hyp_at   = -1;
  longint list_final_at = -1;
  longint phase3_at     = -1;
  longint armed_at      = -1;
  longint sample_f_at   = -1;
  longint port_f_at     = -1;
  longint sample_f      = -1;
  longint first_seen    = -1;
  longint port_count    = 0;
  longint stalls        = 0;
  longint job_at        [SLOTS];
  int     result_slot   [SLOTS];
  longint result_cycles [SLOTS];
  longint result_stalls [SLOTS];
  int     results       = 0;

  always @(negedge clk) begin : watch
    if (reset_n !== 1'b1) begin
      start_at = -1;
    end else begin
      if (search_start) begin
        searches++;
        start_at      = cycle;
        last_hyp_at   = -1;
        list_final_at = -1;
        phase3_at     = -1;
        armed_at      = -1;
        sample_f_at   = -1;
        port_f_at     = -1;
        sample_f      = -1;
        first_seen    = -1;
        port_count    = 0;
        stalls        = 0;
        results       = 0;
        foreach (job_at[i]) job_at[i] = -1;
      end

      if (start_at >= 0) begin
        // The last window hypothesis is the odd sample of the last position
        // of half-frame A-1, t_last = 9600 (A - 1) + 2 p_max + 1.
        if (hyp_start && hyp_last && hyp_sample) begin
          last_hyp_at = cycle;
          sample_f    = 9600 * longint'(hyp_halfframe) + 2 * longint'(hyp_position) + 1 + 191;
          first_seen  = longint'(first_index);
        end

        if (list_final && list_final_at < 0) list_final_at = cycle;
        if (status_phase == 3'd3 && phase3_at < 0) phase3_at = cycle;
        if (armed === 1'b1 && armed_at < 0) armed_at = cycle;

        // Sample F leaves the intake for the window and the capture
        if (smp_valid && smp_ready && sample_f >= 0 && longint'(smp_index) == sample_f && sample_f_at < 0)
          sample_f_at = cycle;

        // Detector jobs and results, matched by slot
        if (req_valid && !req_ready) stalls++;
        if (job_valid && job_ready && !search_abort) job_at[job_slot] = cycle;
        if (res_valid && results < SLOTS) begin
          result_slot[results]   = res_slot;
          result_cycles[results] = job_at[res_slot] >= 0 ? cycle - job_at[res_slot] : -1;
          result_stalls[results] = stalls;
          stalls = 0;
          results++;
        end
      end
    end
  end

  // The bench drives the sample port on the falling edge, so the port is read
  // on the rising edge. Samples are counted from START, which is exact while
  // no sample is in flight at START, as in the bench's search runs.
  always @(posedge clk) begin : watch_port
    if (reset_n === 1'b1 && start_at >= 0 && port_valid && port_ready) begin
      if (sample_f >= 0 && port_count == sample_f && port_f_at < 0) port_f_at = cycle;
      port_count++;
    end
  end

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------

  function automatic string after_last(input longint at);
    if (at < 0 || last_hyp_at < 0) return "-";
    return $sformatf("%0d", at - last_hyp_at);
  endfunction

  final begin : report
    string problems;
    string detector;

    problems = "";
    if (searches == 0)     problems = {problems, ", never seen search_start"};
    if (last_hyp_at < 0)   problems = {problems, ", never seen last hypothesis (hyp_start, hyp_last, hyp_sample)"};
    if (list_final_at < 0) problems = {problems, ", never seen list_final"};
    if (phase3_at < 0)     problems = {problems, ", never seen PHASE 3 (status_dst_response)"};
    if (armed_at < 0)      problems = {problems, ", never seen capture armed (u_capture.armed)"};
    if (sample_f_at < 0)   problems = {problems, ", never seen sample F (smp_valid, smp_ready, smp_index)"};
    if (port_f_at < 0)     problems = {problems, ", never seen sample F at the port"};
    if (results < SLOTS)   problems = {problems, $sformatf(", never seen %0d of %0d detector results", SLOTS - results, SLOTS)};
    if (first_seen >= 0 && first_seen != sample_f)
      problems = {problems, $sformatf(", capture_first %0d, F %0d", first_seen, sample_f)};

    detector = "";
    for (int i = 0; i < results; i++) begin
      if (result_cycles[i] < 0) problems = {problems, $sformatf(", never seen the job of slot %0d", result_slot[i])};
      detector = {detector, $sformatf(" %0d:%0d/%0d", result_slot[i], result_cycles[i], result_stalls[i])};
    end

    // One row: LANES, last hypothesis (cycle, after START), then cycles after
    // it to list final, PHASE 3, capture armed, sample F at the intake and
    // sample F at the port
    $display("PROBE ROW %0d %s %s %s %s %s %s %s", lanes,
             last_hyp_at < 0 ? "-" : $sformatf("%0d", last_hyp_at),
             last_hyp_at < 0 ? "-" : $sformatf("%0d", last_hyp_at - start_at),
             after_last(list_final_at), after_last(phase3_at), after_last(armed_at),
             after_last(sample_f_at), after_last(port_f_at));
    $display("PROBE DETECTOR %0d slot:cycles/access stalls, detection order:%s", lanes, detector);
    if (sample_f >= 0) $display("PROBE F %0d t_last %0d", sample_f, sample_f - 191);

    if (problems == "") begin
      $display("PROBE PASS");
    end else begin
      problems = problems.substr(2, problems.len() - 1);
      $display("PROBE FAIL: %s", problems);
      $error("timing_probe: %s", problems);
    end
  end

endmodule
