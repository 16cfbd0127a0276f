.. ============================================================================
.. r13_area_recovery.rst        Area recovery of release 1.1
.. ============================================================================

==============================================
Runs 13 to 17: Area Recovery of Release 1.1
==============================================

1 Cause and change
==================

Release 1.0 (commit 6a765d3) synthesized to 57,285 cells at LANES 12, against
31,000 planned, with five units well over their planned size (run 11's unit
report). Release 1.1 keeps the function, ports, register map, bin word,
bin-update pipeline, macros, LANES 12 and the constraints' budgets, and
reaches 46,508 cells. The plan is in the block specification, sections 2.2
and 4.1 to 4.8, and its review in the design review, section 2 (A1 to A12).
Each unit was changed in a commit of its own:

- correlator: lanes register operands and Booth digits taken from the
  tables, and each segment keeps four accumulators of all its lanes' rows
  (19,130 to 14,511 cells);
- detector: two shifts a subcarrier read, sums and metric cut to their
  proven widths, the halved sum loaded straight into the write-back register
  (12,308 to 9,804);
- combiner: four root-local rotation slots, one tree for the sum of four
  squares, a shorter pipeline (10,381 to 8,181, over its budget of 7,000);
- capture: one half-frame cursor in place of eight slot starts (1,761 to
  855);
- report stream: one output register without the skid register (1,576 to
  1,153).

2 Measurements before the change
================================

Run 13 first read the release 1.0 RTL with the new targets. ``make
lanes-bench`` passed workload and fullwin at LANES 12, 16, 20 and 24 (29,959,
28,423, 27,911 and 27,399 cycles), so release 1.0 shows no fault there, and
``make timing-probe`` gave the list final 75, 63, 59 and 55 cycles after the
last hypothesis starts, the capture armed 9 cycles later and sample F at 107,
95, 91 and 87. The probe counted 1,695 cycles a candidate in the detector
(2,107 for the first, whose write-back waits 409 cycles for the captures).

Run 13 then laid the release 1.1 RTL out on release 1.0's outline
(``make gds``, eight threads, 2 minutes 28 seconds): 960,961 um2 of routed
standard cells at 48.52% utilization, 29,960 um2 of growth after placement,
setup +1.458 ns and no router markers. The outline of the block specification,
section 7.1, is derived from these figures: core 2,751.84 x 1,965.60 um, die
2,772.00 x 1,988.28 um.

3 Sign-off runs
===============

Run 14 (``make signoff`` with the record written, commit 46dd766, eight
threads, 33 minutes) gave SIGNOFF FAIL. Every layout check passed, but the
bench's resets run failed the correlator's new phase-length assertion: the
core_rst_n sweep over a START write raises ABORT, which stops the sequencer
inside a phase whose sums are discarded. The assertion now starts in the
later cycle and leaves out the cycle after an abort (commit 97b5627), and
still fails when a tap is skipped. A bench run of combiner ties was added
before the next run (review finding A7).

Run 15 (``make signoff`` with the record written, commit 2d10ba1, eight
threads, 30 minutes) rebuilt everything from a clean build folder and gave
SIGNOFF OPEN: every check passed except the die-area goal's lower bound, which
is on the pending list, and every own check passed. Its mutation check left
control mutant 108 (the butterfly's pair_valid loaded on every cycle) alive,
and branch coverage missed the capture's cursor load where F + 137 passes the
half-frame boundary.

Run 16 (``make signoff``, commit 118ed73) compared the record (17 of 17) but
failed the design check, which allows the bench twelve runs: two runs had
been added for those findings, making fourteen. The tie case was moved to a
late window (W0 4,520), where it also covers the cursor load, and the plain
run of case offsets became its back-pressure run with 30% TVALID gaps, which
checks the same case (commit 4c0e412).

Run 17 (``make signoff``, commit d060e23, eight threads, 30 minutes) rebuilt
everything from a clean build folder and gave SIGNOFF OPEN with the one
pending row, the record compared, and every own check passed. Its layout is
the one of runs 14 to 16 (the same DEF checksum).

.. code-block:: text

   PASS  bench        16 of 16 items passed, 76 s
   PASS  coverage     4 of 4 items passed, 264 s
   PASS  gatesim      24 of 24 items passed, 959 s
   PASS  rtl          7 of 7 items passed, 1321 s
   PASS  mutants      2 of 2 items passed, 1437 s
   PASS  lvs          11 of 11 items passed, 1644 s
   FAIL  goals        3 of 5 items passed
           fail die_area_um2/min 5.5115e+06 (at least 5.83e+06), pending
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN cell_searcher (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

   PASS utilization        52.02%, target 51.5-52.5%
   PASS second_row         banks u_bins.u_bank_3.u_sram, u_bins.u_bank_4.u_sram N, free 394.1, 394.4, 394.4 um, least 300
   all checks passed

Timing was read in the sign-off reports of run 15, which runs 16 and 17
repeat. The worst setup path at the slow corner runs from the bin write
register into the candidate list's insert (u_bins.write_word to
u_list.entry_sample, +1.263 ns); in release 1.0 it was the capture-buffer
read. The worst hold paths at the fast corner are scan hops between
correlator lanes and their group registers, +0.084 ns in both modes, and the
SRAM inputs keep at least 0.10 ns of hold in the flow's final report. Global
route ended with no overflow. The congestion map (``make picture``) is
densest in the logic band between the report-side units and the centre and
along the bin channel. The floorplan check of the routed design passed: 394
um free in the second row, capture buffers flush north, report pins west and
sample pins east of them. The ECO stage found nothing to repair.

4 Function and cycles
=====================

The locked bench passes on the RTL in all twelve runs and on the synthesized
and final netlists in sign-off's gate-level runs, with bins and reports
bit-identical. ``make lanes-bench`` passes at every legal LANES (33,799,
32,263, 31,751 and 31,239 cycles; each 3,840 above release 1.0, 8 x 480).
``make timing-probe`` gives, counted from the start of the last hypothesis at
LANES 12, 16, 20 and 24:

.. list-table::
   :header-rows: 1

   * - LANES
     - list final, 1.0 / 1.1
     - PHASE 3, 1.0 / 1.1
     - armed, 1.0 / 1.1
     - sample F
   * - 12
     - 75 / 73
     - 76 / 74
     - 84 / 74
     - 107
   * - 16
     - 63 / 61
     - 64 / 62
     - 72 / 62
     - 95
   * - 20
     - 59 / 57
     - 60 / 58
     - 68 / 58
     - 91
   * - 24
     - 55 / 53
     - 56 / 54
     - 64 / 54
     - 87

The detector takes 2,175 cycles a candidate (2,587 for the first, with 409
stall cycles), against 1,695 in release 1.0, within the budget of 2,200.

5 Before and after
==================

The table compares release 1.0 (run 11) with the candidate (runs 15 and 17).
Figures are sign-off's unless marked otherwise. Runs 15 and 17 built the same
layout (one DEF checksum), so their layout figures are the same: the candidate
column gives the sign-off figures that run 15 recorded in runs/signoff.csv
(cells, area, die, slack, wire length, power), which run 17's record check
compared and passed (17 of 17). The other layout figures (registers, unit
counts, placed cells, utilization, overflow, IR drop and both clock rows) come
from the reports of that one layout. Run 18 built the layout again from a
clean build folder for release 1.1, and its figures equal these to every
digit given here (runs/r18_release_1_1.rst). Coverage and mutants are run 17's: run 15
missed one branch (section 3). Workload cycles are the bench's in run 17, and
the detector cycles and list final come from ``make timing-probe`` on commit
d060e23.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, run 11
     - Candidate, runs 15 and 17
   * - synthesized cells
     - 57,285
     - 46,508
   * - registers
     - 9,794
     - 8,139
   * - u_correlator, u_detector, u_combiner
     - 19,130, 12,308, 10,381
     - 14,511, 9,804, 8,181
   * - u_capture, u_report, all others
     - 1,761, 1,576, 12,129
     - 855, 1,153, 12,004
   * - placed cells (final)
     - 66,622
     - 55,015
   * - standard-cell area
     - 1,157,622 um2
     - 965,647 um2
   * - die
     - 2,867.04 x 2,056.32 um (5,895,552 um2)
     - 2,772.00 x 1,988.28 um (5,511,512 um2)
   * - utilization
     - 51.92%
     - 52.02%
   * - WNS, slow, func and shift
     - +1.481 ns, +17.519 ns
     - +1.263 ns, +17.595 ns
   * - TNS
     - 0
     - 0
   * - hold, fast, func and shift
     - +0.090 ns, +0.090 ns
     - +0.084 ns, +0.084 ns
   * - overflow at global route (flow)
     - 0
     - 0
   * - wire length
     - 3,659 mm
     - 3,179 mm
   * - power on the workload, typical
     - 52.76 mW
     - 46.24 mW
   * - IR drop, worst rail
     - 0.06%
     - 0.06%
   * - core_clk mean latency and skew, slow (own clock report)
     - 1.812 ns, 0.180 ns
     - 1.787 ns, 0.197 ns
   * - clock skew (sign-off)
     - 0.180 ns
     - 0.168 ns
   * - workload cycles
     - 29,959
     - 33,799
   * - detector cycles a candidate (probe)
     - 1,695
     - 2,175
   * - list final after the last hypothesis, LANES 12
     - 75
     - 73
   * - coverage, lines and branches
     - 99.5%, 99.4%
     - 100%, 100%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

6 Not run or open
=================

The kit's extra DRC rules were not run on this layout, and ``make handoff``
and ``make integration-read`` were not run for the candidate. The die-area
goal is pending until the locked limits are renewed from this area. The
combiner stays 1,181 cells over its budget. Mutant 108 survives sign-off's
runs: the back-pressure run of case offsets catches its source form in the
project's simulator, but the bench's random gaps fall otherwise in sign-off's
runs, and no seed or case tried there caught it.

