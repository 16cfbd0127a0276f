.. ============================================================================
.. r06_signoff_stopped.rst        Second whole sign-off, stopped at the freeze
.. ============================================================================

=======================================
Run 06: Second Whole Sign-off, Stopped
=======================================

1 Run
=====

``make signoff`` rebuilt the layout with the fixes of run 05: scan enable
buffers and nets named apart, scan chains ending on flops with a reset, and
the corner parasitics of the sign-off's own factors. Synthesis read the RTL a
few seconds before commit 601379f changed the top (the core reset bridged
into pclk), so this layout is of the RTL just before the freeze. The run was
stopped by hand after 41 minutes, in its DRC deck, once the freeze was known.

2 Results
=========

The fixes held. Every check that reads the final netlist now ran, and the
parasitics of the scan enable tree were matched.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 91 s
   PASS  equiv        6 of 6 items passed, 265 s
   PASS  parasitics   3 of 3 items passed, 394 s
   PASS  slack        39 of 39 items passed, 414 s
   PASS  lvs          11 of 11 items passed, 2056 s
   FAIL  rtl          5 of 6 items passed, 1947 s
           fail registers: 366 of 9806 registers' next states differ from the RTL:
           u_result_crossing.request, u_command_crossing.request, u_regs.abort_pending, ...

The rtl check compared the netlist with the RTL of the freeze, which the
layout predates, so its 366 differing registers lie in the crossings and the
register file that commit 601379f changed. gatesim failed its resets test on
both the synthesized and the final netlist with the same bench message, so
that failure belongs to the RTL of that moment and not to the layout.
structure listed the 21 unread APB inputs and crossings the 488 crossings
that the configuration did not name yet. Both now have their entries in the
sign-off configuration.

The flow's own figures of this layout are given below beside those of
run 04, to show what the fixes cost.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 06
   * - setup WNS, slow (flow, ns)
     - 1.341
     - 1.287
   * - setup WNS, slow (sign-off, ns)
     - 1.378
     - 1.371
   * - hold WNS, fast (sign-off, ns)
     - 0.097
     - 0.059
   * - cells
     - 66,561
     - 66,687
   * - nets routed anew by the ECO stage
     - 42
     - 0

The worst hold of this layout, 0.059 ns at the fast corner, ran from scan_in[2]
to the first flop of chain 2. The project's scan shift simulation passed on
every chain, and its four-state check found only scan_out[7] unknown after
reset, because chain 7 ended on u_regs.prdata[1], which takes unknown read
data from the SRAM models.

3 Next
======

The layout is rebuilt from synthesis on the frozen RTL, and the whole
sign-off is run again on it (run 07).
