.. ============================================================================
.. r25_speed_grade.rst        Release 1.5, core_clk at 8.0 ns
.. ============================================================================

===========================================
Run 25: Release 1.5, the 125 MHz Speed Grade
===========================================

1 First placement at 8.0 ns
===========================

The folded release 1.4 RTL (run 24) was synthesized and placed with the
functional constraints at 8.0 ns, at 6 threads, on release 1.3's outline.
Synthesis estimated the clock missed by 0.04 ns, on the combiner's C0 adder and
a sum of the detector's even search. ``make path-groups`` sorts the failing
and nearly failing setup endpoints by group (flow/path_groups.tcl). The table
gives the groups after detailed placement with ideal clocks and after the
clock tree, before any fix.

.. list-table::
   :header-rows: 1

   * - Group
     - Placement: endpoints below 0.8 ns, worst
     - Clock tree: endpoints below 3.5 ns, worst
     - Worst path after the clock tree
   * - memory reads
     - 384, -0.442 ns
     - 384, -0.565 ns
     - u_capture_ram_0.u_sram B_DOUT[21] -> pb_data[21]
   * - memory inputs
     - none
     - 31, +1.955 ns
     - u_bins.update_4 -> u_bank_2 A_MEN
   * - list insert
     - none
     - 290, +0.863 ns
     - u_bins.write_word[40] -> u_list.entry_position[15]
   * - clock-gate enables
     - none
     - 38, +0.717 ns
     - scan_en port -> a lane gate's test enable
   * - combiner
     - 23, +0.161 ns
     - 499, -0.131 ns
     - h_value[3][4] -> energy_sum[38]
   * - detector
     - 29, +0.437 ns
     - 575, +0.295 ns
     - u_msearch.scramble_index[1] -> g_lane[1].total[3][17]
   * - correlator
     - 1, +0.796 ns
     - 2,245, +0.622 ns
     - group_clear[0] -> g_segment[0].sum_bq[14]
   * - crossings
     - none
     - 23, +1.484 ns
     - scan_en port -> a synchronizer's test enable
   * - ports
     - 18, -0.214 ns (u_intake.ready_q)
     - inputs +0.510 ns, outputs +1.171 ns
     - control ports into their registers
   * - other
     - 2, +0.291 ns
     - 323, +0.330 ns
     - u_capture.cursor[2] -> u_intake.correlate_q

Two groups failed after the clock tree, and each was fixed at its cause:

- Memory reads. Clock to DOUT at slow is 7.82 ns with the 5% derate on the
  two-port macro, and the SRAMs were clocked 0.17 ns after their read
  registers by the stock tree. The clock tree stage now clocks each SRAM
  about 0.8 ns ahead of its read registers (*Block Specification*, sections
  5 and 6.2). A first version tapped far tree nets with one buffer beside the
  SRAM, which left a clock slew of 1.26 ns at bank 0's pin and advances of
  0.62 to 1.48 ns; the buffer now drives from its tap through repeaters every
  400 um, and delay buffers trim each SRAM to within 0.1 ns of its target.
- Combiner. The sum of four squares in one cycle failed by 0.131 ns. The sum
  now takes two register stages (commit 30ee1a2), which moves list final and
  PHASE 3 one cycle later and no cycle that the bench measures.

The list insert, the clock-gate enables, the detector and the crossings kept
their slack, so no register stage was added before the list's insert and the
detector and correlator were left as they were. The port failure at placement
came from the ideal clocks and was gone once the port budgets counted from the
tree. After both fixes the clock tree stage gave +0.071 ns of setup (memory
reads, bank 3) and global routing +0.062 ns with no overflow, on release 1.3's
outline. Detailed routing then gave +0.067 ns in the flow and sign-off's
slack check +0.306 ns of setup and +0.066 ns of hold at 8.0 ns.

2 Outline
=========

On release 1.3's outline the routed design filled 52.62% of the core, above
the floorplan check's band of 51.5 to 52.5%. The outline was derived again at
52% from that routed design (*Block Specification*, section 7.1): 976,588 um2
of standard cells (spares included, decap left out) and 29,368 um2 of growth
after placement give a core of 2,762.40 x 1,973.16 um and a die of 2,782.56 x
1,995.84 um (5,553,545 um2, inside the goal of 5,450,000 to 5,560,000). The
pin order and edges are kept. On this outline the flow gave 51.82%, setup
+0.127 ns and hold +0.079 ns at the fast corner, with no router marker.

The SRAM clock advance of the release layout (after the spare gates' change
below), from the clock tree stage's report:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Tap
     - Repeaters
     - Delay buffers
     - Latency (ns)
     - Read registers (ns)
     - Advance (ns)
   * - bin bank 0
     - clknet_1_0_0_core_clk
     - 2
     - 2
     - 1.336
     - 2.196
     - 0.860
   * - bin bank 1
     - clknet_2_0__f_core_clk
     - 2
     - 1
     - 1.415
     - 2.215
     - 0.800
   * - bin bank 2
     - clknet_0_core_clk
     - 7
     - 0
     - 1.444
     - 2.223
     - 0.780
   * - bin bank 3
     - clknet_1_0_0_core_clk
     - 1
     - 3
     - 1.341
     - 2.200
     - 0.859
   * - bin bank 4
     - clknet_1_0_0_core_clk
     - 4
     - 0
     - 1.346
     - 2.212
     - 0.866
   * - capture buffer 0
     - clknet_0_core_clk
     - 4
     - 3
     - 1.325
     - 2.200
     - 0.875
   * - capture buffer 1
     - clknet_2_0__f_core_clk
     - 1
     - 2
     - 1.386
     - 2.198
     - 0.812

3 Spare clock gates
===================

Each spare cluster's flops now sit behind a clock gate of their own. The
first version took test_mode on the gate's test enable; the functional mode
holds test_mode at 0, the timer saw the tied gate closed, and the layout's
constraint check stopped on 218 unclocked spare flops. With scan_en on the
test enable and the enable on the cluster's tie net, the layout passed, but
sign-off's constraint check failed in both modes: 107 scan inputs behind the
spare flops and scan_out[6] were unconstrained, and 324 spare flop pins were
timed in no mode. Sign-off's timer takes the gate's output as constant 0 from
its enable alone, whatever its test enable (the layout's timer leaves it
unknown). The enable is now the output of the cluster's first flop, which the
reset clears and the closed gate then holds at 0; the timer sees it as a
signal and the spare flops take the clock in both modes (checked with the
sign-off timer on the final DEF, then by the whole sign-off below). The spare
stage placed 109 clusters (93 on the grid, 6 for reach, 2 beside units, 8 on
pclk), 1,635 instances of 30,654 um2, the farthest sampled site 149.3 um from
a cluster.

4 Power
=======

The project's own power run (``make power-run CASE=workload``) simulated the
workload on the routed netlist at core_clk 8.0 ns and pclk 20 ns and read the
activity with the typical parasitics: 26.75 mW at the typical corner, against
release 1.4's 22.36 mW at 10 ns. The table gives the groups.

.. list-table::
   :header-rows: 1

   * - Group
     - mW
     - Share
   * - sequential
     - 6.04
     - 22.6%
   * - combinational
     - 3.04
     - 11.4%
   * - clock
     - 7.08
     - 26.5%
   * - SRAMs
     - 10.59
     - 39.6%
   * - total
     - 26.75
     - 100%

The same run on release 1.4's layout (release 1.3's base, rebuilt from
538e7c9, at its 10 ns) gave 22.38 mW, sign-off's 22.36 mW within 0.1%. The
table splits both by unit, each unit's flops, gates, SRAMs and logic
together, in mW (``scripts/power_split.py``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.4 at 10 ns
     - Release 1.5 at 8.0 ns
   * - capture RAMs
     - 8.49
     - 10.74
   * - clock tree (top level)
     - 4.98
     - 5.48
   * - u_detector
     - 2.55
     - 3.13
   * - u_correlator
     - 2.05
     - 2.51
   * - u_bins
     - 0.52
     - 1.02
   * - u_combiner
     - 0.63
     - 0.87
   * - u_intake
     - 0.60
     - 0.76
   * - other top-level buffers
     - 0.51
     - 0.64
   * - u_capture
     - 0.35
     - 0.42
   * - u_window
     - 0.24
     - 0.30
   * - crossings and reset bridges
     - 0.17
     - 0.21
   * - spare cells
     - 0.90
     - 0.20
   * - u_report, u_regs, u_list, u_control, decap
     - 0.38
     - 0.46
   * - total
     - 22.38
     - 26.75

Most units grow by about the clock ratio, 1.25. The bin banks grow by more
(0.52 to 1.02 mW), since u_bins now holds the bin banks' clock advance
buffers and repeaters (0.38 mW); the spare cells fall from 0.90 to 0.20 mW behind their gates.

At 8.0 ns the same workload takes 80% of the time, so release 1.4's
22.36 mW scales to 27.95 mW before any change. At placement (``make
placed-spef``, then ``make power-run POWER_NETLIST=build/flow/placed.v
POWER_SPEF=build/flow/placed.spef POWER_LAYOUT=placed POWER_PLACED=1``) the
same workload gave 21.26 mW with ideal clocks and the placement's wire
estimates (sequential 6.16, combinational 3.22, clock pins 1.29, SRAMs
10.59 mW), with 2,570 loaded nets that the estimate leaves out, the clock
nets among them. That leaves 8.74 mW of the 30.0 mW goal for what comes
after placement. The budgets below were set from that figure and the
release 1.4 tree, and each item's figure on the routed design is beside
it:

.. list-table::
   :header-rows: 1

   * - Closure item
     - Budget (mW)
     - Routed (mW)
   * - clock trees of core_clk and pclk, gated branches included
     - 6.0
     - 5.48 top level, 0.64 other top-level buffers
   * - SRAM clock advance (39 buffers, repeaters and delay buffers)
     - 0.6
     - 0.50
   * - repair after placement (hold buffers, upsizing, wires)
     - 1.0
     - 0.03 in hold buffers; the rest is inside the units' figures
   * - register stage before the list's insert
     - 0
     - not added (the group met timing)
   * - reserve
     - 1.14
     - 
   * - total over placement
     - 8.74
     - 5.49 (26.75 against 21.26)

The pipeline registers of the combiner and the spare gates are in the
placed netlist and so in the placement figure. On the routed design they
carry these figures:

.. list-table::
   :header-rows: 1

   * - Item
     - Cells
     - mW
   * - SRAM clock advance (buffers, repeaters, delay buffers)
     - 39
     - 0.50
   * - combiner's second stage (antenna sums)
     - 78 flops
     - 0.06
   * - combiner's stage control (all three stages)
     - 27 flops
     - 0.14
   * - PHASE 3 level and its synchronizer
     - 3 flops
     - 0.01
   * - spare clusters with their clock gates (gates 0.19 mW)
     - 1,635
     - 0.20
   * - hold buffers of the repair
     - 251
     - 0.03

The spare flops, which drew 0.90 mW and a share of the tree at 10 ns in
release 1.3 (run 21), now draw nearly nothing behind their gates; the gates
themselves take 0.19 mW. The derotation's second read of each sample was not
removed, since power met its limit without it.

The project's run of case fullwin on the routed netlist (``make power-run
CASE=fullwin``, 6 threads, bench run 1,589 s, after a first try on 2 threads
beside two sign-off runs was cut off by its 45-minute limit) gave 25.62 mW at
8.0 ns: sequential 9.16, combinational 7.30, clock 7.74, SRAMs 1.42 mW, with
u_correlator 10.21 mW, the top-level clock tree 6.26 mW and u_combiner
2.70 mW the largest units. Release 1.2's layout gave 19.63 mW at 10 ns
(runs/power_fullwin.rst).

5 Bench and probes at 8.0 ns
============================

On the release RTL every bench run of the design file takes
``+period_ns=8``. Eleven of the twelve runs pass, with 33,799 workload cycles
and a bin update of five cycles; wrap, which failed in run 24, passes since
PHASE 3 has its own level. The abort run stops in its irq latency loop, whose
fourth step's first STATUS read already shows ABORTED (run 24, section 2). A
watch of the register file showed the view take ABORTED 5 pclk cycles after
the ABORT's setup edge in all four steps: each START ends on a snapshot, so
the status loop has the same phase in every step, and the faster core brings
ABORTED two cycles sooner than at 10 ns. The interface bounds that latency
only from above, so the miss lies in the bench, and it is pending in
sign-off's list with the checks that it stops (coverage, mutants and the
netlists' runs of the case).

The probes of the project, each with its bad input:

.. list-table::
   :header-rows: 1

   * - Probe
     - Release RTL
     - Bad input
   * - ``make phase-probe``: PHASE 3 from the core to STATUS, with a read
       allowance of 70 ns, against the margin to sample F at the port
     - 12 of 12 runs pass: 21.1 to 37.1 ns, 91.1 to 107.1 ns with the
       allowance, against 248 ns (31 cycles)
     - STATUS from the view alone: wrap at LANES 12 and 24 fails, 193.1 +
       70.0 = 263.1 ns
   * - ``make start-probe``: a START after an ABORT, the register file alone
     - pass; START_LAUNCH waited 12 cycles on the command crossing
     - the copy without the fresh-snapshot rule: the START completed at
       2,330 ns, before a fresh snapshot showed BUSY low
   * - ``make timing-probe``
     - list final 74, PHASE 3 75, armed 75 and sample F 107 cycles after the
       last hypothesis at LANES 12 (section 4.7 of the specification)
     - the registers run fails on the signals that never show
   * - ``make shift-probe``, ``make gate-probe``
     - pass; their abort runs take the listed miss and pass their own checks
     - as before

6 Sign-off
==========

The whole sign-off ran with ``--record`` on the release layout built from
the committed files in the working tree (8 threads), and wrote the figures to
runs/signoff.csv. Its verdict was SIGNOFF FAIL, on the netlists' runs of the
abort case (gatesim), which had no pending row yet; bench, coverage and
mutants were open under their rows, and the other 25 checks passed. The
gatesim rows were then added. Lines from its report:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs, routing, antenna, equiv, rtl, crossings, structure, electrical
   OPEN  bench        15 of 16 items passed
   FAIL  gatesim      22 of 24 items passed
   figures: power_mw=26.732 period_ns=8 setup_slack_ns=0.17727 hold_slack_ns=0.072364

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 23)
     - Run 25
   * - setup, func and shift, slow
     - +1.528 ns at 10 ns, +16.042 ns
     - +0.177 ns at 8.0 ns, +17.526 ns
   * - setup, func, typical and fast
     - not recorded here
     - +1.598 ns, +2.178 ns
   * - hold, func and shift, fast
     - +0.069 ns, +0.069 ns
     - +0.072 ns, +0.072 ns
   * - power on the workload, typical
     - 22.36 mW at 10 ns
     - 26.73 mW at 8.0 ns (clock 6.99, sequential 6.11, combinational
       3.04, SRAMs 10.59)
   * - static IR drop, VDD and VSS
     - 0.04%
     - 0.069%, 0.037%
   * - clock latency, skew, slew at typical
     - see run 23
     - 2.014 ns (slow), 0.168 ns, 57.6 ps
   * - DRC, LVS, routing, antennas
     - clean
     - clean (590 rules of the main deck, 0 of 52,201 nets open)
   * - die, cell area, wire length
     - 5,469,639 um2, 966,794 um2, 3.071 m
     - 5,553,545 um2, 976,588 um2, 3.126 m
   * - cells at synthesis
     - 42,090
     - 42,462 (sign-off's count)

The SRAM paths on the routed design (``make memory-paths``, the flow's timer
with the final parasitics, one mode and corner a session): in the functional
mode, read setup +0.146 ns at slow and read hold +2.163 ns at fast, SRAM input
setup +2.172 ns at slow and input hold +0.479 ns at slow and +0.187 ns at
fast; in the shift mode, read setup +32.146 ns at slow and read hold
+2.163 ns at fast, and no timed path into the SRAMs, which test mode holds
disabled.

The hand-off was read back as a macro at 8.0 ns and 20 ns (``make
integration-read``): every interface group met its budget at slow, typical
and fast, the smallest setup slack 1.793 ns on m_axis_report_tready at slow.
Compared with release 1.3's abstract (``scripts/lef_compare.py``) it is
DIFFERENT in 222 items: the size, the supply straps, the obstructions and
218 of 221 signal pins, which keep their order, layer and edge and move with
the outline. The first read-back of the views timed core_clk at 10 ns, as the
script had fixed it; it now takes the periods of the functional constraints.

Then, with the gatesim rows added and the figures recorded, two clean clones
of 11f5bf0 ran at 6 threads side by side, beside the extra DRC rules and the
project's power runs:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - first clone, ``make signoff``: layout from the committed files, the
       whole sign-off against runs/signoff.csv, the project's own checks
     - ``SIGNOFF OPEN cell_searcher (not signed off): 25 passed; open:
       bench, coverage, mutants, gatesim``; record 17 of 17; own checks pass
   * - second clone, ``make gds views`` then ``signoff run
       signoff/cell_searcher.toml --release``
     - ``SIGNOFF FAIL cell_searcher (not signed off): 25 passed; failed:
       bench, coverage, mutants, gatesim``
   * - working tree, ``make drc-full`` (4 threads)
     - ``PASS drc 3 of 3``: 862 rules, no marker, 2,937 s
   * - first clone pulled to 8ee7ce2 (hand-off note and tool notes only),
       ``make handoff integration-read``
     - 16 views, 515,752,283 bytes, MANIFEST commit 8ee7ce2 with a clean
       tree; 6 interface groups PASS at slow, typical and fast (at 8.0 and
       20 ns)
   * - ``scripts/lef_compare.py`` against release 1.3's abstract (rebuilt from
       538e7c9)
     - DIFFERENT in 222 items: size, straps, obstructions and 218 signal pins
       moved with the outline; 223 pins in the same order on the same edges

The three layouts (working tree and both clones) have one final DEF,
SHA-256 53c861b0.... The four open checks stop on the abort run alone, and
the release run takes no pending row, so release 1.5 is not signed off while
that run is a listed miss.
