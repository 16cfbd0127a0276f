.. ============================================================================
.. r04_routed_layout.rst        First complete routed layout and its slack
.. ============================================================================

=======================================
Run 04: Routed Layout, First Sign-off
=======================================

1 Run
=====

The layout of commit ad8773a went from placement through the clock trees,
global and detailed routing, the ECO stage and the final stage to GDS and the
hand-off views, with the scan enable tree of run 02 and the corner parasitics
of run 03. A clean rebuild (``make signoff``) gave the same figures, in about
four minutes from synthesis to the views on eight threads.

2 Results by stage
==================

The table gives each stage's own report (``STAGE.summary.rpt``). Setup is
taken at the slow corner and hold at the fast one, the worse of the two. Up
to the ECO stage, hold at the SRAM inputs counts the 0.1 ns window that the
layout keeps there, and the final stage leaves it out.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Cells
     - Utilization
     - Time
   * - clock trees and repair
     - 1.292
     - 0.053
     - 65,921
     - 50.33%
     - 38 s
   * - global route, before repair
     - 1.365
     - -0.060
     - 65,921
     - 50.33%
     -
   * - global route, after repair
     - 1.365
     - 0.078
     - 66,542
     - 50.41%
     - 15 s
   * - detailed route and fill
     - 1.341
     - -0.022
     - 66,542
     - 50.41%
     - 34 s
   * - ECO
     - 1.341
     - 0.071
     - 66,561
     - 50.41%
     - 31 s
   * - final, without the SRAM window
     - 1.341
     - 0.105
     - 66,561
     - 50.41%
     - 36 s

Global routing ended with no overflow after five extra rounds, using 14.9% of
the derated tracks. The tightest gcell reached 86% of what detailed routing
can fill. Detailed routing ended with no marker after three rounds, and its
antenna cure left no violation. The trees have a latency of 2.0 to 2.1 ns at
the slow corner and 110 ps of skew on core_clk, 47 ps on pclk, with at most
eight sinks a leaf.

The ECO stage found one hold miss at the fast corner, at an SRAM input, with
the window counted. Its repair added 19 cells and routed 42 nets anew, with no
marker after.

3 First-pass sign-off
=====================

``make signoff-slack`` (the sign-off command's slack and electrical checks
alone) passed, as the report's lines show.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 165 s
   PASS  slack        39 of 39 items passed, 167 s
   figures: period_ns=10 setup_slack_ns=1.378 hold_slack_ns=0.097136

Sign-off read 37 ps more setup slack than the flow at the slow corner. Its
worst hold, 0.097 ns at the fast corner, lies between two flops of the sample
intake's skid buffer. In the flow's final report the worst SRAM input keeps
0.17 ns at the fast corner, without the window. Each of the six hold items of
sign-off (two modes, three corners) lies between 0.097 and 0.331 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow
     - Sign-off
   * - setup WNS, slow, functional (ns)
     - 1.341
     - 1.378
   * - hold WNS, fast, functional (ns)
     - 0.105
     - 0.097
   * - shift setup WNS, slow (ns)
     - not timed
     - 17.409
   * - worst slew against its limit, slow
     - no violation
     - 0.303 of 0.595 ns

4 Not checked here
==================

The routed scan chains were not traced by the floorplan check. Its trace
follows buffers, and the setup repair put pairs of inverters on many flop
outputs, so the check stops at the first of them. The chains are left to the
scan shift simulation of the project's own checks.
