.. ============================================================================
.. r32_release_1_9.rst        Release 1.9: START after ABORT and report pins
.. ============================================================================

========================================================
Run 32: Release 1.9, START after ABORT and Report Pins
========================================================

1 Runs
======

Release 1.9 mends two faults of release 1.8 in both configurations: a START
written after an ABORT waited on the report stream, and the report bus
placed TLAST east of its handshake. The register file now ends that START
on the first status snapshot after the ABORT's handshake, and the pin script
places tdata, tlast, tvalid, tready (*Block Specification*, section 17).

The working tree laid out both configurations at b4d51ff's design and flow
(12 threads each, side by side) and signed them off one after the other.
A clean clone of a19485d, with build/ a link to a folder of its own, then
ran ``make signoff`` with 12 threads, ``signoff run signoff/NAME.toml
--release`` for each configuration, ``make handoff integration-read`` and
``make equivalence-release`` for each. ``make drc-full`` ran on the working
tree's GDS of each configuration, and a CI trial (``.ci/run`` with an empty
HOME) on a clean clone of 8c4f5c4.

.. list-table::
   :header-rows: 1

   * - Step
     - Duration
     - Result
   * - working tree: ``make gds views``, each configuration, side by side
     - 95 s and 104 s
     - both layouts routed with no overflow and no router marker
   * - working tree: ``make signoff-config``, each configuration
     - 951 s and 1,042 s
     - cell_searcher: 28 passed, mutants open under its row, record failed
       on power (21.165 against 21.743 mW); cell_searcher_lowcost: 29
       passed, RTL check failed (section 3); own checks pass on both
   * - working tree: RTL check of cell_searcher_lowcost with patience = 3
     - 748 s
     - PASS, 7 of 7 items
   * - clone: ``make signoff``, both configurations
     - 2,957 s
     - cell_searcher SIGNOFF OPEN (mutants, under its pending row),
       cell_searcher_lowcost SIGNOFF PASS; record 18 of 18 each; own checks
       pass on both; exit 0
   * - clone: ``--release``, cell_searcher
     - 965 s
     - SIGNOFF FAIL on mutants alone
   * - clone: ``--release``, cell_searcher_lowcost
     - 1,104 s
     - SIGNOFF PASS, 29 passed
   * - clone: ``make handoff integration-read``, each configuration
     - 8 s and 7 s (views already built)
     - 16 views each, MANIFEST at a19485d, tree clean; all six interface
       groups pass at slow, typical and fast in both
   * - clone: ``make equivalence-release`` and ``-bad``, each configuration
     - 18 s and 20 s
     - byte-identical and EQUIVALENT (28,125 and 31,151 compare points);
       the bad inputs NOT-EQUIVALENT
   * - working tree: ``make drc-full``, each configuration, 4 threads
     - 3,401 s and 3,609 s
     - PASS, 862 rules, no marker
   * - ``.ci/run`` (CI trial, clean clone of 8c4f5c4, empty HOME)
     - 2,237 s beside the sign-off and the extra rules
     - ``ci: 54 passed, 0 failed``
   * - ``.ci/run`` (CI trial, clean clone of 2802e38, empty HOME)
     - 450 s on the idle machine
     - ``ci: 54 passed, 0 failed``

Both clones laid out the working tree's designs: the final DEF of the
drive-test block has SHA-256 717e1823... and that of the lower-cost block
6939de0c... in the clone and in the working tree, and each GDS compares
EQUAL with the working tree's. Release 1.8's layouts, rebuilt at 0a5e93a on
this machine for the comparisons below, gave run 31's SHA-256 (fb636558...
and f5356246...).

2 Verdicts
==========

``make signoff`` printed the two verdicts:

.. code-block:: text

   == cell_searcher: SIGNOFF OPEN cell_searcher (not signed off): 28 passed; open: mutants;
      not applicable: lock, frozen, rebuilt, levels, faults
   == cell_searcher_lowcost: SIGNOFF PASS cell_searcher_lowcost: 29 passed; not applicable:
      lock, frozen, rebuilt, levels, faults
   exit 0 2957 s

In the drive-test block the analysis that sets mutant 20 aside was cut off
by its CPU limit again (its proof log is empty), and the mutants check
counted 25 of 30 against the bar of 26 (control 19 of 20) under its 'tool:'
row, with release 1.5's draw and survivors 8, 12, 15, 16 and 20; every
other check passed, the record with 18 of 18 figures. The lower-cost block
passed every check. Its mutants check set mutant 18 aside by rule and
counted 26 of 30 with survivors 9, 12, 15 and 21 (run 31: 27 of 30, mutants
18 and 21 set aside), and control 20 of 20.

The ``--release`` runs:

.. code-block:: text

   signoff run signoff/cell_searcher.toml --release -j 12
   FAIL  mutants      1 of 2 items passed, 829 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent) [open: tool: ...]
   SIGNOFF FAIL cell_searcher (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen,
   rebuilt, levels, faults

   signoff run signoff/cell_searcher_lowcost.toml --release -j 12
   SIGNOFF PASS cell_searcher_lowcost: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

A release run takes no pending row, so the drive-test block's mutants check
fails there. The drive-test block is not signed off by these runs, open on
the mutants check's 'tool:' row alone, and the probes of the two-port design
stand in. The lock check is N/A in a clone without the locked limits beside
it; ``signoff lock`` in the working tree gives LOCK PASS.

3 The lower-cost block's RTL check
==================================

The working tree's first sign-off of the lower-cost layout failed the RTL
check on registers alone:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 1042 s
           fail registers: 681 of 8187 registers' next states differ from the RTL:
           u_combiner.en_energy0[0], ... and 676 more
           note: 1091 registers of the RTL have no partner: sum25_re[59], sum25_im[19], ...
           note: 1091 registers of the final netlist have no partner:
           u_combiner.antenna_energy[0][0], ...

The netlist's registers are release 1.8's plus abort_seen, by name, and
release 1.8's layout, rebuilt at 0a5e93a, passed the same check (356 s, 507
compare points on random cycles). The check's first proof ran past its
time-out on the new netlist (its SAT step was still running after 170 s),
and the check then read the RTL a second time with more optimization. That
read names the unpacked arrays by a flat index (u_combiner.antenna_energy[35]
against the netlist's antenna_energy[0][35]) and the correlator's outputs by
the top's nets (sum25_re against u_correlator.g_antenna[0].root25_re), so
1,091 registers found no partner and 681 next states depend on them. A
second run gave the same result. With patience = 3 in the lower-cost
configuration the first proof finishes and the check passes:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 748 s
           note: not a full proof: 320 of 29730 compare points rest on 20000 random cycles

The drive-test block's check passed with the stock time-outs (465 of 27,019
compare points on random cycles) and keeps them.

4 Figures
=========

The table gives sign-off's figures in the clone, with release 1.8's (run
31) in brackets.

.. list-table::
   :header-rows: 1

   * - Figure
     - cell_searcher
     - cell_searcher_lowcost
   * - setup, slow, func and shift
     - +1.362 ns, +17.580 ns (+1.368, +18.141)
     - +1.626 ns, +18.264 ns (+1.535, +17.734)
   * - hold, fast, func and shift
     - +0.069 ns, +0.069 ns (+0.040)
     - +0.040 ns, +0.040 ns (+0.072)
   * - power on the workload, typical
     - 21.17 mW (21.74)
     - 18.96 mW (19.18)
   * - static IR drop, VDD and VSS
     - 0.121%, 0.039% (0.043%, 0.031%)
     - 0.057%, 0.076% (0.098%, 0.031%)
   * - die, aspect, utilization
     - 5,539,175 um2, 1.391, 51.99% (51.97%)
     - 5,249,912 um2, 1.987, 52.19% (52.08%)
   * - cells at synthesis, routed
     - 42,354, 53,024 (42,347, 52,744)
     - 46,745, 57,600 (46,597, 57,307)
   * - spare clusters, cells
     - 108, 1,620 (109, 1,635)
     - 103, 1,545 (104, 1,560)
   * - wire length, routed
     - 3,155,778 um (3,106,039)
     - 3,447,137 um (3,454,723)
   * - coverage, lines and branches
     - 100% (1,559), 99.26% (670 of 675) (100%, 99.26%)
     - 100% (1,647), 99.34% (749 of 754) (100%, 99.33%)
   * - mutants, all and control
     - 25 of 30 (open), 19 of 20 (the same)
     - 26 of 30, 20 of 20 (27 of 30, 20 of 20)
   * - workload cycles, bin update
     - 33,799, 5
     - 35,036, 5
   * - flow's last figures: setup slow, hold fast, overflow, router markers
     - +1.249 ns, +0.073 ns, 0, 0
     - +1.581 ns, +0.063 ns, 0, 0

The own power runs on the workload (``make power-run CASE=workload``,
working tree, routed netlists) give 21.17 mW for the drive-test block, with
the capture macros at 8.21 mW against 8.11 mW by their access count, so no
correction is added, and 19.00 mW for the lower-cost block, with the capture
macros at 4.85 mW against 5.66 mW by their access count (+0.81 mW, about
19.77 mW with sign-off's 18.96 mW), as in release 1.8. The access counts are
release 1.8's, since the capture and its reads are unchanged.

The memory path report (``make memory-paths``, working tree, extracted)
gives the drive-test block's read setup +1.365 ns at slow and read hold
+2.480 ns at fast, input setup +3.657 ns and input hold +0.112 ns, and the
lower-cost block's +1.635, +2.444, +3.950 and +0.128 ns.

5 Tests of the fixes
====================

The bench's abort run now ends with an ABORT while beat 2 is offered and
the sink holds TREADY low for 20 us, with a START right behind it:

.. code-block:: text

   ABORT with the sink stalled for 20.0 us: START with PSLVERR after 20 wait states,
   23 pclk cycles from the ABORT's setup edge (bound 40), later STARTs 0 wait states,
   result and bin reads 5 and 7, 13 STATUS reads in the stall

The lower-cost block gives 21 wait states and 24 cycles. On the register
file before the fix (tests/cases/start_held_while_busy.patch) the same run
fails first on that bound (``make abort-stall-bad``: 1,030 pclk cycles,
1,027 wait states). The register-file probe's four rounds pass, and it fails
on both bad inputs: the old hold (``make start-probe-held-bad``, 64 wait
states in its slow round) and a wait that a stale snapshot ends (``make
start-probe-bad``).

The floorplan check passes both routed layouts with the new rule
(bus_order_file and bus_order_pins) and fails the former pin-order file and
a layout with the three pins moved back (``make check-floorplan-bad``).

6 Hand-off and extra rules
==========================

``make handoff integration-read`` in the clone wrote 16 views of each
configuration (517,402,736 bytes for the drive-test block and 560,149,457
for the lower-cost block, MANIFEST at a19485d, tree clean) and read the LEF
and Liberty back as a macro at each corner with core_clk at 10 ns and pclk
at 20 ns. All six interface groups pass at slow, typical and fast in both.
The smallest setup slack is 2.761 ns on the drive-test block and 3.092 ns on
the lower-cost block (m_axis_report_tready, slow), the smallest hold slack
0.217 ns and 0.179 ns (sample inputs, fast).

Against release 1.8's abstracts (rebuilt at 0a5e93a) ``scripts/lef_compare.py``
finds each LEF DIFFERENT in three items, the pins m_axis_report_tlast,
tvalid and tready, which trade places on Metal4; size, supply pins,
obstructions and the other 220 signal pins are equal.

``make equivalence-release`` built release 1.8's sources of each
configuration with this tree's register file put in. Both netlists are
byte-identical with this release's and proved equal (28,125 and 31,151
compare points); the bad inputs (one NAND2 made a NOR2) were found
different.

``make drc-full`` (the DRC check alone with the kit's extra rules) ran on
the working tree's GDS of each configuration, which compares EQUAL with the
clone's: 862 rules, no marker, 3,394 s on the drive-test block and 3,602 s
on the lower-cost block in the check, 4 threads each. Density was not
checked and the SRAMs are black boxes, as in every DRC run of the project.

7 What was not run or stays open
================================

- The drive-test block is not signed off: its mutants check counts 25 of 30
  while the analysis that would set mutant 20 aside is cut off by the
  check's CPU limit, as in runs 30 and 31. The 'tool:' row names the probes
  that stand in.
- The lower-cost block's RTL check needs patience = 3 (section 3).
- The lower-cost block's access-count correction (+0.81 mW) is an
  estimate, not traced further.
- ``make equivalence-release`` needs the repository's history and is not in
  CI.
