// ============================================================================
// control_probe.sv        Search configuration and capture threshold after reset
// ============================================================================

`timescale 1ns/1ps

// Reads search control by its RTL names, so it runs beside the RTL alone and
// never beside a netlist.
`define CONTROL xcheck_tb.dut.u_control

module xcheck_control_probe;

  localparam int SETTLE_CYCLES = 8;

  wire        clk           = xcheck_tb.dut.core_clk;
  wire        reset_n       = xcheck_tb.dut.core_reset_n;
  wire        config_clk    = `CONTROL.config_clk;
  wire        tail_clk      = `CONTROL.tail_clk;
  wire        threshold_clk = `CONTROL.threshold_clk;

  // --------------------------------------------------------------------------
  // Register clocks from reset on
  // --------------------------------------------------------------------------

  // The simulator loads a register on an edge from 0 to X, which the silicon
  // may not make. A register whose gated clock was ever unknown after reset
  // was asserted is therefore counted as unknown, however known its value
  // looks.
  bit armed = 1'b0;
  int config_unknown    = 0;
  int tail_unknown      = 0;
  int threshold_unknown = 0;

  always @(reset_n) begin
    if (reset_n === 1'b0) armed = 1'b1;
  end

  always @(config_clk)    if (armed && $isunknown(config_clk))    config_unknown++;
  always @(tail_clk)      if (armed && $isunknown(tail_clk))      tail_unknown++;
  always @(threshold_clk) if (armed && $isunknown(threshold_clk)) threshold_unknown++;

  // --------------------------------------------------------------------------
  // Values a few cycles after reset
  // --------------------------------------------------------------------------

  bit    checked  = 1'b0;
  string problems = "";

  task automatic need_known(string name, logic [17:0] value);
    if ($isunknown(value)) problems = {problems, $sformatf(", %s is %b", name, value)};
  endtask

  initial begin
    wait (armed);
    @(posedge reset_n);
    repeat (SETTLE_CYCLES) @(posedge clk);
    @(negedge clk);
    checked = 1'b1;

    $display("PROBE CONTROL W0 %0d WL %0d A %0d QSHIFT %0d ESHIFT %0d SSS_SHIFT %0d",
             `CONTROL.cfg_win_start, `CONTROL.cfg_win_len, `CONTROL.cfg_accum,
             `CONTROL.cfg_qshift, `CONTROL.cfg_eshift, `CONTROL.cfg_sss_shift);
    $display("PROBE CONTROL capture threshold F %0d (halfframe %0d, remainder %0d)",
             `CONTROL.capture_first, `CONTROL.capture_halfframe, `CONTROL.capture_remainder);
    $display("PROBE CONTROL unknown clock levels from reset on: config_clk %0d, tail_clk %0d, threshold_clk %0d",
             config_unknown, tail_unknown, threshold_unknown);

    need_known("cfg_win_start",     18'(`CONTROL.cfg_win_start));
    need_known("cfg_win_len",       18'(`CONTROL.cfg_win_len));
    need_known("cfg_accum",         18'(`CONTROL.cfg_accum));
    need_known("cfg_qshift",        18'(`CONTROL.cfg_qshift));
    need_known("cfg_eshift",        18'(`CONTROL.cfg_eshift));
    need_known("cfg_sss_shift",     18'(`CONTROL.cfg_sss_shift));
    need_known("capture_first",     18'(`CONTROL.capture_first));
    need_known("capture_halfframe", 18'(`CONTROL.capture_halfframe));
    need_known("capture_remainder", 18'(`CONTROL.capture_remainder));

    if (config_unknown > 0)
      problems = {problems, $sformatf(", search configuration clocked by config_clk, unknown %0d times from reset on",
                                      config_unknown)};
    if (tail_unknown + threshold_unknown > 0)
      problems = {problems, $sformatf({", capture threshold not known after reset: clocked by tail_clk and",
                                       " threshold_clk, unknown %0d and %0d times from reset on"},
                                      tail_unknown, threshold_unknown)};

    if (problems == "") begin
      $display("PROBE PASS search configuration and capture threshold known %0d cycles after reset",
               SETTLE_CYCLES);
    end else begin
      problems = problems.substr(2, problems.len() - 1);
      $display("PROBE FAIL: %s", problems);
      $error("xcheck_control_probe: %s", problems);
    end
  end

  final begin
    if (!checked) begin
      $display("PROBE FAIL: the run ended before the check, %0d cycles after reset", SETTLE_CYCLES);
      $error("xcheck_control_probe: the run ended before the check");
    end
  end

endmodule
