.. ============================================================================
.. r05_whole_signoff.rst        First whole sign-off of the routed layout
.. ============================================================================

=====================================
Run 05: First Whole Sign-off
=====================================

1 Run
=====

``make signoff`` rebuilt the layout of run 04 from a clean build folder and
ran the whole sign-off on it, the KLayout deck's extra rules included. The
recipe took 103 minutes, four of them for the layout. The DRC deck ended
after 99 minutes, held up by its latch-up rules, which run on one core each.

2 Verdict
=========

.. code-block:: text

   PASS  routing      6 of 6 items passed, 913 s
   PASS  lvs          11 of 11 items passed, 1527 s
   PASS  drc          3 of 3 items passed, 5913 s
   FAIL  parasitics   0 of 3 items passed, 318 s
           fail slow_1p08V_125C: 826 of 67034 loaded nets have no or partial parasitics
           (unrouted or open?): scan_enable_tree_1_1000, scan_enable_tree_1_1001, ...
   ERROR equiv        0 of 1 items passed, 40 s
           error run: yosys exited with 1: .../final.v:92001: ERROR: Cannot add cell
           `\scan_enable_tree_1_1000' because a signal with the same name was already created
   SIGNOFF FAIL cell_searcher (not signed off): 17 passed; failed: bench, coverage, mutants,
   gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, goals

The layout checks passed: placement, macros, grid, antenna, routing, LVS and
DRC with the extra rules, as did every timing check (slack, electrical,
clocks, corners, sdc, constrained and exceptions). The clocks check read a
latency of 1.99 ns on core_clk at the slow corner, 159 ps of skew, 83 ps of
port skew and a clock slew of 57 ps at the typical corner.

3 Diagnosis
===========

Two causes account for every failure.

* The scan enable tree of run 02 named each buffer and the net that it drives
  alike. A Verilog netlist can't hold an instance and a wire of one name, so
  every check that reads the final netlist stopped (equiv, rtl, structure,
  crossings, gatesim on the final netlist, power and ir), and the parasitics
  of those 826 nets could not be matched.
* The testbench does not build in Verilator (``__Vfork_3__sync`` was not
  declared), so bench, mutants and gatesim on the synthesized netlist
  stopped, coverage timed out, and goals had no bench figures. The bench is
  outside the layout flow.

4 Fixes for the next run
========================

* The tree's buffers are now named ``scan_enable_buffer_LEVEL_N`` and their
  nets ``scan_enable_LEVEL_N``. No instance of the final netlist shares its
  name with a wire.
* The corner parasitics of the flow follow the sign-off's own corners, as its
  corners check noted: the nominal capacitance times 1.12 and 0.88, with the
  resistance unscaled (run 03 had taken 1.11 and 0.89 on both).
* The project's scan shift simulation passed on this netlist with every chain
  of its own length, but its four-state check found scan_out[2], [5] and [6]
  unknown after reset, because those chains ended on flops without a reset.
  The scan stitching now ends every chain on a flop whose reset pin is not
  tied off.
