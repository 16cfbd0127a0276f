.. ============================================================================
.. r27_release_1_6.rst        Release 1.6, single-port capture buffers
.. ============================================================================

==================================================
Run 27: Release 1.6, Single-Port Capture Buffers
==================================================

1 Function
==========

The RTL of release 1.6 (02eb60e) replaces the two-port capture buffers with
single-port wrappers behind one port arbiter and runs the transform as the
derotation's write-back and four passes (*Block Specification*, sections 4.5
and 14). Its first sign-off function run (``signoff run
signoff/cell_searcher.toml --only bench,coverage,mutants``) passed all twelve
bench runs at 10 ns, with 35,036 workload cycles and a bin update of five
cycles, and gave:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 281 s
     pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 2 set aside)
     pass control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
     note: survivor 9 (all): rtl/bin_accumulator.sv:326: u_bins.bus_3 is never reset
     note: survivor 12 (all): rtl/sample_intake.sv:309: u_intake.reach[1] inverted ...
     note: survivor 15 (all): rtl/search_control.sv:202: u_control.settle is never reset
   pass lines: 100 % (at least 90), 1641 of 1641 covered
   pass branches: 99.333 % (at least 90), 745 of 750 covered

No mutant fell in the new passes, the arbiter or the wrappers; the three
survivors are known from earlier releases and caught by the project's probes
or explained (README). This draw sets mutants 18 and 21 aside by rule without
an analysis, so the cut-off of release 1.5's mutant 20 was not seen and its
'tool:' row left the pending list, which is now empty.

The first placement showed the cells over what the die ceiling allows at
52% (section 2). The group datapath then formed the Gauss sum of its operand
in front of the multiplier instead of holding it in 136 flops (253e0cd).
The same run on that RTL gave the same figures: bench 16 of 16, lines 100%
(1,640), branches 99.33%, mutants 27 of 30 with the same survivors, control
20 of 20.

The project's own checks of the new code, each seen to fail on its bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bad input
   * - ``make transform-bench``
     - 76 jobs (35 without stalls, 35 with capture stalls, 6 after an abort
       in each pass and in the search), every word after every pass equal
       to the model's, 2,330 cycles a job without stalls
     - a rounding constant of the butterflies changed: fails on a word of
       pass 1
   * - ``make pair-probe``
     - 640 write-backs a job, each word once a pass in its slot; 896 stalls
       in each run, 59 on a pass's turn in the back-pressure run; each buffer
       13,056 reads, 5,120 write-backs and 1,024 capture writes over eight
       candidates
     - the port's enables held between accesses: 655 to 656 write-backs a
       job, bench passing
   * - ``make gate-probe``
     - 35 clock gates open and all seven SRAM read registers load exactly
       after reads, in six runs
     - both capture buffers' read registers loaded every cycle
   * - ``make timing-probe``
     - 2,329 cycles a candidate without stalls at every LANES
     - a run without a search end
   * - ``make phase-probe``
     - PHASE 3 in STATUS within its margin in all twelve runs at 10 ns
     - the view alone, run at 8.0 ns since it meets the 310 ns margin at
       10 ns (288.1 ns): fails wrap at LANES 12 and 24 (263.1 against 248 ns)

2 Outline
=========

The first placement at 10 ns (on an outline with an allowance of 60,000 um2
for the group datapath) measured 1,059,671 um2 of placed cells, 112,451 um2
more than release 1.5's, and projected 52.92%, outside the floorplan check's
band. After the operand change the placement measured 1,046,609 um2 (55,526
cells with the spares). With release 1.5's growth to the routed design
(29,368 um2), 52% needs 5,146,294 um2 of core, 508 rows, whose die of
5,262,671 um2 passes the ceiling of 5,250,000 um2. The outline rule now takes
the most rows under the ceiling: 507 rows, core 2,683.20 x 1,916.46 um, die
2,703.36 x 1,939.14 um (5,242,194 um2), 52.04% planned. The floorplan check
gave 51.47% placed and 52.04% projected, and the routed design measured
52.05% (growth 29,932 um2).

The capture buffers sit flush with the north edge in its middle, pins south
toward the port arbiter and the detector, with the report pins west of them
and the sample pins east. The placer puts the detector under and west of the
buffers and the capture logic further west. A trial with the buffers 250 um
west cut the wire length by only 1.2% and raised the worst global-route
spot from 103% to 106%, so the centred place stayed.

3 Layout
========

The SRAM clock advance stage is off (its report lists each SRAM's latency
against its read registers). The table gives the flow's figures by stage, at
10 ns, setup at slow and hold at fast in the functional mode.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Overflow, markers
     - Utilization
   * - placement (ideal clocks, worst group: port inputs; detector
       +1.582, memory reads +1.561, combiner +1.265)
     - +0.626
     - n/a
     - n/a
     - 51.47%
   * - global route
     - +1.407
     - +0.083
     - 0
     - 52.04%
   * - detailed route and ECO
     - +1.306
     - +0.083
     - 0 markers, 0 antennas
     - 52.05%
   * - sign-off (extracted)
     - +1.429
     - +0.055
     - clean
     - 52.05%

``make memory-paths`` on the routed design (extracted, both modes):

.. code-block:: text

   SRAM clock advance stage: off
   mode   corner path   check    slack ns  worst path
   func   slow   read   setup       1.526  u_bins.u_bank_4.u_sram -> u_bins.u_bank_4.rdata[29]
   func   slow   input  setup       3.975  u_bins.update_4 -> u_bins.u_bank_2.u_sram/A_ADDR[2]
   func   fast   read   hold        2.444  u_capture_ram_1.u_sram -> u_capture_ram_1.rdata[27]
   func   fast   input  hold        0.186  u_capture_port.port_data1[16] -> u_capture_ram_1.u_sram/A_DIN[16]
   shift  slow   read   setup      31.526  u_bins.u_bank_4.u_sram -> u_bins.u_bank_4.rdata[29]

4 Power
=======

Sign-off gives 19.12 mW on the workload at the typical corner at 10 ns. The
project's run on the routed netlist (``make power-run CASE=workload``) gives
19.15 mW: sequential 5.45, combinational 2.70, clock 5.87 and macros 5.12 mW.
The table splits it by unit beside release 1.4's layout at 10 ns (the same
run in run 25), in mW.

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.4 at 10 ns
     - Release 1.6 at 10 ns
   * - capture RAMs
     - 8.49
     - 5.04
   * - clock tree (top level)
     - 4.98
     - 4.86
   * - u_detector
     - 2.55
     - 3.45
   * - u_correlator
     - 2.05
     - 1.97
   * - u_bins
     - 0.52
     - 0.51
   * - u_combiner
     - 0.63
     - 0.69
   * - u_intake
     - 0.60
     - 0.56
   * - other top-level buffers
     - 0.51
     - 0.64
   * - u_capture and u_capture_port
     - 0.35
     - 0.45
   * - u_window
     - 0.24
     - 0.24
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
     - 19.15

The capture RAMs fall from 8.49 to 5.04 mW, below the plan's estimate of
about 6.0 mW, since the workload's accesses per antenna and candidate fall
from 3,296 (with the capture's 128 writes) to 2,400 and the workload runs
3.7% longer. The detector gains 0.9 mW in its group datapath and result
buffers. The spare cells stay behind their gates. Case fullwin on the routed
netlist (``make power-run CASE=fullwin``) gives 21.39 mW at 10 ns (release
1.5: 25.62 mW at 8.0 ns; release 1.2: 19.63 mW at 10 ns).

The capture macros draw 4.85 mW in the power run, where their access count at
the Liberty energies (48.3 pJ a read, 58.9 pJ a write) gives 5.66 mW. The
simulator writes no activity inside the kit's model of the buffers, so their
380 pins take their drivers' activity (tools/README.rst), and the difference
was not traced further.

5 Sign-off
==========

A sign-off run on the working tree's layout (``signoff run
signoff/cell_searcher.toml -j 12``) passed 29 checks and failed the record
alone, which still held release 1.5's figures; runs/signoff.csv was then
written from that run's figures (72390b0). From a clean clone of 72390b0,
12 threads, ``make signoff`` took 1,169 s:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        39 of 39 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS cell_searcher: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

and the project's own checks (scan shift, four-state reset of the RTL and
both netlists, clock report, floorplan at 52.05%, pin order, spare count
1,620 of 1,620 at every stage) passed, exit 0. In the same clone,
``signoff run signoff/cell_searcher.toml --release -j 10`` then gave
``SIGNOFF PASS cell_searcher: 29 passed; not applicable: lock, frozen,
rebuilt, levels, faults``. The lock check is N/A in a clone without the
locked limits beside it; ``signoff lock`` in the working tree gave LOCK
PASS. The working tree and the clone laid out the same design (final DEF
SHA-256 fc97b3ba..., both), and the GDS files compare EQUAL.

Sign-off's figures: setup +1.429 ns (func, slow, 10 ns), +17.252 ns (shift,
40 ns); hold +0.055 ns at fast in both modes; power 19.12 mW; static drop
0.049% (VDD) and 0.078% (VSS); die 5,242,194 um2; 46,597 cells at
synthesis, 57,096 placed and routed; 62,863 timed endpoints.

``make handoff integration-read`` in the clone wrote 16 views (555,887,879
bytes, MANIFEST at 72390b0, tree clean) and read the LEF and Liberty back as
a macro at each corner with core_clk at 10 ns and pclk at 20 ns: all six
interface groups PASS at slow, typical and fast, the smallest setup slack
2.922 ns (m_axis_report_tready, slow) and the smallest hold slack 0.204 ns
(sample inputs, fast). Against release 1.5's hand-off LEF (run 25's clone
of 8ee7ce2) ``scripts/lef_compare.py`` reports DIFFERENT in 225 items: the
size, the supply straps, the obstructions and all 221 signal pins, which
move with the outline. Both abstracts hold the same 223 pins on the same
edges, in the same order along each edge and on the same layers.

``make drc-full`` (the DRC check alone with the kit's extra rules, on the
working tree's GDS, which compares EQUAL with the clone's) gave ``PASS drc
3 of 3``: 862 KLayout rules, no marker, 2,944 s. Density was not checked and
the SRAMs are black boxes, as in every DRC run of the project.

A CI trial on a clean clone of 8915329 with an empty HOME (``.ci/run``)
gave ``ci: 26 passed, 0 failed`` in 465 s.

6 What was not run or stays open
================================

- The outline is derived under the die ceiling, at 52.05% rather than 52%
  (section 2); the floorplan check's band holds it.
- The capture macros' power comes from their drivers' activity, since the
  simulator writes none inside the kit's model (section 4).
- The pair probe's bad input holds the port's enables between accesses. No
  fault was found that acts only when a capture write meets a pass's turn
  from reads to writes and that the bench misses (8 stall faults and 132
  one-line mutants of the sequencer, port requests, arbiter and result
  entries were tried in the probe's own folder), so the probe's stall-on-turn
  check has no bad input of its own. Holding port_en on a waiting write-back
  gives extra reads of a held address, passes the bench and every probe, and
  costs power only.
- The unit bench's capture stalls come from one seed in CI (seeds 2 to 6
  passed when run by hand).
- The workload's capture writes fall on its first job only, so its stalls
  never meet a pass's turn; the back-pressure run of case offsets does.
- The phase probe's bad input runs at 8.0 ns, since the view alone meets the
  margin at 10 ns.
- Release 1.5's stand-in target for coverage and mutants (``make
  function-standin``) left the Makefile, since sign-off now measures both.
