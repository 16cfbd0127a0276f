.. ============================================================================
.. r30_two_configurations.rst        Two configurations, drive-test block at 10 ns
.. ============================================================================

==================================================================
Run 30: Two Configurations, the Drive-Test Block Laid Out at 10 ns
==================================================================

1 Sources and proofs
====================

The shared units stay in rtl/, and each configuration's capture and
detection units moved to a folder of their own: rtl/two_port holds release
1.5's capture buffer, SSS capture, detector and butterfly (8ee7ce2), and
rtl/single_port holds release 1.7's capture buffer, port arbiter, SSS
capture, detector and group unit. The top is one file. Its capture nets and
its capture and detection instances come from two fragments in the include
folder that the configuration's design file names, so both configurations
keep their releases' instance names (*Block Specification*, section 16).

The lower-cost configuration's synthesized netlist is byte-identical with
release 1.7's, and its flow gave release 1.7's final DEF (SHA-256
f5356246..., run 29's). ``make equivalence-release`` proved each
configuration's netlist against its previous release:

.. code-block:: text

   cell_searcher (release 1.5's RTL, 8ee7ce2, by this tree's synthesis at 10 ns)
   netlists byte-identical
   verdict           EQUIVALENT (exit 0)
   compare points    28122 golden, 28122 candidate, 28122 matched, 0 one-sided, 0 open
   PASS equivalent

   cell_searcher_lowcost (release 1.7's netlist, 9b56ddf, by its own Makefile)
   netlists byte-identical
   verdict           EQUIVALENT (exit 0)
   compare points    31148 golden, 31148 candidate, 31148 matched, 0 one-sided, 0 open
   PASS equivalent

``make equivalence-release-bad`` (the release netlist with one NAND2 turned
into a NOR2) gave NOT-EQUIVALENT in both configurations, as it must. The
sign-off bench passed 16 of 16 on both: 33,799 workload cycles on the
drive-test block, 35,036 on the lower-cost block, and a bin update of 5
cycles in each.

2 Drive-test outline
====================

The first layout at 10 ns used an outline derived from release 1.5's routed
cells at 8.0 ns (976,588 um2, core 2,753.28 x 1,973.16 um). It routed with
978,638 um2 of standard cells (52.03%), 33,504 um2 more than at placement.
Derived again from that figure, 52% of the cells and the 1,848,065 um2 of
macros needs 5,435,967 um2 of core: 522 rows at 1.4:1 and 5,740 sites, a
core of 2,755.20 x 1,973.16 um and a die of 2,775.36 x 1,995.84 um
(5,539,175 um2, aspect 1.391), 21,000 um2 under the ceiling of 5,560,000
um2. The cells landed on the near side of the 989,000 um2 at which the rule
would reach the ceiling. The second layout, on that outline, is the one
signed off.

.. list-table::
   :header-rows: 1

   * - Outline
     - Die (um)
     - Routed cells (um2)
     - Utilization
   * - release 1.5 (run 25)
     - 2,782.56 x 1,995.84
     - 976,588 (8.0 ns)
     - 51.82%
   * - first layout at 10 ns
     - 2,773.44 x 1,995.84
     - 978,638
     - 52.03%
   * - derived, signed off
     - 2,775.36 x 1,995.84
     - 977,385
     - 51.97%

Release 1.5's macro arrangement, pin order and spare grid were kept. The
spares report gives 109 clusters (91 on the grid, 8 for reach, 2 beside
units, 8 on pclk), 1,635 instances and 30,654 um2, release 1.5's count, all
free. The floorplan check passed on the routed design: pin order and
regions, keep-outs, layers, and 8 scan chains (7 of 1,140 or 1,141 flops on
core_clk, one of 504 on pclk).

3 Layout
========

The table gives the flow's figures by stage of the signed-off layout, setup
at slow and hold at fast in the functional mode.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Overflow, markers
     - Cells
   * - placement (ideal clocks; worst group combiner, detector +1.332,
       memory reads +1.447, port inputs +1.586)
     - +1.053
     - n/a
     - n/a
     - 50,773
   * - clock tree
     - +1.451
     - +0.056
     - n/a
     - 52,211
   * - global route
     - +1.424
     - +0.088
     - 0
     - 52,744
   * - detailed route and ECO (nothing to repair)
     - +1.299
     - +0.024
     - 0 markers, 0 antennas
     - 52,744
   * - sign-off (extracted, 5% derate)
     - +1.368
     - +0.040
     - clean
     - 52,744

The shift mode's setup slack is +18.141 ns and its hold +0.040 ns at fast,
the same path as in the functional mode (a spare flop's output into the
scan input of a correlator flop). Release 1.4 closed at 10 ns with +1.528 ns
and +0.069 ns. The project's clock report on the routed design gives
core_clk's insertion at slow 1.877 to 2.086 ns (skew 0.209 ns) and at fast
0.758 to 0.843 ns (skew 0.085 ns). With the advance stage off each SRAM's
clock arrives between 0.006 ns after and 0.090 ns before its read
registers'.

``make memory-paths`` on the routed design (extracted, both modes):

.. code-block:: text

   SRAM clock advance stage: off
   mode   corner path   check    slack ns  worst path
   func   slow   read   setup       1.470  u_capture_ram_1.u_sram -> u_capture_ram_1.pb_data[5]
   func   slow   input  setup       3.197  u_bins.update_4 -> u_bins.u_bank_4.u_sram/A_MEN
   func   fast   read   hold        2.474  u_bins.u_bank_1.u_sram -> u_bins.u_bank_1.rdata[48]
   func   fast   input  hold        0.124  u_bins.write_word[22] -> u_bins.u_bank_2.u_sram/A_DIN[22]
   shift  slow   read   setup      31.470  u_capture_ram_1.u_sram -> u_capture_ram_1.pb_data[5]

The two-port read keeps +1.470 ns at slow, against the plan's estimate of
about +1.28 ns after B_DOUT (8.10 ns derated), the register's setup and the
uncertainty. Synthesis gave 42,347 cells. The layout holds 50,773 cells
placed and 52,744 routed with the spares (49,138 and 51,109 without), against
release 1.5's 51,146 and 52,842 at 8.0 ns. The routed wire length is
3,106,039 um.

4 Sign-off of the working tree
==============================

``signoff run signoff/cell_searcher.toml -j 8`` on the working tree's
layout took 1,215 s and passed 28 checks. It failed two:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1215 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
           note: survivor 8 (all): rtl/bin_accumulator.sv:326: u_bins.bus_3 is never reset
           note: survivor 12 (all): rtl/sample_intake.sv:309: u_intake.reach[1] inverted ...
           note: survivor 15 (all): rtl/search_control.sv:202: u_control.settle is never reset
           note: survivor 16 (all): rtl/two_port/capture_ram.sv:68: u_capture_ram_1.read_q stuck at 1
           note: survivor 20 (all): rtl/clock_gate.sv:12: ... test_enable stuck at 1 at pin SCE
                 of u_correlator.g_group[1].u_lane_gate.u_cell
           note: survivor 107 (control): rtl/two_port/sss_butterfly.sv:137: u_detector.u_butterfly.pair_valid stuck at 1
   FAIL  record       8 of 18 items passed, 0 s
   SIGNOFF FAIL cell_searcher (not signed off): 28 passed; failed: mutants, record

The check drew release 1.5's mutants. The analysis that would set mutant 20
aside ran under its 20 s CPU limit and was cut off at 16.95 s by its own
clock, so the check counted 25 of 30 against a bar of 26 (control 19 of
20). The 'tool:' row in signoff/pending now names this run, and the probes
of the two-port design stand in (*Block Specification*, section 16). The
record check still held release 1.7's figures under the name cell_searcher;
those rows were renamed cell_searcher_lowcost, whose layout is unchanged,
and ``--record`` wrote the drive-test block's figures (c5ac8d8).

The other checks give: setup +1.368 ns (func, slow) and +18.141 ns (shift),
hold +0.040 ns at fast in both modes, lines 100% (1,552) and branches 99.26%
(666 of 671), IR drop 0.043% on VDD and 0.031% on VSS, die 5,539,175 um2 and
aspect 1.3906 inside the goals, 21.74 mW on the workload.

5 Power
=======

Sign-off gives 21.74 mW on the workload at the typical corner at 10 ns,
against release 1.4's 22.36 mW. The project's run on the routed netlist
(``make power-run CASE=workload``) gives 21.76 mW: sequential 4.83,
combinational 2.59, clock 5.85 and macros 8.49 mW. The table splits it by
unit beside release 1.4's run at 10 ns (run 25, section 4), in mW.

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.4
     - Drive-test block
   * - capture RAMs
     - 8.49
     - 8.49
   * - clock tree (top level)
     - 4.98
     - 4.96
   * - u_detector
     - 2.55
     - 2.55
   * - u_correlator
     - 2.05
     - 2.05
   * - u_combiner
     - 0.63
     - 0.71
   * - other top-level buffers
     - 0.51
     - 0.58
   * - u_intake
     - 0.60
     - 0.56
   * - u_bins
     - 0.52
     - 0.52
   * - u_capture
     - 0.35
     - 0.35
   * - u_window
     - 0.24
     - 0.25
   * - crossings and reset bridges
     - 0.17
     - 0.18
   * - spare cells
     - 0.90
     - 0.16
   * - u_report, u_regs, u_list, u_control, decap
     - 0.38
     - 0.41
   * - total
     - 22.38
     - 21.76

The spare flops' clock gates save 0.74 mW against release 1.4, and the
combiner's energy sum in two stages costs 0.08 mW. The capture
macros draw 8.21 mW in the run. Their access count at the Liberty energies
(48.3 pJ a read, 58.9 pJ a write) gives 8.11 mW: each buffer makes 17,152
reads and 9,216 writes for eight candidates over the workload's 33,799
cycles at 10 ns. The run's figure is 0.10 mW above the count, so no
correction is added to the drive-test block's power.

Case fullwin on the routed netlist (``make power-run CASE=fullwin``) gives
21.33 mW at 10 ns (release 1.5: 25.62 mW at 8.0 ns; release 1.2: 19.63 mW at
10 ns): sequential 7.58, combinational 6.23, clock 6.36 and macros 1.16 mW.
The lower-cost block's workload run gives 19.20 mW with the capture macros
at 4.85 mW, release 1.7's figures, on its unchanged netlist and parasitics.

Sign-off's static drop is 0.043% on VDD (0.51 mV) and 0.031% on VSS.

6 Hand-off
==========

``make handoff integration-read`` on the working tree wrote 16 views of
each configuration and read each back as a macro at every corner with
core_clk at 10 ns and pclk at 20 ns. All six interface groups pass at slow,
typical and fast in both. On the drive-test block the smallest setup slack
is 2.914 ns (m_axis_report_tready, slow) and the smallest hold slack 0.236
ns (sample inputs, fast).

Against release 1.5's hand-off LEF (run 25's clone of 8ee7ce2)
``scripts/lef_compare.py`` reports DIFFERENT in 117 items: the die is 7.20
um narrower at the same height, and the supply straps, obstructions and 114
of the 117 north pins moved, while the 104 west pins kept their places. Both
abstracts hold the same 221 signal pins with VDD and VSS, on the same edges,
in the same order along each edge and on the same layers. The lower-cost
block's LEF compares EQUAL with release 1.7's (run 29's clone), its GDS
compares EQUAL (same cells, instances and shapes), and its other views are
byte-identical with release 1.7's.

7 Project checks
================

Every project check ran on both configurations, and every bad input failed
as it must. On the drive-test block the two-port probes of release 1.5 came
back: the pair probe counted 1,024 write-backs in every job (48 and 2
write-backs stalled on a pair cycle in case pairs and the back-pressure run)
and failed on the butterfly with its pair flag set on every stall (slot 2
took 1,025). The read register probe saw every read register load only after
a read, and failed on the registers that load every cycle (u_capture_ram_1,
16,970 cycles differ). The shift, gate, start and phase probes and the
four-state reset checks passed and failed as in release 1.7. The allowance
for the abort run's miss at 8.0 ns was taken out of the checks, since every
abort run passes at 10 ns on both designs. The lower-cost block's checks gave
release 1.7's results (the transform bench's 76 jobs, request_held named on
171 lines of its bad input, 640 write-backs a job).

The phase probe at 10 ns on the drive-test block:

.. code-block:: text

   12_workload  BENCH PASS  PROBE PASS  LANES 12, core_clk 10.00 ns, 1 search: latency 38.1 ns,
                allowance 70.0 ns, sum 108.1 ns, margin 310.0 ns (31 cycles)

and the same figures in all twelve gapless runs at LANES 12 to 24. ``make
own-checks`` passed on both layouts (8 chains shift, every control output
known after reset in the RTL and both netlists, clock report, routed
floorplan, spare count 1,635 of 1,635 and 1,560 of 1,560 at every stage).
``make ci`` ran both configurations side by side and gave ``ci: 50 passed, 0
failed`` in 810 s on the working tree, with the mutants check of the
drive-test block open under its pending row.

8 What was not run or stays open
================================

- Mutant 20 of the drive-test block was not set aside in this run; the
  'tool:' row stands, with the probes of the two-port design in its place.
- The sign-off of the lower-cost block at this commit is left to the
  release run; this run compared its netlist, DEF, abstract and GDS with
  release 1.7's.
