.. ============================================================================
.. r08_signoff_pass.rst        Whole sign-off with its figures recorded
.. ============================================================================

=====================================
Run 08: Whole Sign-off, Recorded
=====================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record`` rebuilt the layout of the frozen RTL
(commit 601379f) from a clean build folder in this repository at commit
d35d9b2 and ran the whole sign-off on it, followed by the project's own
checks. The layout took 3 minutes 20 seconds and the recipe 35 minutes in all,
on eight threads. The kit's extra DRC rules were left out, as the sign-off
configuration sets. They passed on the layout of run 05 in 98 minutes and are
not run here.

The layout is the one of run 07, cell for cell: the same figures came out of
a clean build on another clone, so the flow is repeatable from its sources.

2 Verdict
=========

.. code-block:: text

   PASS  slack        39 of 39 items passed, 394 s
   PASS  routing      6 of 6 items passed, 1102 s
   PASS  gatesim      22 of 22 items passed, 1223 s
   PASS  rtl          7 of 7 items passed, 1561 s
   PASS  drc          3 of 3 items passed, 1797 s
   PASS  lvs          11 of 11 items passed, 1876 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cell_searcher: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run wrote all 15 of its figures to runs/signoff.csv, which until then
held the figures of two different layouts. The project's own checks passed as
well: the scan shift simulation on all eight chains, the four-state check on
the RTL, the synthesized and the layout netlist, and the clock report.

3 Figures
=========

The table gives the layout's figures from the flow's own final report and
from sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow
     - Sign-off
   * - setup WNS, slow, functional (ns)
     - 1.517
     - 1.538
   * - hold WNS, fast (ns)
     - 0.095
     - 0.093
   * - clock latency and skew, core_clk, slow (ns)
     - 2.06 to 2.20, 0.141 (tree)
     - 2.061, 0.159
   * - global route overflow
     - 0
     - n/a
   * - router markers, antenna violations
     - 0, 0
     - 0, 0
   * - wire length (mm), vias
     - n/a
     - 3,678, 514,411
   * - cells placed, utilization
     - 66,705, 50.43%
     - 66,705, 50.43%
   * - power on the workload, static IR drop
     - n/a
     - 52.9 mW, 0.04%

The flow reads setup 21 ps worse and hold 2 ps better than sign-off, so its
margins (0.05 ns on setup, 0.02 ns on hold, 0.1 ns more at the SRAM inputs)
hold with room. The worst setup path in the flow runs from the offset
combiner's job root register to its hypothesis sum, then come the detector's
twiddle path and the read path of bin bank 3, all within 20 ps of it.
