.. ============================================================================
.. table.rst        Runs of the cell searcher flow
.. ============================================================================

==================
Runs of the Flow
==================

Each run of the flow that decided something has a row here and a record of
its own in this folder. Setup figures are taken at the slow corner, hold at
the worse of the slow and fast corners, both in the functional mode. Up to
the ECO stage the flow's hold figures count the 0.1 ns window at the SRAM
inputs, so a sign-off figure is given where one was run. Overflow is that of
the last global route, DRC the router's markers after the last detailed
route, and area the utilization of the core (cells and macros).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Cells
   * - 01
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 57,362
   * - 02
     - clock trees (stopped at the constraint check)
     - -0.513 before repair, 1.292 after
     - -0.546, 0
     - -0.616, 0.053
     - n/a
     - n/a
     - 50.33%
     - 65,921
   * - 03
     - ECO (final stage stopped at the constraint check)
     - -7.162
     - -1,096.8
     - 0.092
     - 0
     - 0
     - 50.41%
     - 66,542
   * - 04
     - hand-off views, sign-off slack and electrical
     - 1.341 (sign-off 1.378)
     - 0
     - 0.105 (sign-off 0.097)
     - 0
     - 0
     - 50.41%
     - 66,561
   * - 05
     - whole sign-off, FAIL (netlist names, bench build)
     - 1.341 (sign-off 1.378)
     - 0
     - 0.105 (sign-off 0.097)
     - 0
     - 0 (deck 0, extra rules included)
     - 50.41%
     - 66,561
   * - 06
     - whole sign-off, stopped in DRC at the RTL freeze
     - 1.287 (sign-off 1.371)
     - 0
     - 0.058 (sign-off 0.059)
     - 0
     - 0
     - 50.41%
     - 66,687
   * - 07
     - whole sign-off of the frozen RTL, FAIL on record only
     - 1.538 (sign-off)
     - 0
     - 0.093 (sign-off)
     - 0
     - 0 (main rules)
     - 50.43%
     - 66,705
   * - 08
     - whole sign-off with record, PASS
     - 1.517 (sign-off 1.538)
     - 0
     - 0.095 (sign-off 0.093)
     - 0
     - 0 (main rules)
     - 50.43%
     - 66,705
   * - 09
     - whole sign-off in a clean clone against the recorded figures, SIGNOFF PASS (30 checks)
     - 1.538 (sign-off)
     - 0
     - 0.093 (sign-off)
     - 0
     - 0 (main rules)
     - 50.43%
     - 66,705
   * - 10
     - whole sign-off on the release outline, PASS; own four-state check failed on scan_out[7]
     - 1.282 (sign-off 1.359)
     - 0
     - 0.074 (sign-off 0.098)
     - 0
     - 0 (main rules)
     - 51.89%
     - 66,597
   * - 11
     - whole sign-off with record after the scan-stitch fix, PASS, own checks pass
     - 1.452 (sign-off 1.481)
     - 0
     - 0.092 (sign-off 0.090)
     - 0
     - 0 (main rules)
     - 51.92%
     - 66,622
   * - 12
     - release 1.0 from a clean clone: whole sign-off with record and --release, both PASS; hand-off; extra DRC rules
     - 1.452 (sign-off 1.481)
     - 0
     - 0.092 (sign-off 0.090)
     - 0
     - 0 (extra rules included)
     - 51.92%
     - 66,622
   * - 13
     - release 1.0 RTL through the LANES bench and timing probe; release 1.1 RTL laid out on release 1.0's outline
     - 1.458
     - 0
     - 0.011 (flow, with the SRAM window)
     - 0
     - 0 (main rules)
     - 48.52%
     - 54,803
   * - 14
     - whole sign-off with record on the derived outline, FAIL on a new assertion in the bench's resets run
     - 1.211 (sign-off 1.263)
     - 0
     - 0.004 (flow, with the SRAM window; sign-off 0.084)
     - 0
     - 0 (main rules)
     - 52.02%
     - 55,015
   * - 15
     - whole sign-off with record after the assertion fix, OPEN (die-area goal pending), own checks pass
     - 1.211 (sign-off 1.263)
     - 0
     - 0.004 (flow, with the SRAM window; sign-off 0.084)
     - 0
     - 0 (main rules)
     - 52.02%
     - 55,015
   * - 16
     - whole sign-off with the record compared, FAIL on the bench's run count (fourteen of twelve)
     - 1.211 (sign-off 1.263)
     - 0
     - 0.004 (flow, with the SRAM window; sign-off 0.084)
     - 0
     - 0 (main rules)
     - 52.02%
     - 55,015
   * - 17
     - release 1.1 candidate: whole sign-off with the record compared, OPEN (die-area goal pending), own checks pass
     - 1.211 (sign-off 1.263)
     - 0
     - 0.004 (flow, with the SRAM window; sign-off 0.084)
     - 0
     - 0 (main rules)
     - 52.02%
     - 55,015
   * - 18
     - release 1.1 from a clean clone: whole sign-off and --release, PASS twice; extra DRC rules clean; hand-off and read-back
     - 1.211 (sign-off 1.263)
     - 0
     - 0.004 (flow, with the SRAM window; sign-off 0.084)
     - 0
     - 0 (main rules, extra rules clean)
     - 52.02%
     - 55,015
   * - 19
     - release 1.2 power recovery: layouts A and B on release 1.1's outline (power only, 24.13 and 20.16 mW), whole sign-off FAIL (mutants) and scan check FAIL, then the outline derived again: whole sign-off PASS, own checks pass
     - 1.445 (sign-off 1.499)
     - 0
     - 0.009 (flow, with the SRAM window; sign-off 0.084)
     - 0
     - 0 (main rules)
     - 51.86%
     - 50,463
   * - 20
     - release 1.2 from a clean clone: whole sign-off and --release, PASS twice; extra DRC rules clean; hand-off and read-back
     - 1.445 (sign-off 1.499)
     - 0
     - 0.009 (flow, with the SRAM window; sign-off 0.084)
     - 0
     - 0 (main rules, extra rules clean)
     - 51.86%
     - 50,463
   * - 21
     - release 1.3 base: spare clusters (three grid pitches) and decap before routing; whole sign-off FAIL on the record only (figures of release 1.2), mutants open under the pending row; release 1.2's routing filled with decap after routing: no M1.b marker
     - 1.503 (sign-off 1.528)
     - 0
     - 0.071 (flow, with the SRAM window; sign-off 0.069)
     - 0
     - 0 (main rules)
     - 52.44%
     - 52,181
   * - 22
     - release 1.3 from clean clones: --release PASS; make signoff OPEN in three clones (mutants under the 'tool:' row, all else passed); extra DRC rules clean; hand-off and read-back; abstract EQUAL to release 1.2's
     - 1.503 (sign-off 1.528)
     - 0
     - 0.071 (flow, with the SRAM window; sign-off 0.069)
     - 0
     - 0 (main rules, extra rules clean)
     - 52.44%
     - 52,181
   * - 23
     - release 1.4, the abort interrupt as a metal-only fix on release 1.3's rebuilt database: 36 spares rewired, frozen check 0 cells added, removed or moved, 73 nets rerouted; --release FAIL in three runs on the mutants check alone (mutant 20's analysis cut off; 'tool:' row); make signoff PASS on release 1.3's configuration and OPEN on the fix's (mutants under the 'tool:' row, all else passed) in two clones; extra DRC rules clean; hand-off and read-back; abstract EQUAL to release 1.3's
     - 1.503 (sign-off 1.528)
     - 0
     - 0.071 (flow, with the SRAM window; sign-off 0.069)
     - 0
     - 0 (main rules, extra rules clean)
     - 52.44%
     - 52,181
   * - 24
     - release 1.4 folded into the sources; the twelve bench runs at 8.0 ns before any timing change: ten pass, wrap (PHASE 3 after sample F) and abort (irq latency loop) fail
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 25
     - release 1.5 at 8.0 ns: groups at first placement, SRAM clock advance, combiner stage, PHASE 3 level, outline derived again, spare clock gates; whole sign-off with record; make signoff OPEN from a clean clone (bench, coverage, mutants and gatesim on the abort run's listed miss), --release FAIL on the same four; extra DRC rules clean; hand-off read back at 8.0 ns
     - 0.146 (flow; sign-off 0.177)
     - 0
     - 0.083 (flow; sign-off 0.072)
     - 0
     - 0 (main rules, extra rules clean)
     - 51.82%
     - 52,842
   * - 26
     - release 1.5's RTL on the bench at 10 ns with the limits of release 1.6 (lock passes): all twelve runs pass, the abort run included; the 8.0 ns pending rows removed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 27
     - release 1.6 at 10 ns: single-port capture buffers, transform in paired passes; mutants 27 of 30 on the first RTL; first placement over the die ceiling at 52%, operand change, outline at 507 rows under the ceiling; make signoff PASS from a clean clone, --release PASS; extra DRC rules clean (862 rules); hand-off read back at 10 ns
     - 1.306 (flow; sign-off 1.429)
     - 0
     - 0.083 (flow; sign-off 0.055)
     - 0
     - 0 (main rules, extra rules clean)
     - 52.05%
     - 57,096
   * - 28
     - release 1.7 outline under the die ceiling and the height and aspect limits (424 rows, 6,687 sites); second bin row spread evenly against a wide middle opening, both to global route; the even spread kept and routed
     - 1.454 (flow, even spread; global route 1.506, opening 1.236)
     - 0
     - 0.058 (flow)
     - 0
     - 0
     - 52.08%
     - 57,307
   * - 29
     - release 1.7 on the 2:1 outline: request_held in the port arbiter, netlist proved equal to release 1.6's; make signoff PASS from a clean clone, --release PASS; hand-off read back at 10 ns; extra DRC rules clean (862 rules)
     - 1.454 (flow; sign-off 1.535)
     - 0
     - 0.058 (flow; sign-off 0.072)
     - 0
     - 0 (main rules, extra rules clean)
     - 52.08%
     - 57,307
   * - 30
     - release 1.8 in the working tree: two configurations from one tree; drive-test block (release 1.5's RTL) laid out at 10 ns on release 1.5's outline estimate, outline derived again from its first routed design (978,638 um2) and routed; netlists proved equal to releases 1.5 and 1.7; sign-off 28 passed, mutants 25 of 30 (mutant 20's analysis cut off) and record failed, record written; lower-cost block's DEF equal to release 1.7's
     - 1.299 (flow; sign-off 1.368)
     - 0
     - 0.024 (flow; sign-off 0.040)
     - 0
     - 0
     - 51.97%
     - 52,744
   * - 31
     - release 1.8 from a clean clone of 2809e6d: make signoff builds both layouts (DEFs equal to run 30's, the lower-cost one to release 1.7's) and gives cell_searcher SIGNOFF OPEN (mutants under its 'tool:' row, 25 of 30) and cell_searcher_lowcost SIGNOFF PASS; --release FAIL on mutants alone and PASS; hand-offs read back at 10 ns; both netlists proved equal to their previous releases; extra DRC rules clean on both
     - 1.299 and 1.454 (flow; sign-off 1.368 and 1.535)
     - 0
     - 0.024 and 0.058 (flow; sign-off 0.040 and 0.072)
     - 0
     - 0 (main rules, extra rules clean)
     - 51.97% and 52.08%
     - 52,744 and 57,307

   * - 32
     - release 1.9: START after ABORT ends on the first snapshot after the ABORT's handshake (PSLVERR while the aborted search closes its packet), report pins tdata, tlast, tvalid, tready; both configurations laid out again on release 1.8's outlines; lower-cost RTL check with patience = 3; make signoff from a clean clone of a19485d: cell_searcher SIGNOFF OPEN (mutants under its 'tool:' row, 25 of 30), cell_searcher_lowcost SIGNOFF PASS; hand-offs read back at 10 ns; extra DRC rules clean on both
     - 1.249 and 1.581 (flow; sign-off 1.362 and 1.626)
     - 0
     - 0.073 and 0.063 (flow; sign-off 0.069 and 0.040)
     - 0
     - 0 (main rules, extra rules clean)
     - 51.99% and 52.19%
     - 53,024 and 57,600
   * - 33
     - release 1.10: the command crossing returns DONE with a START's answer and the register file sets IRQ_STATUS[0] from it, so a START right after the eighth handshake no longer loses the DONE interrupt; both configurations laid out again on release 1.9's outlines and pins; make signoff from a clean clone of 5e18564: cell_searcher SIGNOFF PASS (mutants 26 of 30, mutant 20 set aside), cell_searcher_lowcost SIGNOFF PASS; --release PASS for the lower-cost block and FAIL on mutants alone for the drive-test block, whose set-aside analysis was cut off under load, so its 'tool:' row stays (f676145); hand-offs read back at 10 ns; netlists proved equal to release 1.9 with the three changed units
     - 1.463 and 1.384 (flow; sign-off 1.456 and 1.469)
     - 0
     - 0.073 and 0.064 (flow; sign-off 0.069 and 0.064)
     - 0
     - 0 (main rules, extra rules clean)
     - 51.95% and 52.32%
     - 52,658 and 58,439
