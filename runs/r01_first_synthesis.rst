.. ============================================================================
.. r01_first_synthesis.rst        First synthesis and the LANES decision
.. ============================================================================

=====================================
Run 01: First Synthesis, LANES Choice
=====================================

The whole RTL was synthesized at the slow corner with the technology LEF and
the register policy that keeps every register, once for each legal lane count
(``make synth`` with the top's LANES default changed, commit 555ec73 plus the
front end of ad8773a). The count includes every cell below each unit, buffers
and ties too.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Against 31,000
   * - 12
     - 57,362
     - +85%
   * - 16
     - 62,558
     - +102%
   * - 20
     - 67,084
     - +116%
   * - 24
     - 73,125
     - +136%

The units at 16 lanes compare with the plan's estimates as follows.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
   * - u_correlator (lanes, sequencer, tables)
     - 24,121
     - 17,700
   * - u_detector
     - 12,425
     - 6,000
   * - u_combiner
     - 10,461
     - 3,000
   * - u_window
     - 3,528
     - 3,100
   * - u_regs
     - 1,935
     - 1,500 with crossings
   * - u_bins with the five bank wrappers
     - 1,910
     - 1,500
   * - u_capture
     - 1,736
     - 600
   * - u_list
     - 1,716
     - 1,200
   * - u_report
     - 1,564
     - 300

Each lane costs 1,200 to 1,450 cells, against 950 planned. The combiner's four
two-stage squarers take about 3,300 cells and its two multiplications by 181
about 1,000. The detector's complex multiplier and the sixteen 20-bit sums of
the four-shift search take most of its area.

Decision. LANES is set to 12, the legal value nearest the planned size. The
throughput then is 44 cycles a correlated hypothesis, and the workload stays
under its limit of 50,000 cycles. The planned size is corrected to about
57,000 cells, which lies under the specification's cell ceiling of 62,000.
No logic was added or removed to reach a size.
