.. ============================================================================
.. r10_release_outline.rst        Layout and sign-off on the release outline
.. ============================================================================

=============================================
Runs 10 and 11: Layout on the Release Outline
=============================================

1 Change
========

The outline used until run 09 was derived before any routed design existed,
from estimated growth (15,500 um2 of hold padding and 15% for repair), and
the routed design of the frozen RTL reached 50.43% on it, short of the 52%
target. The core is now derived from what run 08 measured: 1,159,764 um2 of
routed standard cells and 1,848,065 um2 of macros at 52%, aspect 1.4, on the
row and site grid. It is 2,846.88 x 2,033.64 um, in a die of 2,867.04 x
2,056.32 um (5,895,552 um2, inside the die-area goal of 5,830,000 to
5,950,000 um2). The RTL is unchanged (commit 601379f).

The floorplan check now holds the routed design to 52% within half a point,
and the placed design once the growth measured after placement in run 08
(36,337 um2) is added. On the earlier die the placed design fails it at
50.44% projected.

2 Runs
======

Run 10 (``make signoff`` with the record written, commit 82263d3, eight
threads) laid out the new outline in 3 minutes 24 seconds and gave SIGNOFF
PASS with 29 checks. The project's own checks then failed on the four-state
reset check of the layout netlist.

.. code-block:: text

   scan_out               unknown at 403 clock edges
   7 reads, 0 read errors, 403 unknown control outputs
   ERROR: tests/xcheck/xcheck_tb.sv:210: control outputs unknown or reads wrong after reset

On the new placement, chain 7 ended on u_regs.prdata[0]. That flop has a
reset, which the stitch rule asked for, but it loads the bin read data, and
the check reads a bin that was never written, so scan_out[7] went unknown in
the functional mode. The stitch now ends a chain only on a flop whose reset
is live and whose data input is fed by ports and registers with a live reset
alone, with no SRAM among them (commit 91d7ccc). Chains 1, 3, 5 and 7 end on
other flops, chain 7 on u_result_crossing.request.

Run 11 (``make signoff`` with the record written, commit 91d7ccc, eight
threads, 31 minutes in all) rebuilt everything from a clean build folder and
gave SIGNOFF PASS, and every own check passed: scan shift on all eight
chains, the four-state reset check on the RTL, the synthesized and the layout
netlists, the clock and utilization report, and the floorplan and pin-order
check of the routed design.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 378 s
   PASS  gatesim      22 of 22 items passed, 959 s
   PASS  mutants      2 of 2 items passed, 1433 s
   PASS  lvs          11 of 11 items passed, 1567 s
   PASS  drc          3 of 3 items passed, 1585 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cell_searcher: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS utilization        51.92%, target 51.5-52.5%
   PASS second_row         banks u_bins.u_bank_3.u_sram, u_bins.u_bank_4.u_sram N, free 425.8, 426.1, 426.1 um, least 300
   PASS pin_regions        reports west of the capture buffers, samples east, west pins above the second row
   PASS scan_chains        8 chains of 1331, 1330, 1331, 1330, 1331, 1330, 1330, 481 flops

3 Before and after
==================

The table compares run 08, the last layout on the earlier outline, with
run 11. Figures are sign-off's unless marked as the flow's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 11
   * - die (um2)
     - 6,071,389
     - 5,895,552
   * - utilization
     - 50.43%
     - 51.92%
   * - cells placed, standard-cell area (um2)
     - 66,705, 1,159,764
     - 66,622, 1,157,622
   * - setup WNS, slow (func, shift)
     - +1.538, +17.801 ns
     - +1.481, +17.519 ns
   * - setup TNS
     - 0
     - 0
   * - hold WNS, fast (func, shift)
     - +0.093, +0.093 ns
     - +0.090, +0.090 ns
   * - global route overflow (flow)
     - 0
     - 0
   * - wire length, vias
     - 3,678 mm, 514,411
     - 3,659 mm, 513,521
   * - power on the workload (typical)
     - 52.92 mW
     - 52.76 mW
   * - static IR drop
     - 0.04%
     - 0.06%
   * - core_clk mean latency, slow; clock skew
     - 2.061 ns, 0.159 ns
     - 1.812 ns, 0.180 ns
   * - pclk mean latency, slow
     - 0.670 ns
     - 0.783 ns

The worst setup path at the slow corner in sign-off is now the read of
capture buffer 0 into its port-B data register (+1.481 ns). The flow's own
report puts the combiner's magnitude and rotation paths and the detector's
butterfly-to-multiplier path first, within 12 ps of +1.452 ns. In the shift
mode the worst setup path, from apb_paddr[3] to u_regs.prdata[18], has
+17.519 ns. The worst hold paths at the fast corner, in both modes, are scan hops
between the two antennas' root registers in the correlator (+0.090 ns). The
SRAM inputs keep at least 0.10 ns of hold in the flow's fast report, the
planned margin. No ECO was needed. The congestion map (``make picture``)
shows the most use in the bin channel and in the combiner's region, and
global route put the tightest gcell at 90% of what detailed routing can fill,
with none above 100%. The macro rows fit as planned: 425.8 to 426.1 um free
beside and between the second-row banks, and the capture buffers 718 um from
each side of the core, with the report pins west of them and the sample pins
east.

4 Not checked
=============

The kit's extra DRC rules were not part of these runs. The record check was
not compared here, because both runs wrote the figures.
