.. ============================================================================
.. r03_corner_parasitics.rst        Routed timing on the kit's corner rules
.. ============================================================================

==========================================
Run 03: Routed Timing, Corner Parasitics
==========================================

1 Run
=====

The first routed design of the flow was timed on extracted wires. Global
routing ended with no overflow (15% of the derated tracks in use) and detailed
routing with no marker and no antenna violation. Each corner's parasitics
were extracted with the kit's own corner rules, ``ihp-sg13g2.max.magic.rules``
at the slow corner and ``ihp-sg13g2.min.magic.rules`` at the fast one.

2 Failing paths
===============

The slow corner missed setup by 7.2 ns. The worst paths ran from the bin
accumulator's read select across the bin channel to the merge register, with
single sg13g2_a22oi_1 and sg13g2_nand2_1 gates driving 0.25 to 0.39 pF.

.. code-block:: text

   1    0.387    5.026    3.828   13.755 ^ u_bins._1669_/Y (sg13g2_a22oi_1)
   1    0.247    3.100    4.465   18.283 v u_bins._1708_/Y (sg13g2_nand2_1)
                                   19.148   data arrival time
                                   11.985   data required time

The same nets had 0.27 to 0.29 pF under the nominal rules that the flow uses
for its estimates. Over the whole design the kit's maximum rules gave
1,486 pF and the nominal rules 530 pF, 2.8 times less. The global-route
estimates and the placement repair had sized those gates for the nominal
figures.

3 Diagnosis and fix
===================

Sign-off extracts with the flow's own nominal rules and takes the maximum and
minimum RC corners as that capacitance times 1.12 and 0.88, as its corners
check notes. The kit's corner files are not used there, so the 7 ns miss was
an artefact of the wrong rules. The ECO stage could not mend it either (1,950
nets routed anew, -1.015 ns left).

Each corner's SPEF is now the nominal extraction with its capacitance scaled
by 1.12 at the slow corner and 0.88 at the fast one (``RC_SCALE_*`` in
flow/settings.mk, scripts/scale_spef.py). The typical corner takes the
nominal file. The figures below were taken with a first choice of 1.11 and
0.89 on both resistance and capacitance, which run 05 replaced.

.. list-table::
   :header-rows: 1

   * - Figure
     - Kit corner rules
     - Scaled nominal
   * - slow setup WNS after routing (ns)
     - -7.162
     - 1.341
   * - slow setup TNS after routing (ns)
     - -1,096.8
     - 0
   * - fast hold WNS with the SRAM window (ns)
     - 0.092
     - -0.022
   * - total capacitance at the slow corner (pF)
     - 1,486
     - 588 (1.11 times 530)

The fast-corner hold miss with the scaled files lies at an SRAM input and
counts the 0.1 ns window that the layout keeps there. The ECO stage mends it
(run 04).
