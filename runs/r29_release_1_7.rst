.. ============================================================================
.. r29_release_1_7.rst        Release 1.7, 2:1 outline under the DSP block
.. ============================================================================

=====================================================
Run 29: Release 1.7, 2:1 Outline under the DSP Block
=====================================================

1 Function
==========

The RTL of release 1.7 is release 1.6's with one assertion of the port
arbiter replaced (5006538): request_held holds a waiting detector request
until it is granted or an abort sends the detector idle (*Block
Specification*, section 15.1). The transform bench, the pair probe and
sign-off's bench pass with it. ``make request-hold-bad`` runs the transform
bench on a detector whose stalled search read moves on, and the run fails
on request_held (171 lines name it, then the bench's watchdog ends the
job). A version of the assertion that also held the data lines of a waiting
read fired 227 times on the unchanged detector, because the detector drives
them from its result buffer during a read, so the data lines are held for
a write alone.

Synthesis removes the assertion. ``make equivalence-release`` synthesized
commit 8915329 from its own sources and proved the working tree's netlist
equal to it:

.. code-block:: text

   netlists byte-identical
   verdict           EQUIVALENT (exit 0)
   compare points    31148 golden, 31148 candidate, 31148 matched, 0 one-sided, 0 open
   compared          31148 of 31148
   registers         9764 golden, 9764 candidate
   PASS equivalent

``make equivalence-release-bad`` (release 1.6's netlist with its first
NAND2 turned into a NOR2) gave NOT-EQUIVALENT, as it must.

Sign-off's function checks on the layout's RTL gave bench 16 of 16 (35,036
workload cycles, bin update 5 cycles), lines 100% and branches 99.33%, and:

.. code-block:: text

   PASS  mutants      2 of 2 items passed
     note: survivor 9 (all): rtl/bin_accumulator.sv:326: u_bins.bus_3 is never reset
     note: survivor 12 (all): rtl/sample_intake.sv:309: u_intake.reach[1] inverted ...
     note: survivor 15 (all): rtl/search_control.sv:202: u_control.settle is never reset
     note: survivor 21 (all): rtl/clock_gate.sv:12: ... test_enable stuck at 1 at pin SCE
           of u_correlator.g_group[1].u_lane_gate.u_cell

That is 26 of 30 against the bar of 26 (mutant 18 set aside by rule), and
control 20 of 20. Survivor 21 holds one lane clock gate open, which changes
power alone. It is the change that the gate probe's bad input makes
(tests/cases/lane_gate_sce_high.patch), and ``make gate-probe-bad`` fails on
it in CI. Release 1.6's draw set mutant 21 aside by rule.

2 Outline and floorplan
=======================

Run 28 derived the outline (424 rows, 6,687 sites, die 3,229.92 x 1,625.40
um, 5,249,912 um2, aspect 1.987) and chose the even second row over the wide
middle opening. The floorplan check on the first placement gave 51.41%, and
51.99% with the growth after placement. The routed design holds 1,078,888
um2 of standard cells, 52.08%, so its growth after placement is 34,273 um2,
4,341 um2 more than release 1.6's, of which 21,798 um2 remain before 52.5%.
The spares report gives 104 clusters (86 on the grid, 8 added for reach, 2
beside units, 8 on pclk), 1,560 instances and 29,248 um2, counted in those
figures. The 104 west pins keep their span above the second row, 689.5 um.

3 Layout
========

The table gives the flow's figures by stage, at 10 ns, setup at slow and
hold at fast in the functional mode.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Overflow, markers
     - Utilization
   * - placement (ideal clocks, worst group: combiner; detector +1.503,
       memory reads +1.558, port inputs +1.600)
     - +1.301
     - n/a
     - n/a
     - 51.41%
   * - clock tree
     - +1.524
     - +0.066
     - n/a
     - 52.01%
   * - global route (4,612,796 um)
     - +1.506
     - +0.072
     - 0
     - 52.08%
   * - detailed route and ECO (nothing to repair)
     - +1.454
     - +0.058
     - 0 markers, 0 antennas
     - 52.08%
   * - sign-off (extracted)
     - +1.535
     - +0.072
     - clean
     - 52.08%

Sign-off's routed wire length is 3,454,723 um, 3.0% more than release
1.6's 3,355,220 um on the wider core. The project's clock report on the
routed design gives core_clk's insertion at slow 1.899 to 2.090 ns (mean
1.980 ns, skew 0.191 ns) and at fast 0.776 to 0.850 ns (skew 0.074 ns),
against release 1.6's 1.883 to 2.140 ns (skew 0.257 ns) and 0.791 to 0.874
ns (skew 0.083 ns). Each SRAM's clock arrives 0.004 to 0.087 ns before its
read registers'. Hold at fast is +0.072 ns in both modes (release 1.6:
+0.055 ns).

``make memory-paths`` on the routed design (extracted, both modes):

.. code-block:: text

   SRAM clock advance stage: off
   mode   corner path   check    slack ns  worst path
   func   slow   read   setup       1.552  u_bins.u_bank_2.u_sram -> u_bins.u_bank_2.rdata[59]
   func   slow   input  setup       3.171  u_bins.update_4 -> u_bins.u_bank_4.u_sram/A_ADDR[4]
   func   fast   read   hold        2.463  u_bins.u_bank_1.u_sram -> u_bins.u_bank_1.rdata[46]
   func   fast   input  hold        0.158  u_capture_port.port_data0[17] -> u_capture_ram_0.u_sram/A_DIN[17]
   shift  slow   read   setup      31.552  u_bins.u_bank_2.u_sram -> u_bins.u_bank_2.rdata[59]

The worst input path now ends at bank 4, the second row's east bank, and
its setup slack is 0.8 ns smaller than release 1.6's.

4 Power
=======

Sign-off gives 19.18 mW on the workload at the typical corner at 10 ns
(release 1.6: 19.12 mW). The project's run on the routed netlist (``make
power-run CASE=workload``) gives 19.20 mW: sequential 5.48, combinational
2.78, clock 5.82 and macros 5.12 mW. The table splits it by unit beside
release 1.6's run 27, in mW.

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.6
     - Release 1.7
   * - capture RAMs
     - 5.04
     - 5.06
   * - clock tree (top level)
     - 4.86
     - 4.81
   * - u_detector
     - 3.45
     - 3.48
   * - u_correlator
     - 1.97
     - 1.97
   * - u_combiner
     - 0.69
     - 0.70
   * - other top-level buffers
     - 0.64
     - 0.70
   * - u_intake
     - 0.56
     - 0.55
   * - u_bins
     - 0.51
     - 0.51
   * - u_capture and u_capture_port
     - 0.45
     - 0.46
   * - u_window
     - 0.24
     - 0.24
   * - crossings and reset bridges
     - 0.18
     - 0.18
   * - spare cells
     - 0.16
     - 0.15
   * - u_report, u_regs, u_list, u_control, decap
     - 0.41
     - 0.40
   * - total
     - 19.15
     - 19.20

The capture macros draw 4.85 mW in the power run, where the pair probe's
access count at the Liberty energies (48.3 pJ a read, 58.9 pJ a write) gives
5.66 mW: each buffer makes 13,056 reads and 6,144 writes for eight
candidates, over the workload's 35,036 cycles at 10 ns. The simulator writes no activity inside the
kit's model of the buffers, so their pins take their drivers' activity. With
the difference of 0.81 mW added, the workload power is about 19.99 mW
(release 1.6: about 19.93 mW). Case fullwin on the routed netlist (``make
power-run CASE=fullwin``) gives 21.47 mW (release 1.6: 21.39 mW).

Sign-off's static drop is 0.098% on VDD (1.17 mV) and 0.031% on VSS
(0.38 mV), against release 1.6's 0.049% and 0.078%. The block has 32
TopMetal1 straps of each net in place of 27, over a core 313.74 um lower.

5 Sign-off
==========

Sign-off on the working tree's layout (``signoff run
signoff/cell_searcher.toml -j 10``) passed 29 checks and failed the record
alone, which lacked the die aspect and held release 1.6's wire length and
count of excepted endpoints. ``signoff run ... --only
bench,size,placement,routing,slack,constrained,exceptions,goals,power
--record`` then wrote runs/signoff.csv (6cc37b6). From a clean clone of
60c693a, 12 threads, ``make signoff`` took 1,138 s:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        39 of 39 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS cell_searcher: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The goals check holds die_height_um 1,625.4 (at most 1,650), die_aspect
1.9872 (1.96 to 2.04), die_area_um2 5.2499e+06 (at most 5.25e+06), power
19.179 mW, 35,036 workload cycles and a bin update of 5 cycles. The
project's own checks (scan shift through all 8 chains, four-state reset of
the RTL and both netlists, clock report, floorplan at 52.08%, pin order,
spare count 1,560 of 1,560 at every stage) passed, exit 0. In the same
clone ``signoff run signoff/cell_searcher.toml --release -j 12`` then gave
``SIGNOFF PASS cell_searcher: 29 passed; not applicable: lock, frozen,
rebuilt, levels, faults``. The lock check is N/A in a clone without the
locked limits beside it; ``signoff lock`` in the working tree gave LOCK
PASS. The working tree and the clone laid out the same design (final DEF
SHA-256 f5356246..., both), and the GDS files compare EQUAL. ``make
equivalence-release`` and ``make equivalence-release-bad`` in the clone gave
EQUIVALENT (31,148 of 31,148) and NOT-EQUIVALENT, as they must.

``make handoff integration-read`` in the clone wrote 16 views (560,163,454
bytes, MANIFEST at 60c693a, tree clean) and read the LEF and Liberty back as
a macro at each corner with core_clk at 10 ns and pclk at 20 ns. All six
interface groups PASS at slow, typical and fast:

.. code-block:: text

   slow corner
   group           clock     ports paths  budget clock pin     arc  arrival required    setup     hold  verdict
   sample inputs   core_clk    49   49   4.000   -1.835   0.518    4.000    7.647    3.647    0.530  PASS
   sample tready   core_clk     1    1   4.000   -2.026   3.504    1.478    6.000    4.522    1.526  PASS
   report tready   core_clk     1    1   4.500   -1.835   0.760    4.500    7.405    2.905    0.765  PASS
   report outputs  core_clk    66   66   4.500   -2.026   2.880    0.854    5.500    4.646    0.598  PASS
   APB inputs      pclk        47   26  10.000   -0.894   4.703   10.000   14.403    4.403    0.607  PASS
   APB outputs     pclk        35   35  10.000   -0.968   1.852    0.884   10.000    9.116    0.717  PASS

The smallest setup slack is 2.905 ns (m_axis_report_tready, slow; release
1.6: 2.922 ns) and the smallest hold slack 0.219 ns (sample inputs, fast;
release 1.6: 0.204 ns). Against release 1.6's hand-off LEF (run 27's clone
of 72390b0) ``scripts/lef_compare.py`` reports DIFFERENT in 225 items: the
size, the supply straps, the obstructions and all 221 signal pins. Both
abstracts hold the same 223 pins on the same edges, in the same order along
each edge and on the same layers (doc/integration.rst, section 14).

``make drc-full`` (the DRC check alone with the kit's extra rules, on the
working tree's GDS, which compares EQUAL with the clone's) gave ``PASS drc
3 of 3``: 862 KLayout rules, no marker, 3,126 s with 3 threads. Density was
not checked and the SRAMs are black boxes, as in every DRC run of the
project.

A CI trial on a clean clone of 9b56ddf (the release commit, which keeps
60c693a's design, flow, constraints and sign-off configuration) with an
empty HOME (``.ci/run``) gave ``ci: 27 passed, 0 failed`` in 438 s,
request-hold-bad among the steps.

6 What was not run or stays open
================================

- Mutant 21 survives the locked bench and is answered by the gate probe
  (section 1).
- The workload power with the capture macros' access-count correction is an
  estimate; the difference between the two figures was not traced.
- request_held exempts a request that an abort drops, and no run reached an
  abort while a request waited.
- ``make equivalence-release`` needs the repository's history and is not in
  CI.
- Density was not checked by the DRC runs, and the SRAMs are black boxes in
  them.
