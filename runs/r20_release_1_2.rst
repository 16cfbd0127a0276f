.. ============================================================================
.. r20_release_1_2.rst        Release 1.2 from a clean checkout
.. ============================================================================

=================================
Run 20: Release 1.2, Clean Clone
=================================

1 Run
=====

A clean clone of commit f20fb25, the release commit, with the locked limits
beside it and an empty build folder, ran these steps:

.. list-table::
   :header-rows: 1

   * - Step
     - Threads
     - Duration
     - Result
   * - ``make signoff``: layout from the committed files, the whole sign-off
       with runs/signoff.csv compared, then the project's own checks
     - 6
     - 18 min 44 s
     - SIGNOFF PASS, own checks pass
   * - ``signoff run signoff/cell_searcher.toml --release --out
       build/signoff_release``
     - 8
     - 13 min 33 s
     - SIGNOFF PASS
   * - ``make drc-full``: the DRC check alone with the kit's extra rules
     - 4
     - 35 min 2 s
     - no marker: 862 rules, 0 violations
   * - ``make handoff`` and ``make integration-read``
     - 2
     - 9 s (views already built)
     - 15 views with their manifest; every interface met its budget at
       every corner

The second to fourth steps ran side by side after the first. The layout is
that of run 19 and of a first release clone of commit 31ed221, whose DEF,
database, netlists, SPEF, timing models and abstract have the same SHA-256,
and whose GDS ``scripts/gds_compare.py`` found equal (362 cells, 34 layers;
the checksums differ in the stream dates only);
that clone also gave SIGNOFF PASS twice (``make signoff`` and ``--release``,
30 checks each) and the same hand-off, but its manifest carried release 1.1's
bank map note, so the release was made again from the commit that holds the
notes of release 1.2. doc/layout.png was drawn from the same DEF.

2 Verdicts
==========

The lock check compared the limits file and the four bench files with the
locked copies and passed. The power goal (at most 30.0 mW) and the die-area
goal passed, and the record check compared 17 of 17 figures with
runs/signoff.csv. The one pending row, the mutants check's 'tool:' row, had
nothing failing under it in this run: the analysis that sets mutant 20 aside
finished, and the check passed at 26 of 30 and 19 of 20.

.. code-block:: text

   make signoff:
   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 70 s
   PASS  coverage     4 of 4 items passed, 142 s
   PASS  power        4 of 4 items passed, 743 s
   PASS  mutants      2 of 2 items passed, 1032 s
           note: all: set aside by rule, without proof, and redrawn: 20. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 8 (all): rtl/bin_accumulator.sv:326: u_bins.bus_3 is never reset
           note: survivor 12 (all): rtl/sample_intake.sv:309: u_intake.reach[1] inverted in 'end else if (count_enable) begin'
           note: survivor 15 (all): rtl/search_control.sv:195: u_control.settle is never reset
           note: survivor 16 (all): rtl/capture_ram.sv:68: u_capture_ram_1.read_q stuck at 1
           note: survivor 108 (control): rtl/sss_butterfly.sv:137: u_detector.u_butterfly.pair_valid stuck at 1
           note: nothing fails under the pending row cell_searcher:mutants:all in signoff 1.6d: remove the row if its fault is mended
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: synth_cells=42118 die_area_um2=5.4696e+06 cell_area_um2=9.3537e+05 power_mw=20.22
            setup_slack_ns=1.4993 hold_slack_ns=0.083929
   SIGNOFF PASS cell_searcher: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   signoff run signoff/cell_searcher.toml --release --out build/signoff_release:
   PASS  lock         3 of 3 items passed, 0 s
   PASS  gatesim      24 of 24 items passed, 637 s
   PASS  lvs          11 of 11 items passed, 665 s
   PASS  drc          3 of 3 items passed, 679 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 808 s
           note: all: set aside by rule, without proof, and redrawn: 20
           note: nothing fails under the pending row cell_searcher:mutants:all in signoff 1.6d: remove the row if its fault is mended
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cell_searcher: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks after ``make signoff``:

.. code-block:: text

   all 8 scan chains shift their pattern in exactly their length
   every control output is known after reset        (RTL, synthesized and final netlists)
   utilization                     51.86 %     limit 51.5 to 52.5 %   PASS
   PASS second_row         banks u_bins.u_bank_3.u_sram, u_bins.u_bank_4.u_sram N, free 390.7, 391.0, 390.6 um, least 300
   PASS capture_buffers    u_capture_ram_0.u_sram, u_capture_ram_1.u_sram N, flush north, 665.3 / 664.8 um to the sides
   PASS pin_sides          117 north, 104 west, 0 elsewhere
   PASS pin_order          0 pins out of the order file's place
   PASS pin_regions        reports west of the capture buffers, samples east, west pins above the second row
   PASS scan_chains        8 chains of 1100, 1099, 1099, 1099, 1099, 1099, 1099, 481 flops
   all checks passed

Counted over the ten runs of the mutants check on the gated RTL (the five of
run 19, the two of the first release clone, the CI trial and the two above),
the analysis that sets mutant 20 aside finished in seven and was cut off by
its 20 s CPU limit in three, where the check failed at 25 of 30. The row
stays pending for that reason.

3 DRC with the extra rules
==========================

``make drc-full`` ran sign-off's DRC check alone from a copy of the
configuration with the kit's extra rules turned on, on the release clone's
GDS. It ran 862 KLayout rules and found no marker; the GDS holds every shape
of the database and the same cells.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2097 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_2P_1024x32_c2_bm_bist (the kit's)
           note: density was not checked
   deck  ran 862 KLayout rules
   drc_violations 0

4 Hand-off
==========

``make handoff`` checked both constraint files as standalone and wrote the
manifest below. ``make integration-read`` then read the LEF and each Liberty
view with the block as a macro, one corner a session, and every interface
group met its budget at every corner, with the figures given in
*ARCATA-SRCH Cell Searcher: Integration Notes*, section 6.

.. code-block:: text

   commit  f20fb25f1cb065705877657dc600d9cdd1781055
   tree    clean
   views   15 files, 501930707 bytes

   bank_map.rst                  7344  733d32971380ace1819750a91b3c76d646957f03fd3a67e76e18fc9727bcde85
   cell_searcher.def         73754515  32ac05cfd869f4ebd29681f7aa2deda3b12f63018d9d38fe2af4920f236e5048
   cell_searcher.gds         71908974  1b7024f1f9fa8c109162864a4beae719954feea0ef16ad3fa82e259d5c14002b
   cell_searcher.lef            87478  5c51d525c68b96e2547b9178848f6dfde3b3cc0a2a2d0fb1e1384e4e07a73796
   cell_searcher.v            8756075  8c0ac69de30bbf828d3691fc2a6d338f6c6ea18f940b2a7f68e17e82b5393464
   cell_searcher.typ.spef    70899932  c0ad8b0a28f1a6226f66bfcba8dff545cfc723703a3854c5a84c77b945210ff0
   (and nine more views, listed in build/handoff/MANIFEST.txt)

   slow corner           setup     hold  verdict
   sample inputs         3.751    0.819  PASS
   sample tready         5.320    0.852  PASS
   report tready         3.099    0.769  PASS
   report outputs        4.602    0.781  PASS
   APB inputs            3.919    0.862  PASS
   APB outputs           8.753    0.851  PASS

5 Power of the release layout
=============================

``scripts/power_split.py`` on the release run's power table, against run 18's
table of release 1.1 (the column "before"), gives the split below. The goal's
figure is 20.22 mW against at most 30.0 mW. The core_clk tree has 239
buffers on the new outline against 551 in release 1.1.

.. code-block:: text

   By type (the check's figures, mW):
     sequential         4.80
     clock              4.39
     macro              8.49
     combinational      2.53
     leakage            0.02
     internal          16.22
     switching          3.98
     total             20.22

   group                           flops  flops mW  gates mW macros mW  logic mW       mW   before   change
   u_window                         3072      0.18      0.00      0.00      0.06     0.24    11.68   -11.44
   clock tree (top level)              0      0.00      0.00      0.00      3.69     3.69     8.88    -5.19
   other top-level buffers             0      0.00      0.00      0.00      0.55     0.55     0.70    -0.15
   capture RAMs                       66      0.31      0.02      8.22      0.00     8.55     8.63    -0.09
   u_detector                        841      1.54      0.25      0.00      0.75     2.54     4.30    -1.76
   u_bins                            571      0.13      0.10      0.28      0.00     0.52     2.63    -2.11
   u_correlator                     1446      1.19      0.02      0.00      0.82     2.03     2.40    -0.37
   u_report                          323      0.07      0.06      0.00      0.00     0.14     1.27    -1.13
   u_combiner                        508      0.33      0.04      0.00      0.25     0.62     1.19    -0.57
   u_list                            288      0.00      0.06      0.00      0.00     0.07     1.18    -1.11
   crossings and reset bridges       234      0.15      0.03      0.00      0.00     0.18     0.80    -0.63
   u_regs                            396      0.09      0.01      0.00      0.01     0.11     0.78    -0.67
   u_capture                         161      0.27      0.04      0.00      0.03     0.34     0.71    -0.37
   u_intake                          168      0.50      0.05      0.00      0.05     0.60     0.66    -0.07
   u_control                         101      0.04      0.00      0.00      0.00     0.04     0.42    -0.38
   total                            8175                                            20.22    46.24   -26.02

   Clock tree by root net (buffers, mW), nets above 0.01 mW:
     core_clk                                   239     2.91
     pclk                                        23     0.15
     u_correlator__00367_                        36     0.07
     u_correlator__00365_                        29     0.06
     u_correlator__00366_                        30     0.05
     u_window__0001_                            455     0.03
     u_combiner__00001_                          20     0.02
     u_detector_u_multiplier__0008_               1     0.01

6 Abstract against release 1.1
==============================

``scripts/lef_compare.py`` compared release 1.1's LEF (run 18's hand-off)
with the released one: DIFFERENT in 222 items, the size (2,772.00 x 1,988.28
against 2,761.44 x 1,980.72 um), the supply straps' north ends, 218 signal
pins and the obstructions, which cover the smaller outline. The 223 pins keep
their names, directions, uses, layers, edges and order, so the chip's
floorplan keeps the block's edges but its routing to the pins is redone
(*ARCATA-SRCH Cell Searcher: Integration Notes*, section 9). The same script
found the released LEF EQUAL to the first release clone's.

7 What was not run
==================

Density was not checked by the DRC, and the SRAMs are black boxes to it, as
in every release. The power of case fullwin comes from the project's own run
on run 19's layout, whose netlist and SPEF have the released SHA-256
(runs/r19_power_recovery.rst, section 7); it was not repeated here.
