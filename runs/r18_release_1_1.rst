.. ============================================================================
.. r18_release_1_1.rst        Release 1.1 from a clean checkout
.. ============================================================================

=================================
Run 18: Release 1.1, Clean Clone
=================================

1 Run
=====

A clean clone of commit bb5eeaf, the release commit, with the locked limits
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
     - 19 min 44 s
     - SIGNOFF PASS, own checks pass
   * - ``signoff run signoff/cell_searcher.toml --release --out
       build/signoff_release``
     - 8
     - 13 min 57 s
     - SIGNOFF PASS
   * - ``make drc-full``: the DRC check alone with the kit's extra rules
     - 4
     - 38 min 45 s
     - no marker: 862 rules, 0 violations
   * - ``make handoff`` and ``make integration-read``
     - 4
     - 5 s (views already built)
     - 15 views with their manifest; every interface met its budget at
       every corner
   * - ``make layout-picture``
     - 2
     - a few seconds
     - the same bytes as doc/layout.png

The second and third steps ran side by side after the first. The layout is
that of a build of commit 8344751 (the limits renewed, no other change to
the RTL or the flow) made before the release clone: the DEF, database, netlists, SPEF, timing models, abstract and
constraints of both builds have the same SHA-256, and
``scripts/gds_compare.py`` found the two GDS files equal (354 cells, 34
layers); their checksums differ in the stream dates only. That script
reports one difference for a copy of the GDS with one VDD path removed. The
figures that run 15 recorded in runs/signoff.csv for the candidate's layout
come out of run 18 to every digit recorded there.

2 Verdicts
==========

The lock check compared the limits file and the four bench files with the
locked copies and passed, with no pending row. The die-area goal, renewed
for release 1.1, passed. Both runs compared the record with runs/signoff.csv
(17 of 17).

.. code-block:: text

   make signoff:
   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 160 s
   PASS  coverage     4 of 4 items passed, 272 s
   PASS  rtl          7 of 7 items passed, 666 s
           note: not a full proof: 433 of 26623 compare points rest on 20000 random cycles
   PASS  lvs          11 of 11 items passed, 816 s
   PASS  gatesim      24 of 24 items passed, 875 s
   PASS  drc          3 of 3 items passed, 885 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1052 s
           note: survivor 8 (all): rtl/bin_accumulator.sv:321: u_bins.bus_3 is never reset
           note: survivor 108 (control): rtl/sss_butterfly.sv:137: u_detector.u_butterfly.pair_valid stuck at 1 in 'end else if (advance) begin'
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cell_searcher: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/cell_searcher.toml --release --out build/signoff_release:
   PASS  lock         3 of 3 items passed, 0 s
   PASS  gatesim      24 of 24 items passed, 539 s
   PASS  drc          3 of 3 items passed, 745 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 802 s
   PASS  lvs          11 of 11 items passed, 830 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cell_searcher: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks after ``make signoff``:

.. code-block:: text

   all 8 scan chains shift their pattern in exactly their length
   every control output is known after reset        (RTL, synthesized and final netlists)
   utilization                     52.02 %     limit 51.5 to 52.5 %   PASS
   PASS second_row         banks u_bins.u_bank_3.u_sram, u_bins.u_bank_4.u_sram N, free 394.1, 394.4, 394.4 um, least 300
   PASS capture_buffers    u_capture_ram_0.u_sram, u_capture_ram_1.u_sram N, flush north, 670.6 / 670.0 um to the sides
   PASS pin_sides          117 north, 104 west, 0 elsewhere
   PASS pin_order          0 pins out of the order file's place
   PASS pin_regions        reports west of the capture buffers, samples east, west pins above the second row
   PASS scan_chains        8 chains of 1094, 1094, 1094, 1094, 1094, 1094, 1094, 481 flops
   all checks passed

3 DRC with the extra rules
==========================

``make drc-full`` ran sign-off's DRC check alone from a copy of the
configuration with the kit's extra rules turned on, on the release clone's
GDS. It ran 862 KLayout rules, against 590 in the routine check, and found
no marker; the GDS holds every shape of the database and the same cells.
The extra deck ran on one thread and took most of the 2,319 s of the check.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2319 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_2P_1024x32_c2_bm_bist (the kit's)
           note: density was not checked
   deck  ran 862 KLayout rules
   drc_violations 0

The same check on the build of commit 8344751, whose GDS compares equal,
gave the same verdict (2,487 s). As in every run, the SRAMs are black boxes
to the deck and density was not checked.

4 Hand-off
==========

``make handoff`` checked both constraint files as standalone and wrote the
manifest below. ``make integration-read`` then read the LEF and each Liberty
view with the block as a macro, one corner a session, and every interface
group met its budget at every corner, with the figures given in
*ARCATA-SRCH Cell Searcher: Integration Notes*, section 6. The fast model's
clock-to-output of s_axis_sample_tready is 1.128 ns against 2.837 ns in the
slow one, so each model holds its own corner's delays.

.. code-block:: text

   commit  bb5eeaf29fbd791b17c140a77f122f34bd95bc4b
   tree    clean
   views   15 files, 536567599 bytes

   =======================  =========  ================================================================
   File                         Bytes  SHA-256
   =======================  =========  ================================================================
   bank_map.rst                  6944  cefaa6d6ca71447c3af33e74ffa2879e333098d6116b94ca59a427fcfbcb0d0b
   cell_searcher.def         78320147  1ad4c59d4615c6cfee53873b5152bed026700e0d76e6f622a6062b43fb11f436
   cell_searcher.fast.spef   77762857  54a302beeac97497f3e11cba3e9c5db2a67ee9f3d4b55c56294b92477befa55a
   cell_searcher.func.sdc      111203  45d673d927259466b7565cbf50db61aac55ac9cd8cae68f26d04e25cd28a9b3f
   cell_searcher.gds         76453600  1a636c9e3194613b4a6a453b2a33c73727b002aca0694ba521b0bdc2f6a05ff3
   cell_searcher.lef            86884  b3bce52364576d016754ecd9fb9c383c2b0b45fabe1aba7207cc9991f0fa5521
   cell_searcher.odb        137012689  85a04c792276967acb0c4eaada3edbd2386e1ac13894a0801578f79d44cb845b
   cell_searcher.shift.sdc     101788  4c590d7a1bdae6aba1aea689d02cfae2e8862ebaf5d2dedaf2d2d9885ba979df
   cell_searcher.slow.spef   77727185  cc0e625e9feeeb2525613da13e063b97a9efae872292d7441d0d4d051b62d20a
   cell_searcher.typ.spef    77754211  29eea574bda6010fee0db79baec971db363f03160cb38f1442e7dcc410577faa
   cell_searcher.v            9444477  3696a529f7b33f846c330395bb41f016e241264ca00bb078dd659daa5ce89ed5
   cell_searcher_fast.lib      596827  c3c1006cdb317706e8daf1b879b38128655fbb1e30976faf2af907e5907fa5b4
   cell_searcher_slow.lib      591140  ace699c3aa57848d719717a0bfaf7dd36a011c3826ecab503a4de6afc8fd64d0
   cell_searcher_typ.lib       591782  54eac77db1137b6ab7fc84c5722b49208d57c4be2f95251f5b6031547fa1f70b
   pin_order.txt                 5865  c850257b57089ac78b241301f0e914d04769bc1f0db72a9fd576ff2a6abeeb58
   =======================  =========  ================================================================

5 Mutant 108
============

Sign-off's surviving control mutant is ``pair_valid stuck at 1 in 'end else
if (advance) begin'``: in the netlist that sign-off mutates, pair_valid keeps
its value through a mux whose hold input is pair_valid, and the mutant ORs
that hold input with 1. In a stalled cycle the flag therefore becomes 1, and
the rest of the butterfly is unchanged. Three attempts were made to catch it
in sign-off's runs, and each missed for a reason found here:

#. Twelve seeds and three cases at higher gap rates (release 1.1 candidate):
   more stalls, but none changes a report, for the reason under 3.
#. The back-pressure run of case offsets failed in the project's simulator
   with a hand-written copy of the mutant, and the README said that this run
   caught it. That copy dropped pair_valid on a stall (71 of 1,024
   write-backs lost), which is not sign-off's change. With sign-off's change
   written out (tests/cases/pair_valid_set_on_stall.patch) all twelve bench
   runs pass in the project's simulator as well.
#. Case pairs (tests/cases/pairs, generated by model/gen_cases.py), aimed at
   stalls of the write-back on the detector's pair cycles: five cells 600 and 601
   samples apart, so that later captures fall in the detector's butterfly
   stages of an earlier candidate, run without gaps so that the phases are
   the same in every simulator. The pair probe (``make pair-probe``) counts
   the condition on the unchanged design: the job of slot 3 is stalled 384
   cycles, all on pair cycles, in two stalls that start 472 and 1,061 cycles
   into the job, and the job of slot 2 is stalled 48 cycles between pairs.
   Run in sign-off's own mutant build (its bench with +test=offsets
   +case=pairs +signoff_mutant=108), the bench passed. On a pair cycle the
   flag is already 1, so the mutant changes nothing there; between pairs it
   sends the last pair through the multiplier again, and that pair's operands
   are still held, so the same word is written back to the same address a
   second time. No report, bin or register changes, and the locked bench
   compares those only.

The mutant is seen in the detector's write-backs: every job takes 1,024
(128 words in the derotation and in each of the seven butterfly stages), and
with the mutant a job that is stalled between pairs takes more. The pair
probe holds every job to 1,024 and fails with the patch applied (``make
pair-probe-bad``: slot 2 took 1,025 in case pairs); on the unchanged design
every job of case pairs and of the back-pressure run of case offsets takes
1,024. With the patch, the write-back count also fails in every other bench
run that stalls the write-back (1,025 to 1,119). Both targets are CI steps.
Sign-off's mutation check runs the locked bench only, so the mutant stays a
survivor there (29 of 30 and 19 of 20, above the bars of 26 and 14). The
bench keeps its twelve runs unchanged: case pairs in place of one of them
would not have caught the mutant and would have dropped that run's checks.

6 Before and after
==================

The table compares release 1.0 (run 11, whose figures run 12 repeated from a
clean clone) with release 1.1 (run 18). Figures are sign-off's unless marked
otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, run 11
     - Release 1.1, run 18
   * - synthesized cells
     - 57,285
     - 46,508
   * - registers
     - 9,794
     - 8,139
   * - placed cells (final)
     - 66,622
     - 55,015
   * - standard-cell area
     - 1,157,622 um2
     - 965,647 um2
   * - die
     - 2,867.04 x 2,056.32 um (5,895,552 um2)
     - 2,772.00 x 1,988.28 um (5,511,512 um2)
   * - die-area goal
     - 5,830,000 to 5,950,000 um2 (release 1.0's limits)
     - 5,450,000 to 5,560,000 um2
   * - utilization
     - 51.92%
     - 52.02%
   * - WNS, slow, func and shift
     - +1.481 ns, +17.519 ns
     - +1.263 ns, +17.595 ns
   * - hold, fast, func and shift
     - +0.090 ns, +0.090 ns
     - +0.084 ns, +0.084 ns
   * - wire length
     - 3,659 mm
     - 3,179 mm
   * - power on the workload, typical
     - 52.76 mW
     - 46.24 mW
   * - IR drop, worst rail
     - 0.06%
     - 0.06%
   * - clock skew (sign-off)
     - 0.180 ns
     - 0.168 ns
   * - core_clk mean insertion, slow (own clock report)
     - 1.812 ns
     - 1.787 ns
   * - workload cycles
     - 29,959
     - 33,799
   * - coverage, lines and branches
     - 99.5%, 99.4%
     - 100%, 100%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - DRC with the extra rules
     - clean (run 12)
     - clean, 862 rules
   * - hand-off views and read-back
     - 15 views, every budget met (run 12)
     - 15 views, every budget met

7 CI
====

A clone of commit bb5eeaf, with an empty HOME and the shell's PATH only, ran
.ci/run while the release clone ran ``make signoff``: 15 steps passed and
none failed in 5 minutes 53 seconds, the new pair-probe steps among them.
The lock check printed N/A there, as no locked copy stands beside that
clone.

8 Not run or open
=================

- Mutant 108 survives sign-off's runs, as section 5 explains; the pair
  probe catches it in the project's checks.
- Mutant 8 (bus_3 of the bin accumulator unreset) survives as in release 1.0.
- The combiner stays 1,181 cells over its unit budget of 7,000; the total
  holds (46,508 against 50,000).
- The sign-off command's RTL check rests 433 of its 26,623 compare points on
  random cycles; ``make equivalence`` proves the netlists in full.
- The sign-off command did not check density (its note in every DRC run).
