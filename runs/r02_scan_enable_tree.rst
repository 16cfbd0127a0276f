.. ============================================================================
.. r02_scan_enable_tree.rst        First clock tree and the scan enable tree
.. ============================================================================

=============================================
Run 02: First Clock Tree, Scan Enable Tree
=============================================

1 Run
=====

The placed design of commit ad8773a (LANES = 12, 57,423 synthesized cells)
was given clock trees for core_clk and pclk at the slow and fast corners,
with leaf clusters of at most eight sinks and skew bounded to 0.15 ns. The
constraints were read again behind the tree, so that port budgets count from
the mean clock arrival. The functional constraints now hold test_mode at zero
(section 4).

2 Failing path
==============

Right after the tree, before any repair, the clock gate of the sample window
missed its enable check by half a nanosecond. Its test enable comes from
scan_en, which the placement repair had buffered into a chain of small cells.

.. code-block:: text

   u_window.u_clock_gate.u_cell/SCE (sg13g2_slgcp_1)    9.91   10.42   -0.51 (VIOLATED)
   u_intake.correlate_q$_DFF_PP0_/D (sg13g2_sdfrbpq_1)   11.39   11.42   -0.03 (VIOLATED)

The placed timing report already showed the cause. The scan_en path to the
bank 2 read registers ran through sixteen stages, ending in sg13g2_inv_1 and
sg13g2_buf_1 cells that each drove four to six pins with slews of 0.8 to
1.2 ns, and it took 4.7 ns from the port to the last scan enable pin.

.. code-block:: text

   4    0.190    1.191    0.817    6.587 ^ rebuffer8685/Y (sg13g2_inv_1)
   6    0.171    1.077    1.107    7.769 ^ rebuffer8702/X (sg13g2_buf_1)
   4    0.128    0.812    0.904    8.692 ^ rebuffer8923/X (sg13g2_buf_1)
                 0.817    0.056    8.748 ^ u_bins.u_bank_2.rdata[13]$_DFF_P_/SCE

The clock gate sees the clock 1.17 ns before its registers do, so a late
scan enable costs it more than any register.

3 Fix
=====

flow/cts.tcl takes the placement buffers off scan_en and builds a tree by
location. Each buffer drives at most eight pins that lie together, and each
level groups the buffers of the level below, cut across the longer side of
the group. The tree has four levels of sg13g2_buf_4, buf_8 and buf_16 cells,
which the repair then sizes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - pins on scan enable
     - 9,828
     - 9,828
   * - buffers on scan enable
     - 1,932
     - 1,406
   * - slow setup WNS behind the tree (ns)
     - -0.513
     - 1.292 (after repair)
   * - slowest scan enable arrival behind the port (ns)
     - 4.7
     - 1.2

4 Constraints
=============

The functional constraints left test_mode free, which opened the reset
synchronizers' bypass and timed both reset ports straight into every reset
pin. ``set_case_analysis 0`` on test_mode now holds the functional mode, and
the shift mode keeps its case analysis of 1, so each mode times exactly its
own reset path.

5 Stop on unread inputs
=======================

The first run of the stage through make stopped at its constraint check.
Once port budgets count from a register's clock pin, the timer lists the
input ports that no cell reads as unconstrained endpoints of their own:
apb_paddr[1:0] and apb_pwdata[31:13], 21 ports. The stage check now reports
these apart (``cts.unread_inputs.rpt``) and still stops on any other gap.
The ports themselves are an RTL matter and are left to the RTL.
