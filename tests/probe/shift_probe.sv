// ============================================================================
// shift_probe.sv        Window shifts against the samples hypotheses read
// ============================================================================

`timescale 1ns/1ps

// Correlated hypothesis t reads samples t to t + 127, so sample n of a search
// must shift into the window exactly when some correlated t has
// t <= n <= t + 127. The probe applies that rule to every search sample from
// the configuration that the device took at START, and compares it with the
// window's shift enable sample by sample. Every name that it reads in the
// device is listed here.
`define SHIFT_DUT    cell_searcher_tb.dut
`define SHIFT_ENABLE `SHIFT_DUT.u_window.shift

module shift_probe;

  localparam int POSITIONS  = 4800;
  localparam int HALF_FRAME = 9600;
  localparam int TAPS       = 128;

  // --------------------------------------------------------------------------
  // Device signals
  // --------------------------------------------------------------------------

  wire        clk          = `SHIFT_DUT.core_clk;
  wire        reset_n      = `SHIFT_DUT.core_reset_n;
  wire        search_start = `SHIFT_DUT.search_start;
  wire        search_abort = `SHIFT_DUT.search_abort;
  wire        busy         = `SHIFT_DUT.status_dst_response[0];
  wire [12:0] win_start    = `SHIFT_DUT.cfg_win_start;
  wire [12:0] win_len      = `SHIFT_DUT.cfg_win_len;
  wire [4:0]  accum        = `SHIFT_DUT.cfg_accum;
  wire        smp_valid    = `SHIFT_DUT.smp_valid;
  wire        smp_ready    = `SHIFT_DUT.smp_ready;
  wire [17:0] smp_index    = `SHIFT_DUT.smp_index;
  wire        shift        = `SHIFT_ENABLE;

  // --------------------------------------------------------------------------
  // Shift rule
  // --------------------------------------------------------------------------

  int w0;
  int wl;
  int a;

  function automatic bit correlated(longint t);
    longint position;
    if (t / HALF_FRAME >= a) return 1'b0;
    position = (t % HALF_FRAME) / 2;
    return (position - w0 + POSITIONS) % POSITIONS < wl;
  endfunction

  // --------------------------------------------------------------------------
  // Search in progress
  // --------------------------------------------------------------------------

  bit     open          = 1'b0;
  int     number        = 0;
  longint samples       = 0;
  longint expected      = 0;
  longint seen          = 0;
  longint stray         = 0;
  longint last_read     = -1;
  longint first_differs = -1;
  string  first_note    = "";
  longint misnumbered   = -1;
  longint idle_before   = 0;

  // Totals
  int     searches      = 0;
  int     failures      = 0;
  longint total_samples = 0;
  longint total_shifts  = 0;
  longint idle_samples  = 0;
  longint idle_shifts   = 0;
  longint unknown       = 0;

  function automatic void open_search();
    searches++;
    number        = searches;
    open          = 1'b1;
    w0            = int'(win_start);
    wl            = int'(win_len);
    a             = int'(accum);
    samples       = 0;
    expected      = 0;
    seen          = 0;
    stray         = 0;
    last_read     = -1;
    first_differs = -1;
    first_note    = "";
    misnumbered   = -1;
    idle_before   = idle_samples;
    idle_samples  = 0;
  endfunction

  function automatic void take_sample(bit shifted);
    bit wanted;
    if (correlated(samples)) last_read = samples;
    wanted = last_read >= 0 && samples - last_read < TAPS;
    if (wanted) expected++;
    if (shifted) seen++;
    if (wanted != shifted && first_differs < 0) begin
      first_differs = samples;
      first_note    = wanted ? $sformatf("read by hypothesis %0d, not shifted", last_read)
                             : "shifted, read by no correlated hypothesis";
    end
    if (longint'(smp_index) != samples && misnumbered < 0) misnumbered = samples;
    samples++;
  endfunction

  function automatic void close_search(string reason);
    string problem;
    open = 1'b0;
    total_samples += samples;
    total_shifts  += seen;
    $display("PROBE SEARCH %0d W0 %0d WL %0d A %0d samples %0d shifts expected %0d seen %0d, %0d idle samples before START, ended by %s",
             number, w0, wl, a, samples, expected, seen, idle_before, reason);

    problem = "";
    if (seen != expected)
      problem = $sformatf("search %0d (W0 %0d WL %0d A %0d) shifted the window %0d times in %0d samples, expected %0d",
                          number, w0, wl, a, seen, samples, expected);
    else if (first_differs >= 0)
      problem = $sformatf("search %0d (W0 %0d WL %0d A %0d) shifted the window on other samples than expected",
                          number, w0, wl, a);
    if (first_differs >= 0)
      problem = {problem, $sformatf(", first at sample %0d (%s)", first_differs, first_note)};
    if (stray > 0)
      problem = {problem, $sformatf(", %0d shifts without a sample", stray)};
    if (misnumbered >= 0)
      problem = {problem == "" ? $sformatf("search %0d", number) : problem,
                 $sformatf(", smp_index differs from the search's count from sample %0d", misnumbered)};

    if (problem != "") begin
      failures++;
      $display("PROBE FAIL: %s", problem);
      $error("shift_probe: %s", problem);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Watch
  // --------------------------------------------------------------------------

  // The device is read in the middle of the cycle. A strobe acts at the edge
  // that ends its cycle, so a sample that moves in the cycle of START belongs
  // to no search, and one that moves in the cycle of ABORT to the search that
  // it ends.
  always @(negedge clk) begin : watch
    bit moved;
    if (reset_n !== 1'b1) begin
      if (open) close_search("core reset");
    end else begin
      moved = smp_valid === 1'b1 && smp_ready === 1'b1;
      if (shift !== 1'b0 && shift !== 1'b1) unknown++;

      if (search_start === 1'b1) begin
        if (open) close_search("START");
        if (moved) idle_samples++;
        if (shift === 1'b1) idle_shifts++;
        open_search();
      end else if (open && busy !== 1'b1) begin
        close_search("DONE");
        if (moved) idle_samples++;
        if (shift === 1'b1) idle_shifts++;
      end else if (open) begin
        if (moved) begin
          take_sample(shift === 1'b1);
        end else if (shift === 1'b1) begin
          seen++;
          stray++;
        end
        if (search_abort === 1'b1) close_search("ABORT");
      end else begin
        if (moved) idle_samples++;
        if (shift === 1'b1) idle_shifts++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------

  final begin : report
    string problems;
    if (open) close_search("end of run");

    problems = "";
    if (searches == 0)   problems = {problems, ", never seen a search (search_start)"};
    if (failures > 0)    problems = {problems, $sformatf(", %0d of %0d searches failed", failures, searches)};
    if (idle_shifts > 0) problems = {problems, $sformatf(", %0d window shifts between searches", idle_shifts)};
    if (unknown > 0)     problems = {problems, $sformatf(", shift enable unknown in %0d cycles", unknown)};

    if (problems == "") begin
      $display("PROBE PASS %0d searches, %0d samples, %0d window shifts", searches, total_samples, total_shifts);
    end else begin
      problems = problems.substr(2, problems.len() - 1);
      $display("PROBE FAIL: %s", problems);
      $error("shift_probe: %s", problems);
    end
  end

endmodule
