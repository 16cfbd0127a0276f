.. ============================================================================
.. r07_frozen_signoff.rst        Whole sign-off of the frozen RTL
.. ============================================================================

====================================
Run 07: Whole Sign-off, Frozen RTL
====================================

1 Run
=====

``make signoff`` ran from a clean clone of commit aaee7e3, whose RTL is that
of the freeze (commit 601379f), with the outline frozen and the kit's extra
DRC rules left out. The layout took about ten minutes and the sign-off 32
minutes on eight threads. The project's own checks (``make -k own-checks``)
ran on the same layout afterwards.

2 Verdict
=========

Every check passed except record, whose reference figures came from the
layout of run 04.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 187 s
   PASS  crossings    6 of 6 items passed, 370 s
   PASS  equiv        6 of 6 items passed, 394 s
   PASS  slack        39 of 39 items passed, 484 s
   PASS  gatesim      22 of 22 items passed, 1113 s
   PASS  ir           2 of 2 items passed, 1377 s
   PASS  rtl          7 of 7 items passed, 1634 s
   PASS  drc          3 of 3 items passed, 1858 s
   PASS  lvs          11 of 11 items passed, 1874 s
   PASS  mutants      2 of 2 items passed, 1900 s
   FAIL  record       11 of 14 items passed, 0 s
           fail listed: 3 figures are not in runs/signoff.csv (--record writes them):
           bench_bin_update_cycles, bench_cycles, power_mw
           fail wire_length_um: 3.6779e+06, recorded as 3.602e+06 (within 7.2e+04)
   SIGNOFF FAIL cell_searcher (not signed off): 29 passed; failed: record

The rtl check rests 1,299 of its 31,580 compare points (the capture slot
start registers) on 20,000 random cycles, as its note says. The drc check
ran the kit's main rules only; the extra rules passed on the layout of run 05.

3 Figures
=========

The main figures of the run are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner, func
     - +1.538 ns
   * - hold slack, fast corner
     - +0.093 ns
   * - clock latency, skew, port skew (core_clk)
     - 2.061 ns, 0.159 ns, 0.079 ns
   * - clock slew at the typical corner
     - 52.9 ps
   * - power on the workload (typical)
     - 52.9 mW, of which clock 10.6 mW and SRAMs 8.3 mW
   * - static IR drop
     - 0.04% (0.49 mV), fed at every TopMetal1 strap
   * - utilization
     - 50.43%
   * - cells (synthesized, placed)
     - 57,285, 66,705
   * - coverage (lines, branches)
     - 99.5%, 99.4%
   * - mutants (all, control)
     - 27 of 30, 19 of 20

4 Fix
=====

The bench, power, exceptions and routing figures were written to
runs/signoff.csv with ``--record`` on this layout (commit 48d7894). The
mutant survivors 14 and 24 were answered by the early-window case and the
PRDATA check of commits 016b98e and d35d9b2, after this run's clone was made.

The project's own checks all passed on this layout: every scan chain shifted
in exactly its length (1331, 1330, 1331, 1330, 1331, 1330, 1330 and 481
flops), no control output was unknown after reset on the RTL, the
synthesized netlist or the layout netlist, and utilization read 50.43%.
