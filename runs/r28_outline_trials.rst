.. ============================================================================
.. r28_outline_trials.rst        Release 1.7 outline and second-row trials
.. ============================================================================

=======================================================
Run 28: Release 1.7, 2:1 Outline and Floorplan Trials
=======================================================

1 Outline
=========

Release 1.7 lays out release 1.6's netlist in a strip at most 1,650 um tall,
with 1.96 to 2.04 of die width over height. The synthesized netlist of the
working tree is byte-identical with release 1.6's and ``make
equivalence-release`` proved it equal (31,148 of 31,148 compare points), so
the outline is derived from release 1.6's routed cells (run 27, 1,076,542
um2) and its own growth after placement (29,932 um2).

The floorplan stage gave:

.. code-block:: text

   routed cells (measured)         1076542.0 um2
   macros                          1600096.1 um2
   rows                                  425 rows, 424 under the die limits
   sites                                6691 sites, 6687 under the ceiling, 6865 under the aspect band
   core                               3209.8 x 1602.72 um
   die                               3229.92 x 1625.40 um, 5249912 um2, aspect 1.987
   planned utilization                 52.03 %

The first placement on that outline holds 1,044,615 um2 of standard cells
(55,499 with the 1,560 spares), 26,000 um2 under the 1,071,000 um2 at which
the outline would have to be looked at again, and 1,994 um2 less than
release 1.6's first placement. The floorplan check gave 51.41% placed and
51.99% with the growth after placement.

2 Second row
============

Both trials keep the south row (bin banks 0 to 2, MX, centred, 40 um gaps),
the 200 um bin channel and the capture buffers centred on the north edge,
and differ only in the second row (banks 3 and 4, R0). The first spreads the
two banks evenly, 546.9 um free at each end and between them. The second
keeps the least gap of 300 um at each end and puts 1,040.8 um between them,
so that the combiner, the list and the bin accumulator in the centre face the
channel through an opening as wide as the capture buffers above. Each trial
ran from synthesis to global route with 6 and 4 threads
(``BIN_ROW2_ARRANGEMENT`` spread and ends). The worst groups come from
``make path-groups`` with ideal clocks at placement and propagated clocks at
global route, the congestion map from flow/congestion.tcl on the placed DEF
(routed globally again), and the pictures from flow/picture.tcl.

.. list-table::
   :header-rows: 1

   * - Figure
     - Spread (first floorplan)
     - Ends (second arrangement)
   * - worst groups at placement (ns)
     - combiner +1.301, detector +1.503, memory read +1.558, port inputs
       +1.600
     - port inputs +1.010 (8,167 endpoints under 3 ns, scan enable), combiner
       +1.342, memory read +1.507, detector +1.613
   * - worst groups at global route (ns)
     - combiner +1.581, detector +1.544, memory read +1.694, list insert
       +1.748
     - accumulator +1.264 (reset), other +1.288 (reset), combiner +1.328,
       correlator +1.535
   * - setup at global route, slow (ns)
     - +1.506
     - +1.236
   * - hold at global route, fast (ns)
     - +0.072
     - +0.070
   * - wire length at global route (um)
     - 4,612,796
     - 4,815,197
   * - overflow
     - 0
     - 0
   * - Metal2, Metal3 use of the congestion map
     - 37.45%, 34.53%
     - 37.85%, 33.42%
   * - cells, utilization at global route
     - 57,305, 52.08%
     - 58,192, 52.27%
   * - spares
     - 1,560 (104 clusters), 29,248 um2
     - 1,545 (103 clusters), 28,967 um2

With the wide opening the combiner and the correlator's output drifted down
into the channel and pulled the window's east part down to the channel's
east end (runs/r28_ends_placed.png), so the sample path spread over more of
the core. The wire length grew by 4.4%, and the longer reset and scan-enable
nets to the spread units took 887 more repair cells and moved the worst
groups at global route to the reset's recovery paths. The even spread keeps
the sample path together in the north-east, the detector under the capture
buffers and the combiner in the centre over the channel
(runs/r28_spread_placed.png). Neither map shows a hot spot beyond the
usual ones at the bin channel's south row pins. The even spread is kept, and
the flow's setting is ``BIN_ROW2_ARRANGEMENT = spread``.

.. image:: r28_spread_placed.png

.. image:: r28_spread_congestion.png

.. image:: r28_ends_placed.png

.. image:: r28_ends_congestion.png

The pictures are written by flow/picture.tcl (IMAGE_WIDTH 640) and
flow/congestion.tcl (IMAGE_WIDTH 480) from each trial's placed DEF.

3 Routed layout
===============

The even spread was then routed in the working tree (8 threads): setup
+1.454 ns at slow and hold +0.058 ns at fast after detailed routing, 0
overflow, 57,307 cells and 52.08%; the ECO stage found nothing to repair.
Run 29 gives the release's figures from a clean clone.
