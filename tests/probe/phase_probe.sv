// ============================================================================
// phase_probe.sv        PHASE 3 latency from the core to STATUS
// ============================================================================

`timescale 1ns/1ps

`define PHASE_TB  cell_searcher_tb
`define PHASE_DUT cell_searcher_tb.dut

module phase_probe;

  // --------------------------------------------------------------------------
  // Device signals
  // --------------------------------------------------------------------------

  wire       core_clk     = `PHASE_DUT.core_clk;
  wire       core_reset_n = `PHASE_DUT.core_reset_n;
  wire       bus_reset_n  = `PHASE_DUT.bus_reset_n;
  wire       search_start = `PHASE_DUT.search_start;
  wire [2:0] core_phase   = `PHASE_DUT.u_control.phase;
  wire [2:0] status_phase = `PHASE_DUT.u_regs.status_phase;

  localparam int CAPTURE  = 3;
  localparam int SEARCHES = 16;

  // --------------------------------------------------------------------------
  // Events of each search
  // --------------------------------------------------------------------------

  // Times are those of the value changes, so that the latency is exact
  // whichever edge moves status_phase.
  int      searches = 0;
  realtime core_at [SEARCHES];
  realtime view_at [SEARCHES];
  string   problems = "";

  always @(negedge core_clk) begin : watch_start
    if (core_reset_n === 1'b1 && search_start === 1'b1) begin
      if (searches < SEARCHES) begin
        core_at[searches] = -1.0;
        view_at[searches] = -1.0;
      end
      searches++;
    end
  end

  always @(core_phase) begin : watch_core
    int search;
    search = searches - 1;
    if (core_reset_n === 1'b1 && search >= 0 && search < SEARCHES && core_phase === 3'(CAPTURE)
        && core_at[search] < 0)
      core_at[search] = $realtime;
  end

  always @(status_phase) begin : watch_view
    int search;
    search = searches - 1;
    if (bus_reset_n === 1'b1 && search >= 0 && search < SEARCHES && !$isunknown(status_phase)
        && status_phase >= 3'(CAPTURE) && view_at[search] < 0) begin
      if (core_at[search] < 0)
        problems = {problems, $sformatf(", search %0d: status_phase %0d at %0.1f ns, before the core's PHASE 3",
                                        search + 1, status_phase, $realtime)};
      else
        view_at[search] = $realtime;
    end
  end

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------

  final begin : report
    int      lanes;
    int      hypothesis;
    int      margin_cycles;
    realtime core_period;
    realtime pclk_period;
    realtime allowance;
    realtime margin;
    realtime latency;
    realtime worst;

    lanes       = `PHASE_DUT.LANES;
    core_period = `PHASE_TB.core_period;
    pclk_period = `PHASE_TB.pclk_period;

    // PHASE 3 at 4T + 31 and sample F at 4T + 63 at the earliest, from the
    // start of the last hypothesis (*ARCATA-SRCH Cell Searcher: Block
    // Specification*, section 4.7). The table counts F where the intake takes
    // it from the skid buffer, one cycle after the port's handshake, and the
    // bench counts accepted samples at the port, so one cycle comes off.
    hypothesis    = (128 + lanes - 1) / lanes;
    margin_cycles = (4 * hypothesis + 63) - (4 * hypothesis + 31) - 1;
    margin        = margin_cycles * core_period;

    // The bench reads STATUS back to back, a read every two pclk cycles, and
    // each read loads PRDATA at its setup edge. A change just after a setup
    // edge waits two cycles for the next one, the access edge follows one
    // cycle later, and the bench notes the samples accepted half a cycle
    // after that, on the falling edge at which its read task returns.
    allowance = 3.5 * pclk_period;

    worst = -1.0;
    if (searches == 0) problems = {problems, ", never seen search_start"};
    if (searches > SEARCHES) problems = {problems, $sformatf(", %0d searches, more than %0d", searches, SEARCHES)};
    for (int search = 0; search < searches && search < SEARCHES; search++) begin
      if (core_at[search] < 0) begin
        problems = {problems, $sformatf(", search %0d: never seen PHASE 3 (u_control.phase)", search + 1)};
        continue;
      end
      if (view_at[search] < 0) begin
        problems = {problems, $sformatf(", search %0d: PHASE 3 at %0.1f ns never reached status_phase",
                                        search + 1, core_at[search])};
        continue;
      end
      latency = view_at[search] - core_at[search];
      if (latency > worst) worst = latency;
      $display("PROBE SEARCH %0d: PHASE 3 at %0.1f ns, status_phase at %0.1f ns, latency %0.1f ns",
               search + 1, core_at[search], view_at[search], latency);
      if (latency + allowance >= margin)
        problems = {problems, $sformatf(", search %0d: PHASE 3 latency %0.1f ns plus read allowance %0.1f ns is %0.1f ns, not below the margin of %0.1f ns",
                                        search + 1, latency, allowance, latency + allowance, margin)};
    end

    $display("PROBE PHASE LANES %0d, core_clk %0.2f ns, %0d search%s: latency %s ns, allowance %0.1f ns, sum %s ns, margin %0.1f ns (%0d cycles)",
             lanes, core_period, searches, searches == 1 ? "" : "es", worst < 0 ? "-" : $sformatf("%0.1f", worst), allowance,
             worst < 0 ? "-" : $sformatf("%0.1f", worst + allowance), margin, margin_cycles);

    if (problems == "") begin
      $display("PROBE PASS");
    end else begin
      problems = problems.substr(2, problems.len() - 1);
      $display("PROBE FAIL: %s", problems);
      $error("phase_probe: %s", problems);
    end
  end

endmodule
