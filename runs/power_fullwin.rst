.. ============================================================================
.. power_fullwin.rst        Power on case fullwin, release 1.1 and new layout
.. ============================================================================

===================================================
Power on Case fullwin: Release 1.1 and New Layout
===================================================

1 Run
=====

Sign-off's power check measures the workload run alone. The power of a
second activity, the bench's case fullwin (the whole window of 4,800
positions, one accumulation), comes from the project's own power run:

.. code-block:: text

   make power-run CASE=fullwin POWER_LAYOUT=NAME POWER_NETLIST=V POWER_SPEF=SPEF

The routed netlist runs in the locked bench (``+test=fullwin``) with cell
models made from the Liberty functions, at the functional constraints' clock
periods (core_clk 10 ns, pclk 20 ns), and the simulator writes the activity
of ``cell_searcher_tb.dut`` over the whole run, clock pins and gated clocks
included. The timer reads the typical Liberty views of the cells and both
SRAMs, the netlist, its typical SPEF and the functional constraints with
propagated clocks, then the activity, and reports the power by group and by
instance. The cell models have no delays, so glitches are not counted, as in
sign-off's check.

Two layouts were read, as the following table lists. Release 1.1 is the
layout of run 18, whose netlist and SPEF have the SHA-256 of its hand-off
manifest. The new layout is the one whose DEF (SHA-256 13f1dcfe...)
sign-off's power check measured at 20.16 mW. Its netlist and SPEF were
copied into the build folder before use.

.. list-table::
   :header-rows: 1

   * - Layout
     - Netlist SHA-256
     - Typical SPEF SHA-256
     - Instances
   * - release 1.1 (commit bb5eeaf)
     - 3696a529...
     - 29eea574...
     - 55,022
   * - new layout
     - f942cfb4...
     - ec6460e3...
     - 51,130

On both layouts the timer annotated every pin but the 760 pins of the two
capture RAMs, whose model the simulator leaves out of its activity file, and
found parasitics on every loaded net.

.. code-block:: text

   new layout, fullwin:
   bench     Run fullwin: core_clk 10.00 ns, pclk 20.00 ns, gaps 0%, stall 0%, seed 1
   activity  build/power/new/fullwin/activity.raw.saif: duration 5477083100 x 1 ps, 51130 instances, 115951 escapes dropped
   drivers without parasitics: 64, none of them loaded
   annotated pins: 185382
   unannotated pins: 760, on 2 instances of RM_IHPSG13_2P_1024x32_c2_bm_bist

2 Validation on the workload
============================

The same run on the workload gives the totals below, beside those of
sign-off's power check on the same layouts.

.. list-table::
   :header-rows: 1

   * - Layout
     - Own power run
     - Sign-off
     - Difference
   * - release 1.1
     - 46.341 mW
     - 46.242 mW (run 18)
     - +0.099 mW (+0.2%)
   * - new layout
     - 20.151 mW
     - 20.160 mW
     - -0.009 mW (-0.05%)

The groups of the new layout are compared in the next table.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Own power run
     - Sign-off
   * - sequential
     - 4.721
     - 4.771
   * - combinational
     - 2.580
     - 2.565
   * - clock
     - 4.364
     - 4.326
   * - macro
     - 8.486
     - 8.498
   * - internal, switching, leakage
     - 16.140, 3.994, 0.017
     - 16.194, 3.950, 0.017

Neither run's activity has delays, so the difference is not glitch power.
It most likely comes from the two simulations. This one starts every
register unknown and counts no transition out of an unknown value. The
timer annotated 185,382 pins from it against 185,921 in sign-off's check,
and the capture RAMs' 760 pins take their drivers' activity here. The groups
differ by 0.05 mW at most and the totals by 0.2% at most.

3 Case fullwin
==============

The fullwin run lasts 5,477 us (547,708 core_clk cycles), 16 times the
workload. After the search the bench reads all 4,800 window bins over APB,
about a fifth of the run, and the power is the average over the whole run.
The totals by group are given below.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Release 1.1
     - New layout
     - Change
   * - sequential
     - 18.035
     - 7.296
     - -10.739
   * - combinational
     - 6.268
     - 6.296
     - +0.028
   * - clock
     - 7.428
     - 4.874
     - -2.554
   * - macro
     - 1.164
     - 1.164
     - 0.000
   * - internal, switching, leakage
     - 24.113, 8.765, 0.017
     - 12.550, 7.063, 0.017
     - -11.563, -1.702, 0.000
   * - total
     - 32.895
     - 19.630
     - -13.265 (-40%)

The split by top-level instance follows, in mW, with the clock tree and the
other buffers of the top level apart.

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.1
     - New layout
     - Change
   * - u_window
     - 0.89
     - 0.47
     - -0.42
   * - clock tree (top level)
     - 7.39
     - 4.26
     - -3.13
   * - other top-level buffers
     - 1.12
     - 1.11
     - -0.02
   * - capture RAMs
     - 0.96
     - 0.72
     - -0.24
   * - u_detector
     - 3.41
     - 0.91
     - -2.50
   * - u_bins
     - 2.54
     - 0.75
     - -1.79
   * - u_correlator
     - 8.59
     - 8.56
     - -0.03
   * - u_report
     - 1.30
     - 0.14
     - -1.16
   * - u_combiner
     - 2.47
     - 2.03
     - -0.44
   * - u_list
     - 1.09
     - 0.08
     - -1.02
   * - crossings and reset bridges
     - 0.80
     - 0.18
     - -0.62
   * - u_regs
     - 0.78
     - 0.11
     - -0.67
   * - u_capture
     - 0.64
     - 0.11
     - -0.53
   * - u_intake
     - 0.49
     - 0.17
     - -0.32
   * - u_control
     - 0.43
     - 0.04
     - -0.38
   * - total
     - 32.90
     - 19.63
     - -13.27

Most of the drop is in the flops of the detector, bins, list, report stream
and registers, and in the core_clk tree (163 buffers in place of 551, 2.76 mW
in place of 5.74 mW). The correlator's power is unchanged.

4 Durations
===========

The runs took the times below, on a machine shared with other jobs.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulator threads
     - Bench run
     - Timer
   * - release 1.1, workload
     - 4
     - 103 s
     - 21 s
   * - release 1.1, fullwin
     - 6
     - 1,337 s
     - 18 s
   * - new layout, workload
     - 4
     - 40 s
     - 16 s
   * - new layout, fullwin
     - 4
     - 895 s
     - 19 s

The release 1.1 fullwin activity is the same byte for byte as that of an
earlier run of the same simulator command on 4 threads, and the new layout's
workload activity is the same on 4 and 6 threads.
``make power-report-bad`` stopped the run on both of its bad inputs:

.. code-block:: text

   bad input names: ERROR: u_bin_crossing._018_/A has no activity in build/power/new/workload/activity.raw.saif
   bad input half: ERROR: 25809 loaded nets have no parasitics in build/power/new/workload/bad/half.spef

5 Not checked
=============

- The timer gives an SRAM's read-data outputs no activity, even where the
  activity file holds it, so the switching of those 384 nets is not counted.
  From their typical SPEF capacitance (2.22 pF in all) and the toggle counts
  of the activity files it is 0.008 mW on the workload and 0.001 mW on
  fullwin, both on the new layout.
- The capture RAMs' 760 pins take the activity of their drivers.
- Glitch power is not counted (no cell delays).
- A fullwin run takes 15 to 22 minutes, far above the few minutes of the
  other own runs, because of its 5.48 ms of simulated time. Verilator ran
  release 1.1's workload in 54 s on one thread, against about two minutes
  on four in the simulator, but its activity shows no toggle on core_clk's
  tree, so it is not used (*Flow tools*, section 4).
- The power run needs a routed layout and is not part of ``make ci``.
