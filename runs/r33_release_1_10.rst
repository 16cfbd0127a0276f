.. ============================================================================
.. r33_release_1_10.rst        Release 1.10: DONE interrupt with a START behind
.. ============================================================================

=========================================================
Run 33: Release 1.10, DONE Interrupt with a START Behind
=========================================================

1 Runs
======

Release 1.10 mends one fault of release 1.9 in both configurations: a START
that the core took within one status snapshot loop of the eighth report
handshake cleared DONE before any snapshot had shown it, and the completed
search set no IRQ_STATUS[0]. The command crossing now returns DONE with its
answer, and the register file sets IRQ_STATUS[0] from it (*Block
Specification*, section 18).

The working tree laid out both configurations at 8b47f7a's design (12
threads each, side by side; a first layout with 7 threads gave the same
final DEFs) and signed them off one after the other. A clean clone of
5e18564, with build/ a link to a folder of its own, then ran ``make
signoff`` with 12 threads, ``make handoff integration-read`` for each
configuration and ``signoff run signoff/NAME.toml --release`` for each.
A second clean clone, of f676145, which puts the drive-test block's
mutants row back (section 2), ran ``make signoff`` again on the quiet
machine. A CI trial (``.ci/run`` with an empty HOME) on a clean clone of
f676145 failed the timing probe's bad input, and f2e2903 moves the new
sweep from the registers run to the overlap run (section 5); a CI trial on
a clean clone of f2e2903 passed, and a third clean clone, of f2e2903, ran
``make signoff`` and ``make handoff integration-read``, the runs that the
README's figures come from. ``make equivalence-release``, ``make power-run
CASE=workload``, ``make memory-paths`` and ``make drc-full`` ran in the
working tree.

.. list-table::
   :header-rows: 1

   * - Step
     - Duration
     - Result
   * - working tree: ``make signoff-layout-*``, both configurations side by
       side
     - 84 s
     - both layouts routed with no overflow and no router marker; flow's
       last setup +1.463 and +1.384 ns (slow), hold +0.073 and +0.064 ns
       (fast)
   * - working tree: ``make signoff-config``, each configuration
     - 865 s and 1,073 s
     - 29 passed on each, record failed on each (section 2); own checks
       pass on both
   * - working tree: ``make equivalence-release`` and ``-bad``, each
       configuration
     - 16 s and 14 s
     - byte-identical and EQUIVALENT (28,128 and 31,154 compare points);
       the bad inputs NOT-EQUIVALENT
   * - clone: ``make signoff``, both configurations
     - 1,933 s
     - cell_searcher SIGNOFF PASS, cell_searcher_lowcost SIGNOFF PASS;
       record 18 of 18 each; own checks pass on both; exit 0
   * - clone: ``make handoff integration-read``, each configuration
     - 6 s and 7 s (views already built)
     - 16 views each, MANIFEST at 5e18564, tree clean; all six interface
       groups pass at slow, typical and fast in both
   * - clone: ``--release``, each configuration, 6 threads
     - 1,607 s and 1,460 s
     - cell_searcher SIGNOFF FAIL on mutants alone (the analysis that sets mutant 20 aside cut off; section 2); cell_searcher_lowcost SIGNOFF PASS, 29 passed
   * - second clone (f676145): ``make signoff``, both configurations
     - 2,001 s
     - cell_searcher SIGNOFF PASS (mutants passed, the command noting that nothing fails under the row), cell_searcher_lowcost SIGNOFF PASS; record 18 of 18 each; own checks pass on both; the same DEFs; exit 0
   * - working tree: ``make power-run CASE=workload``, each configuration
     - 104 s and 111 s
     - 21.10 mW and 19.53 mW (section 4)
   * - working tree: ``make memory-paths``, each configuration
     - 10 s and 12 s
     - every SRAM read and input path met in both modes (section 4)
   * - working tree: ``make drc-full``, each configuration, 4 threads
     - 2,449 s and 2,612 s, beside the ``--release`` runs
     - PASS, 862 rules, no marker
   * - ``.ci/run`` (CI trial, clean clone of f676145, empty HOME)
     - 450 s
     - ``ci: 54 passed, 2 failed``: timing-probe-bad in both
       configurations (section 5)
   * - ``.ci/run`` (CI trial, clean clone of f2e2903, empty HOME)
     - 465 s on the idle machine
     - ``ci: 56 passed, 0 failed``; the phase probe 108.1 ns against 310
       ns in all twelve gapless runs
   * - third clone (f2e2903): ``make signoff``, both configurations
     - 1,800 s
     - cell_searcher SIGNOFF PASS, cell_searcher_lowcost SIGNOFF PASS; record 18 of 18 each; own checks pass on both; the same DEFs; exit 0
   * - third clone: ``make handoff integration-read``, each configuration
     - 5 s and 5 s (views already built)
     - 16 views each, MANIFEST at f2e2903, tree clean; all six interface groups pass at slow, typical and fast in both, with the figures of section 6

The three clones and the working tree laid out the same designs: the
final DEF of the drive-test block has SHA-256 3f336cc6... and that of the
lower-cost block a11c0ab9... in all four, and the first and third clones'
GDS files compare EQUAL with the working tree's (``scripts/gds_compare.py``).

2 Verdicts
==========

The working tree's first sign-off of each layout passed 29 checks and
failed the record alone, since runs/signoff.csv held release 1.9's figures:

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail excepted_endpoints: 16108, recorded as 16104 (within 0.02)
   SIGNOFF FAIL cell_searcher (not signed off): 29 passed; failed: record; ...

   FAIL  record       17 of 18 items passed, 0 s
           fail power_mw: 19.509, recorded as 18.964 (within 0.379)
   SIGNOFF FAIL cell_searcher_lowcost (not signed off): 29 passed; failed: record; ...

scripts/record_figures.py wrote both names' rows from those reports
(5e18564). In the drive-test block the mutants check now finished the
analysis that sets mutant 20 aside and passed, and the command noted that
nothing failed under the pending row:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 844 s
           note: all: set aside by rule, without proof, and redrawn: 20. ...
           note: nothing fails under the pending row cell_searcher:mutants:all in signoff 1.6d:
           remove the row if its fault is mended

so the row, the only one, and signoff/pending were removed in 5e18564.
``make signoff`` in the clone printed:

.. code-block:: text

   == cell_searcher: SIGNOFF PASS cell_searcher: 29 passed; not applicable: lock, frozen,
      rebuilt, levels, faults
   == cell_searcher_lowcost: SIGNOFF PASS cell_searcher_lowcost: 29 passed; not applicable:
      lock, frozen, rebuilt, levels, faults
   exit 0 1933 s

The ``--release`` runs in the same clone, made with 6 threads while ``make
drc-full`` ran on 8 more:

.. code-block:: text

   signoff run signoff/cell_searcher.toml --release -j 6
   FAIL  mutants      1 of 2 items passed, 1600 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
           note: survivor 20 (all): rtl/clock_gate.sv:12: ... test_enable stuck at 1 at pin SCE of
           u_correlator.g_group[1].u_lane_gate.u_cell
   SIGNOFF FAIL cell_searcher (not signed off): 28 passed; failed: mutants; not applicable: lock,
   frozen, rebuilt, levels, faults

   signoff run signoff/cell_searcher_lowcost.toml --release -j 6
   SIGNOFF PASS cell_searcher_lowcost: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The analysis that sets mutant 20 aside was cut off there by its CPU limit,
as in runs 30 to 32, so whether it finishes follows the machine's load.
f676145 puts the 'tool:' row back, with this evidence in its reason: a run
in which the analysis finishes passes the check, and one in which it is cut
off leaves it open rather than failed. The second clean clone, of
f676145, gave SIGNOFF PASS for both in ``make signoff`` (2,001 s); the
analysis finished there, and the command noted that nothing failed under
the row.

The third clean clone, of f2e2903 (the sweep moved to the overlap run),
gave in ``make signoff``:

.. code-block:: text

   == cell_searcher: SIGNOFF PASS cell_searcher: 29 passed; not applicable: lock, frozen,
      rebuilt, levels, faults
   == cell_searcher_lowcost: SIGNOFF PASS cell_searcher_lowcost: 29 passed; not applicable:
      lock, frozen, rebuilt, levels, faults
   exit 0 1800 s

The analysis that sets mutant 20 aside finished there too (26 of 30, the
command noting that nothing failed under the row). Both layouts are the
same as in the other runs (the DEFs' SHA-256 above).

The lock check is N/A in a clone without the locked limits beside it;
``signoff lock`` in the working tree gives LOCK PASS.

3 Mutants
=========

The drive-test block's draw is release 1.5's, as before. Mutant 20 (the
test pin of a lane clock gate held at 1) is set aside by rule, and the
check counts 26 of 30 with survivors 8, 12, 15 and 16, and control 19 of 20
with survivor 107; the bar is 26 and 14. The lower-cost block sets mutants
18 and 21 aside and counts 27 of 30 with survivors 9, 12, 15, and control
20 of 20 (run 32: 26 of 30 with 21 a survivor). The change adds no
survivor in either draw.

4 Figures
=========

The table gives sign-off's figures in the clone, with release 1.9's (run
32) in brackets.

.. list-table::
   :header-rows: 1

   * - Figure
     - cell_searcher
     - cell_searcher_lowcost
   * - setup, slow, func and shift
     - +1.456 ns, +17.574 ns (+1.362, +17.580)
     - +1.469 ns, +18.107 ns (+1.626, +18.264)
   * - hold, fast, func and shift
     - +0.069 ns, +0.069 ns (+0.069)
     - +0.064 ns, +0.064 ns (+0.040)
   * - power on the workload, typical
     - 21.08 mW (21.17)
     - 19.51 mW (18.96)
   * - static IR drop, VDD and VSS
     - 0.059%, 0.039% (0.121%, 0.039%)
     - 0.065%, 0.067% (0.057%, 0.076%)
   * - die, aspect, utilization
     - 5,539,175 um2, 1.391, 51.95% (51.99%)
     - 5,249,912 um2, 1.987, 52.32% (52.19%)
   * - cells at synthesis, routed
     - 42,419, 52,658 (42,354, 53,024)
     - 46,638, 58,439 (46,745, 57,600)
   * - spare clusters, cells
     - 109, 1,635 (108, 1,620)
     - 103, 1,545 (103, 1,545)
   * - wire length, routed
     - 3,113,539 um (3,155,778)
     - 3,463,607 um (3,447,137)
   * - coverage, lines and branches
     - 100% (1,559), 99.26% (670 of 675) (the same)
     - 100% (1,647), 99.34% (749 of 754) (the same)
   * - mutants, all and control
     - 26 of 30, 19 of 20 (25 of 30, open; 19 of 20)
     - 27 of 30, 20 of 20 (26 of 30, 20 of 20)
   * - workload cycles, bin update
     - 33,799, 5
     - 35,036, 5

The lower-cost block's power rises by 0.55 mW. Sign-off's instance power
puts 0.48 mW of it in the clock tree, whose 1,618 buffers draw 5.08 mW
against 4.60 mW for release 1.9's 1,787; the units' own power moves by less
than 0.05 mW each.

The own power runs on the workload (working tree, routed netlists) give
21.10 mW for the drive-test block, with the capture macros at 8.21 mW
against 8.11 mW by their access count, so no correction is added, and
19.53 mW for the lower-cost block, with the capture macros at 4.85 mW
against 5.66 mW by their access count (+0.81 mW, about 20.32 mW with
sign-off's 19.51 mW). The access counts are release 1.8's, since the capture
and its reads are unchanged.

The memory path report (working tree, extracted) gives the drive-test
block's read setup +1.463 ns at slow and read hold +2.471 ns at fast, input
setup +3.982 ns and input hold +0.118 ns, and the lower-cost block's
+1.463, +2.462, +4.251 and +0.140 ns.

5 Tests of the fix
==================

The bench's overlap run ends with ten searches of the early case back to
back, each START set up two core_clk periods after the eighth handshake,
with the handshake moved by two core_clk cycles a trial over one status
snapshot loop:

.. code-block:: text

   START after DONE: 10 STARTs set up 2 2 2 2 2 2 2 2 2 2 core_clk periods after the eighth handshake
   BENCH PASS

On the register file that sets IRQ_STATUS[0] from snapshots alone
(tests/cases/done_lost_to_start.patch), ``make done-start-bad`` runs the
sweep alone and the bench fails first on IRQ_STATUS, in trials 3 to 8:

.. code-block:: text

   ERROR at 1347163.1 ns (core cycle 134716): START set up 2 core_clk periods after the eighth
   handshake (trial 3): IRQ_STATUS 0x00000000, irq 0, 0 irq rises for the search that completed,
   expected 0x00000001, 1 and one
   BENCH FAIL (6 errors in run start_after_done)
   the bad input failed as it must

The whole overlap run, built as the sign-off command builds its bench but
with release 1.9's RTL (482cf4a), fails in the same trials 3 to 8
(``BENCH FAIL (6 errors in run overlap)``) and passes on this release's.

The sweep first ended the registers run (8b47f7a to f676145). A CI trial on
a clean clone of f676145 then gave ``ci: 54 passed, 2 failed``: the timing
probe's bad input is the registers run, which must start and abort a search
before any hypothesis, and with the sweep it completed searches, so the
probe passed it (``FAIL the timing probe passed a run without a search
end``, both configurations). f2e2903 moves the sweep to the end of the
overlap run, whose search already meets register traffic; the layouts and
the RTL are unchanged, and the sign-off of f2e2903 in section 2 runs the
bench in that form. The register file probe (``make start-probe``)
passes with its core model answering the two bits, and still fails on both
of its bad inputs.

6 Hand-off and extra rules
==========================

``make handoff integration-read`` in the first and third clones wrote 16
views of each configuration (515,946,240 bytes for the drive-test block and
564,296,279 for the lower-cost block in both, MANIFEST at 5e18564 and at
f2e2903, tree clean) and read the LEF
and Liberty back as a macro at each corner with core_clk at 10 ns and pclk
at 20 ns. All six interface groups pass at slow, typical and fast in both.
The smallest setup slack is 2.993 ns on the drive-test block and 2.734 ns
on the lower-cost block (m_axis_report_tready, slow), the smallest hold
slack 0.216 ns in both (sample inputs, fast).

Against release 1.9's abstracts ``scripts/lef_compare.py`` finds each LEF
EQUAL in outline, pins and obstructions.

``make drc-full`` (the DRC check alone with the kit's extra rules) ran on
the working tree's GDS of each configuration, which compares EQUAL with the
clone's: 862 rules, no marker, 2,443 s on the drive-test block and 2,606 s
on the lower-cost block in the check, 4 threads each. Density was not
checked and the SRAMs are black boxes, as in every DRC run of the project.

7 What was not run or stays open
================================

- The drive-test block's mutants check passes only where the analysis that
  sets mutant 20 aside finishes inside its fixed CPU limit, which follows
  the machine's load; the 'tool:' row stands, and the probes named in its
  reason run in CI.
- Drive-test survivor 8 has no probe, as in earlier releases.
- The lower-cost block's RTL check keeps patience = 3.
- The lower-cost block's access-count correction (+0.81 mW) is an
  estimate, not traced further.
- ``make equivalence-release`` needs the repository's history and is not in
  CI.
- The sweep of STARTs after DONE runs at 10 ns and 20 ns, with each START
  two core_clk periods after the handshake; no ABORTED counterpart exists,
  since no START after an ABORT reaches the core before a snapshot shows it.
