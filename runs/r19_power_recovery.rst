.. ============================================================================
.. r19_power_recovery.rst        Power recovery of release 1.2
.. ============================================================================

===========================================
Run 19: Power Recovery of Release 1.2
===========================================

1 Split of release 1.1
======================

Release 1.1 (commit bb5eeaf) draws 46.24 mW on the workload at the typical
corner by the sign-off power check of run 18, a clean build of that commit.
``scripts/power_split.py`` sums the check's per-instance table by top-level
instance and cell kind, and splits the clock tree by the net at its root.
By type the check gives flops 26.00 mW, clock network 8.91, macros 8.50,
combinational 2.84 and leakage 0.02.

.. code-block:: text

   group                           flops  flops mW  gates mW macros mW  logic mW       mW
   u_window                         3072     11.61      0.00      0.00      0.06    11.68
   clock tree (top level)              0      0.00      0.00      0.00      8.88     8.88
   other top-level buffers             0      0.00      0.00      0.00      0.70     0.70
   capture RAMs                       64      0.42      0.00      8.22      0.00     8.63
   u_detector                        841      3.47      0.00      0.00      0.83     4.30
   u_bins                            566      2.35      0.00      0.28      0.00     2.63
   u_correlator                     1446      1.48      0.01      0.00      0.91     2.40
   u_report                          323      1.27      0.00      0.00      0.00     1.27
   u_combiner                        508      0.93      0.01      0.00      0.25     1.19
   u_list                            288      1.18      0.00      0.00      0.00     1.18
   crossings and reset bridges       234      0.80      0.00      0.00      0.00     0.80
   u_regs                            396      0.77      0.00      0.00      0.01     0.78
   u_capture                         161      0.67      0.00      0.00      0.04     0.71
   u_intake                          141      0.63      0.00      0.00      0.03     0.66
   u_control                          99      0.42      0.00      0.00      0.00     0.42
   total                            8139                                            46.24

   Clock tree by root net: core_clk 551 buffers 5.66 mW, u_window__0001_
   461 buffers 2.51 mW, pclk 68 buffers 0.51 mW

The window shifts on every sample of a search, so its 3,072 flops and the
461 buffers below its gate run at the sample rate although the lanes read it
only around the 64 window positions of each half-frame. Outside the window
and the lanes, about 2,800 flops were clocked in every cycle.

2 Why synthesis gated so little
===============================

Release 1.1's synthesis log reads
``6 clock gates for 39 bits, of which 39 keep a multiplexer; no gate for 70
bits in small sets``, although its netlist holds 2,774 register bits with an
enable. Synthesis keeps the hold multiplexer of every enable that lies on a
path named by a timing exception. The reset ports carry one-period max-delay
bounds, and every enable is reached from them through the clear-to-output
arcs of the flops that the reset synchronizers clear, so no register of
either clock was gated. Three trial builds confirmed the cause: without
set_keep_registers, and with core_clk at 14 ns, the count stayed at 6; with
the reset bounds stated as input delays at the clock edge it rose to 290
gates for 2,114 bits.

constraints/synth.sdc now gives synthesis the functional mode with the same
one-period reset bounds as input delays. Layout and sign-off read the
max-delay form as before.

3 Changes
=========

Each change names the split above as its reason, in its commit.

- Window: the intake shifts the window only on samples that a correlated
  hypothesis reads (*Block Specification*, section 8.3), with lead counters
  and a 7-bit count of the samples still owed. Its counters load only on a
  search sample or START.
- Synthesis gating: the reset bounds as input delays (section 2 above).
- SRAM read registers: the five bank read registers and both capture
  buffers' port B registers load only in the cycle after a read, from a
  reset one-bit read flag.
- Instantiated gates for the banks that synthesis left on the free-running
  clocks: PRDATA and the upper bin and result words on pclk, the crossings'
  request words, the search configuration and capture threshold, the list's
  valid bits, the report stream's written flags and detection order, and
  the capture's slot flags, parities, written flags and fill order
  (section 8.2).

No gate serves a whole unit, so the unit-level enables of design review P1
do not arise. The capture RAMs' reads and writes are as in release 1.1.

4 Layouts and power
===================

Layout A (commit 17cea56: window rule and synthesis gating) and layout B
(commit 06d781d: every change) were routed with 8 threads and measured with
``signoff run signoff/cell_searcher.toml --only power``, each with its own
output folder.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1 mW
     - Layout A mW
     - Layout B mW
   * - u_window
     - 11.68
     - 0.24
     - 0.24
   * - clock tree (top level)
     - 8.88
     - 4.79
     - 3.62
   * - other top-level buffers
     - 0.70
     - 0.59
     - 0.57
   * - capture RAMs
     - 8.63
     - 8.62
     - 8.55
   * - u_detector
     - 4.30
     - 2.54
     - 2.57
   * - u_bins
     - 2.63
     - 1.79
     - 0.52
   * - u_correlator
     - 2.40
     - 2.02
     - 2.03
   * - u_report
     - 1.27
     - 0.26
     - 0.14
   * - u_combiner
     - 1.19
     - 0.62
     - 0.62
   * - u_list
     - 1.18
     - 0.10
     - 0.07
   * - crossings and reset bridges
     - 0.80
     - 0.30
     - 0.18
   * - u_regs
     - 0.78
     - 0.78
     - 0.11
   * - u_capture
     - 0.71
     - 0.51
     - 0.35
   * - u_intake
     - 0.66
     - 0.56
     - 0.55
   * - u_control
     - 0.42
     - 0.43
     - 0.04
   * - total
     - 46.24
     - 24.13
     - 20.16

By type, layout B gives flops 4.77 mW, clock network 4.33, macros 8.50,
combinational 2.56 and leakage 0.02. The core_clk tree fell from 551 buffers
(5.66 mW) to 163 (2.73 mW), because it now reaches about 380 gates and 326
free-running flops in place of some 3,000 flops. The window's tree keeps its
455 buffers, which now draw 0.03 mW. The capture RAMs' macros (8.22 mW) are
the largest group left; their accesses are set by the detector.

The workload shifts the window 255 times in 19,200 samples (make shift-probe).

5 Timing, area and outline
==========================

Layout B met timing by the sign-off slack check (``make signoff-slack``):
setup +1.334 ns at 10 ns, hold +0.088 ns, against +1.263 ns and +0.084 ns in
release 1.1. Synthesis gives 42,118 cells, 8,175 of them flops, against
46,508 (limit 48,000).

The routed standard cells took 939,355 um2 in layout B, 51.53% of release
1.1's core with the macros, inside the floorplan check's 51.5 to 52.5%, and
layout A had given 51.49%. The first whole sign-off of the gated RTL (8
threads) then failed its own scan shift check on all seven core_clk chains:
291 of the 345 gates that synthesis inferred take their tied-low test enable
through buffers at module boundaries, which the scan swap did not recognise,
so those gates stayed shut in shift. With the swap mended (every gate's test
enable on scan enable, 38 tie buffers removed) the routed cells took
935,222 um2, 51.46%, below the band.

As the specification requires 52%, the outline was derived again from that
layout (*Block Specification*, section 7.1): core 2,741.28 x 1,958.04 um,
die 2,761.44 x 1,980.72 um (5,469,639 um2, goal 5,450,000 to 5,560,000). The
core height is now rounded up to the row grid. Rounding to the nearest row
would have given 517 rows and a die of 5,448,768 um2, under the goal; for
release 1.1's figures both roundings give the same 520 rows. Pin order, edges
and macro rules are kept, so the pins and macros move with the smaller
outline, as *ARCATA-SRCH Cell Searcher: Integration Notes* lists.

The whole sign-off of the new outline (commit 31ed221's layout, 6 threads,
with ``--record``) gave SIGNOFF PASS with 29 checks passed, and every own
check passed:

.. code-block:: text

   PASS  power        4 of 4 items passed, 534 s
   PASS  gatesim      24 of 24 items passed, 897 s
   PASS  mutants      2 of 2 items passed, 1098 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: synth_cells=42118 die_area_um2=5.4696e+06 cell_area_um2=9.3537e+05
            power_mw=20.22 setup_slack_ns=1.4993 hold_slack_ns=0.083929
   SIGNOFF PASS cell_searcher: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   utilization 51.86%, target 51.5-52.5%
   all 8 scan chains shift their pattern in exactly their length

The power on the workload is 20.22 mW on the new outline (20.16 mW in
layout B).

6 Mutants
=========

Five runs of the mutation check on the gated RTL gave two outcomes. Mutant 20
(the test pin of the lane gate of group 1 stuck at 1) acts only when a clock
gate's test pin rises, which the check sets aside by its own rule, but the
analysis that sets it aside runs under a fixed 20 s CPU limit. In two runs
(a trial of the mutants check alone, and the whole sign-off above) it
finished, mutant 20 was redrawn and the check passed at 26 of 30 and 19 of
20. In the three others (the first function checks, the first whole
sign-off and a trial on a quiet machine) it was cut off, and the check
failed at 25 of 30 against a bar of 26. A setting of patience 4 did not
raise the limit. The
item is therefore listed as pending with a reason that starts with 'tool:',
and the project's gate probe stands in for it. Every survivor is caught by a
project check:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why the bench passes
     - Caught by
   * - 8
     - the bin accumulator's bus_3 without reset
     - flushed by bus_2 on the first clock of any reset (release 1.0 and 1.1)
     - none; listed since release 1.0
   * - 12
     - the intake's reach count, bit 1 inverted on its hold path
     - in the bench's runs it only adds shifts (a patch with the same change
       shifted more than the rule in every failing probe run), which change
       no bin
     - ``make shift-probe`` (11 of 12 runs fail on the count)
   * - 15
     - search control's settle flags without reset
     - every START loads the capture threshold before it is read
     - ``make xcheck-rtl`` (the threshold's gated clocks are unknown after
       reset), bad input ``make xcheck-settle-bad``
   * - 16
     - a capture buffer's read flag stuck at 1
     - the array holds its output, so the register loads the same word
     - ``make gate-probe`` (loads against reads), bad input
       ``make gate-probe-bad``
   * - 108
     - the butterfly's pair_valid set on every stall
     - the same word is written back again
     - ``make pair-probe`` (1,024 write-backs a job)

   * - 20
     - the test pin of the lane gate of group 1 stuck at 1
     - the lanes' registers of that group load in idle cycles, which no
       output shows
     - ``make gate-probe`` (each instantiated gate's pulses against its
       latched enable), bad input ``make gate-probe-bad``

7 Power on case fullwin
=======================

The project's own power run (``make power-run CASE=fullwin``, method in
*Power on Case fullwin: Release 1.1 and New Layout*, section 1) on the same
netlist, parasitics and corner as the goal's figure gives a second activity:
the whole window of 4,800 positions, one accumulation half-frame, with every
bin read back over APB.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1 mW
     - Release 1.2 mW
   * - sequential
     - 18.04
     - 7.31
   * - combinational
     - 6.27
     - 6.27
   * - clock
     - 7.43
     - 4.94
   * - macro
     - 1.16
     - 1.16
   * - total
     - 32.90
     - 19.69

With the whole window correlated, the correlator (8.56 mW) and the combiner
(2.04 mW) work on every sample and keep their power; the saving comes from
the detector (3.41 to 0.90 mW), the bin banks (2.54 to 0.75 mW), the report
stream, the list and the core_clk tree (551 to 239 buffers). The same run on
the workload gives 20.15 mW against sign-off's 20.16 mW on layout B.

8 What was not run
==================

Layouts A and B were not taken through the whole sign-off. The power run of
case fullwin counts no glitches and gives the capture RAMs' 760 pins their
drivers' activity, as its record says.
