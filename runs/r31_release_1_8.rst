.. ============================================================================
.. r31_release_1_8.rst        Release 1.8, both configurations from a clean clone
.. ============================================================================

=====================================================
Run 31: Release 1.8, Both Configurations from a Clone
=====================================================

1 Runs
======

A clean clone of 2809e6d, with build/ a link to a folder of its own, ran
``make signoff`` with 12 threads. It built both layouts side by side from
the committed files and signed them off one after the other, each followed
by the project's own checks. The same clone then ran ``signoff run
signoff/NAME.toml --release`` for each configuration, ``make handoff
integration-read`` and ``make equivalence-release`` for each. A CI trial
(``.ci/run`` with an empty HOME, on its own clean clone of 2809e6d) shared
the machine with the first part of the run.

.. list-table::
   :header-rows: 1

   * - Step
     - Duration
     - Result
   * - ``make signoff``, both configurations
     - 2,630 s
     - cell_searcher SIGNOFF OPEN (mutants, under its pending row),
       cell_searcher_lowcost SIGNOFF PASS; own checks pass on both; exit 0
   * - ``--release``, cell_searcher
     - 829 s
     - SIGNOFF FAIL on mutants alone
   * - ``--release``, cell_searcher_lowcost
     - 937 s
     - SIGNOFF PASS, 29 passed
   * - ``make handoff integration-read``, each configuration
     - 5 s and 6 s (views already built)
     - 16 views each, MANIFEST at 2809e6d, tree clean; all six interface groups pass at slow, typical and fast in both
   * - ``make equivalence-release`` and ``-bad``, each configuration
     - 17 s and 14 s
     - byte-identical and EQUIVALENT (28,122 and 31,148 compare points of as many); the bad inputs NOT-EQUIVALENT
   * - ``.ci/run`` (CI trial)
     - 1,940 s beside the sign-off
     - ``ci: 50 passed, 0 failed``

Both clones laid out the designs of the working tree's run 30: the final DEF
of the drive-test block has SHA-256 fb636558... and that of the lower-cost
block f5356246... (release 1.7's, run 29) in the clone and the working tree,
and each GDS compares EQUAL with the working tree's.

2 Verdicts
==========

``make signoff`` printed the two verdicts:

.. code-block:: text

   == cell_searcher: SIGNOFF OPEN cell_searcher (not signed off): 28 passed; open: mutants;
      not applicable: lock, frozen, rebuilt, levels, faults
   == cell_searcher_lowcost: SIGNOFF PASS cell_searcher_lowcost: 29 passed; not applicable:
      lock, frozen, rebuilt, levels, faults
   signoff exit 0

In the drive-test block the analysis that sets mutant 20 aside was cut off
by its CPU limit again, and the mutants check counted 25 of 30 against the
bar of 26 (control 19 of 20) under its 'tool:' row; every other check
passed, the record with 18 of 18 figures. The lower-cost block passed every
check. Its mutants check set mutants 18 and 21 aside by rule this time, so
it counted 27 of 30 with survivors 9, 12 and 15 (run 29: 26 of 30, mutant 21
a survivor), and control 20 of 20.

The ``--release`` runs:

.. code-block:: text

   signoff run signoff/cell_searcher.toml --release -j 12
   FAIL  mutants      1 of 2 items passed, 749 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent) [open: tool: ...]
   SIGNOFF FAIL cell_searcher (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen,
   rebuilt, levels, faults

   signoff run signoff/cell_searcher_lowcost.toml --release -j 12
   SIGNOFF PASS cell_searcher_lowcost: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

A release run takes no pending row, so the drive-test block's mutants check
fails there, cut off at 16.73 s by its own clock. As the specification
plans for this configuration (section 16.6), the result stands as it came:
the drive-test block is not signed off by these runs, open on the mutants
check's 'tool:' row alone, and the probes of the two-port design stand in.
The lock check is N/A in a clone without the locked limits beside it;
``signoff lock`` in the working tree gives LOCK PASS.

3 Figures
=========

The figures of both configurations are those of run 30, since the layouts
are the same. The table gives sign-off's in the clone.

.. list-table::
   :header-rows: 1

   * - Figure
     - cell_searcher
     - cell_searcher_lowcost
   * - setup, slow, func and shift
     - +1.368 ns, +18.141 ns
     - +1.535 ns, +17.734 ns
   * - hold, fast, func and shift
     - +0.040 ns, +0.040 ns
     - +0.072 ns, +0.072 ns
   * - power on the workload, typical
     - 21.74 mW
     - 19.18 mW
   * - static IR drop, VDD and VSS
     - 0.043%, 0.031%
     - 0.098%, 0.031%
   * - die, aspect, utilization
     - 5,539,175 um2, 1.391, 51.97%
     - 5,249,912 um2, 1.987, 52.08%
   * - cells at synthesis, routed
     - 42,347, 52,744
     - 46,597, 57,307
   * - wire length, routed
     - 3,106,039 um
     - 3,454,723 um
   * - coverage, lines and branches
     - 100% (1,552), 99.26% (666 of 671)
     - 100% (1,640), 99.33% (745 of 750)
   * - mutants, all and control
     - 25 of 30 (open), 19 of 20
     - 27 of 30, 20 of 20
   * - workload cycles, bin update
     - 33,799, 5
     - 35,036, 5

4 Hand-off and extra rules
==========================

``make handoff integration-read`` in the clone wrote 16 views of each
configuration (516,381,590 bytes for the drive-test block and 560,163,454
for the lower-cost block, MANIFEST at 2809e6d, tree clean) and read the LEF
and Liberty back as a macro at each corner with core_clk at 10 ns and pclk
at 20 ns. All six interface groups pass at slow, typical and fast in both.
The smallest setup slack is 2.914 ns on the drive-test block and 2.905 ns on
the lower-cost block (m_axis_report_tready, slow), the smallest hold slack
0.236 ns and 0.219 ns (sample inputs, fast). Every view but the GDS has the
SHA-256 of the working tree's hand-off of run 30, and the GDS files compare
EQUAL; the lower-cost block's views have the SHA-256 of release 1.7's
hand-off (run 29) but for the GDS, which compares EQUAL.

Against release 1.5's abstract (run 25's clone of 8ee7ce2) the drive-test
block's LEF is DIFFERENT in 117 items: 7.20 um narrower at the same height,
the supply straps, the obstructions and 114 of the 117 north pins moved,
the 104 west pins in place, with the same 221 signal pins, edges, order
along each edge and layers. The lower-cost block's LEF compares EQUAL with
release 1.7's (run 29's clone of 60c693a).

``make drc-full`` (the DRC check alone with the kit's extra rules) ran on
the working tree's GDS of each configuration, which compares EQUAL with the
clone's: 862 rules, no marker, 3,319 s on the drive-test block and 3,381 s
on the lower-cost block, 4 threads each. Density was not checked and the
SRAMs are black boxes, as in every DRC run of the project.

5 What was not run or stays open
================================

- The drive-test block is not signed off: its mutants check counts 25 of 30
  whenever the analysis that would set mutant 20 aside is cut off by the
  check's CPU limit, which happened in runs 30 and 31 and in both release
  runs. The 'tool:' row names the probes that stand in.
- The lower-cost block's mutant 21 was set aside in run 31 and survived in
  run 29; the tally met the bar either way.
- ``make equivalence-release`` needs the repository's history and is not in
  CI.
