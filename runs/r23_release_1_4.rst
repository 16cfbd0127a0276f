.. ============================================================================
.. r23_release_1_4.rst        Release 1.4, the abort interrupt fix
.. ============================================================================

======================================
Run 23: Release 1.4, Metal-Only Fix
======================================

1 Fix stage on release 1.3
==========================

The fix starts from release 1.3's routed database as make rebuilds it. The
base was rebuilt in the working tree from the committed files and its final
DEF had the SHA-256 of run 22's (a071a89f...), which ``make fix-base-check``
compares on every run.

A first run of the fix stage took the whole draft gate list: 36 spare cells
(5 flops, 31 gates), 110 pin rows, 67 nets routed anew. Global routing in
incremental mode and the detailed router with antenna bridges only took 6 s
in all at 8 threads, with no router marker and no antenna violation, and the
stage's own check found no cell added, removed, resized or moved. A trial of
one connection (one spare inverter's input taken off its tie net) then routed
2 nets in 3 s, also clean. The fixed netlist was proved equivalent to the
patched RTL at the first attempt, and so was the fresh synthesis of that
RTL; the fixed netlist against release 1.3's RTL is NOT-EQUIVALENT, as it
must be (``make fix-equivalence-bad``).

Sign-off on the draft layout found two faults of the list and one of the
configuration:

- The electrical check failed on fanout: the read decode's new gate was the
  ninth load of the inverter that drives u_regs._0049_ (no access start),
  against the limit of 8. The gate now takes net3786, a repair buffer's copy
  of the same signal with two loads.
- The first draft placed gates by a greedy choice of NAND2 cells, two a
  cluster, so two NAND2 came from clusters 150 to 180 um away. The list is
  now written by ``eco/abort_irq/assign_spares.py``, which lets an AOI21 or
  OAI21 with a tied input stand in for a NAND2 and a NOR2 for an inverter,
  and swaps cells while the summed distance to their pins falls: 21,789 um
  before, 15,301 um after. The worst new pclk path went from +2.155 to
  +1.966 ns of setup slack, because the START wait's NAND2 now lies nearer
  the decode and farther from the PSEL mask; timing was not the aim.
- The frozen table first named the metal layers that the fix changes under
  ``layers``. The check reads that key as layers that must stay unchanged,
  and failed 9 of 16 items with the changes on each, so the table names the
  supply layers above the signal metals instead:

.. code-block:: text

   FAIL  frozen       11 of 20 items passed, 60 s      (scratch copy, every metal layer named)
           fail layer/Metal1: 43 changes: _5774_ (Via1_YY new at 468.425 1244.46), ...
           fail layer/Via1: 43 changes   fail layer/Metal2: 75 changes
           fail layer/Via2: 72 changes   fail layer/Metal3: 73 changes
           fail layer/Via3: 45 changes   fail layer/Metal4: 45 changes
           fail layer/Via4: 30 changes   fail layer/Metal5: 30 changes
   (TopVia1, TopMetal1, TopVia2, TopMetal2 and every keep item passed)

So the fix changes the masks of Metal1 to Metal5 and Via1 to Via4, and no
other. The count above is from the release list.

The four-state check's bench expects ID 0x43530100 after reset, so it failed
on the fixed netlist ("read of 0x000: PSLVERR 0 data 0x43530101, expected
... 0x43530100"). Its expected ID is a patch in eco/abort_irq/ as well, and
``make fix-xcheck`` runs the patched copy.

2 Release runs
==============

All release runs are of clean clones of commit e030f53, the release
candidate, with 7 threads. The first were made on one machine; that machine
was then replaced and its build folders were lost, so the second part was
rebuilt from a clean clone of the same commit on the new one. The fix's
mutants check was cut off in every whole run, as in the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Mutant 20's set-aside analysis
   * - ``make signoff`` (first machine, 2,239 s)
     - SIGNOFF PASS cell_searcher: 30 passed; SIGNOFF OPEN
       cell_searcher_abort_irq: 30 passed, open: mutants; own checks pass
     - proved at 16.03 s (release 1.3); cut off at 15.36 s (fix)
   * - ``signoff run signoff/cell_searcher_abort_irq.toml --release``
       (first machine, 1,052 s)
     - SIGNOFF FAIL, mutants only (25 of 30 against 26); every other check
       passed
     - cut off at 16.29 s
   * - ``make signoff`` (new machine, 2,688 s, beside a CI trial)
     - SIGNOFF PASS cell_searcher: 30 passed; SIGNOFF OPEN
       cell_searcher_abort_irq: 30 passed, open: mutants; own checks pass
       (exit status 0)
     - proved at 17.74 s (release 1.3); cut off at 16.59 s (fix)
   * - ``signoff run signoff/cell_searcher_abort_irq.toml --release``
       (new machine, 1,289 s, beside ``make fix-drc-full``)
     - SIGNOFF FAIL, mutants only; every other check passed
     - cut off at 14.84 s
   * - the same, alone on the machine (1,403 s)
     - SIGNOFF FAIL, mutants only; every other check passed
     - cut off at 16.82 s

With the analysis cut off, the mutants check of the fix's configuration
counts 25 of 30 (83.3%) against 26 (85%), and 19 of 20 control mutants: the
survivors are 8, 12, 15, 16 and 20 of all and 106 of control, the same
mutants as release 1.3's survivors 8, 12, 15, 16, 20 and 108 under the
patched RTL's numbering. Before them, the record runs of the fix's
configuration were cut off at 15.3 s and 18.3 s, so the analysis finished
in none of the configuration's seven whole runs. In the CI trial below the
same analysis of release 1.3's configuration was cut off at 15.41 s, beside
the second ``make signoff``.

The other release items:

- ``make fix-drc-full``, the sign-off command's DRC with the kit's extra
  rules on the fixed GDS: 862 rules, no marker, the GDS
  equal to the database (new machine, 2,471 s).
- The hand-off from the fixed database (``make fix-handoff``, 16 views,
  508,816,432 bytes, the spare list marking the 36 taken spares), read back
  as a macro at the three corners (``make fix-integration-read``, every
  interface budget met) and its abstract compared with release 1.3's
  (``make fix-lef-compare``: EQUAL, LEF SHA-256 614246f3...): first
  machine, all pass; repeated on the new machine with the same result (6
  interface groups met at each of the 3 corners, the APB input arc 6.569 ns
  at the slow corner, the same LEF SHA-256), the MANIFEST naming commit
  e030f53 with a clean tree.
- ``make fix-base-check``: the rebuilt base DEF has run 22's SHA-256
  (a071a89f...) on both machines.
- Coverage of the patched RTL in the fix's configuration: lines 100% (1,546
  of 1,546), branches 99.25% (664 of 669). Besides release 1.3's four
  unreached else arms, the bench never holds START_LAUNCH in apb_regs
  (the arm of ``command_ready && !abort_pending`` that waits), which
  release 1.3's bench reached. Why the patched bench no longer reaches it,
  and whether it can still be reached, was not analysed.
- CI (.ci/run in a clean clone with an empty HOME): on the new machine the
  first trial stopped at its first command, because the system Python
  refuses pip installs (PEP 668). CI now installs numpy and pytest into a
  virtual environment; the trial of that commit passed 22 of 22 steps in
  467 s.

3 Figures
=========

The table compares the release layout with release 1.3's (run 22).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - setup, slow, func and shift (sign-off)
     - +1.528 ns, +17.721 ns
     - +1.528 ns, +16.042 ns
   * - hold, fast, func and shift (sign-off)
     - +0.069 ns, +0.069 ns
     - +0.069 ns, +0.069 ns
   * - worst new pclk path (flow, extracted wires)
     - none
     - setup +1.966 ns (slow), hold +0.211 ns (fast)
   * - power on the workload, typical (sign-off)
     - 22.36 mW
     - 22.36 mW
   * - static IR drop
     - 0.04%
     - 0.04%
   * - cells added, removed, resized, moved
     - none
     - 0, 0, 0, 0
   * - nets rerouted (sign-off's frozen check)
     - none
     - 73
   * - masks changed
     - none
     - Metal1 to Metal5, Via1 to Via4
   * - APB inputs, worst setup arc in the slow model
     - 4.870 ns
     - 6.569 ns (slack 2.662 ns against the 10 ns budget)
   * - cells at synthesis (fresh synthesis of the RTL)
     - 42,118
     - 42,090
   * - bench, all twelve runs in Verilator (rtl_simulation_s)
     - 17.2 s
     - 19.3 s (the patched bench, the record run)

The shift mode's setup slack fell by 1.68 ns because its worst path, an APB
input at 40% of the 40 ns shift period, now passes the START wait's PSEL
mask, the MUX2 of cluster spare_pclk_06. The worst new path in the functional
mode runs from apb_paddr[10] through the CTRL decode, the START wait's NAND2
(spare_pclk_03), that MUX2 and the access decode into PRDATA[26]:

.. code-block:: text

   10.981 v input external delay
   13.945 v spare_pclk_03_nand2_b/Y (sg13g2_nand2_1)
   14.342 ^ spare_pclk_06_mux2/X (sg13g2_mux2_1)
   14.701 ^ u_regs._0758_/X (sg13g2_and2_1)
   17.926 ^ u_regs.prdata[26]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
   19.891   data required time (600 ps uncertainty)
    1.966   slack (MET)

Hold on the new paths needed no buffer: the shortest, into view_valid's flop,
has +0.211 ns at the fast corner.

The spares taken, by cluster, are in the block specification, section 12.2:
5 of the 16 pclk flops and 31 of the 88 pclk gates (7 NAND2, 5 NOR2, 5
inverters, 6 OAI21, 5 AOI21, 3 MUX2), from clusters spare_pclk_01 and 03 to
07. On pclk 11 flops and 57 gates are left, every XOR2 and drive-4 buffer
among them; the 99 core_clk clusters are untouched.

4 What was not run
==================

The own power run of case fullwin was not repeated on the fixed netlist. No
bench case tells the START wait's fresh-snapshot rule from a wait that an
earlier snapshot ends (README, section 1). Density was not checked by the
DRC, and the SRAMs are black boxes to it, as in every release.
