.. ============================================================================
.. integration.rst        Notes for chip integration
.. ============================================================================

=============================================
ARCATA-SRCH Cell Searcher: Integration Notes
=============================================

Release 1.10 builds the block in two configurations, the drive-test block
(cell_searcher, the default) and the lower-cost block
(cell_searcher_lowcost), and each has its own views. Sections 1 to 7 of
these notes describe the lower-cost block as release 1.7 built it (run 29),
and section 15 both configurations as release 1.8 built them (runs 30 and
31). Release 1.9 changed the register file and the report bus's pin order
of both (section 16, run 32), and release 1.10 changes the register file
and search control again and lays each configuration out again on the same
outline with the same pins. Section 17 gives what changed for the chip and
the figures of release 1.10's layouts (run 33), which replace those of the
earlier sections where they differ. The pin table of section 2 gives the
places of releases 1.9 and 1.10.

Release 1.7 is release 1.6's design laid out again on an outline of about 2:1,
so that the block fits a strip under the neighbouring DSP block. Its
synthesized netlist is byte-identical with release 1.6's, and the equivalence
checker proved the two equal (31,148 of 31,148 compare points, run 28). It
runs core_clk at 100 MHz (10 ns) at the slow corner and has release 1.6's
ports, pin order, pin edges and layers, interfaces, budgets in ns and register
map, and ID still reads 0x43530101. The outline, the pin places and the supply
straps are new, so the abstract differs from release 1.6's. Every figure below
is read from the layout and views of run 29 unless another source is named.
Section 14 lists what changed for the chip since release 1.6, and sections 8
to 13 are kept as the history of releases 1.1 to 1.6.

Run 29 laid out commit 60c693a from a clean clone. Sign-off of the same
layout in the working tree first passed 29 checks and failed the record
check alone, because the sign-off record (runs/signoff.csv) still held
release 1.6's figures, and commit 6cc37b6 writes release 1.7's figures into
it. In the clean clone ``make signoff`` gave ``SIGNOFF PASS cell_searcher:
29 passed``, with the record matched (18 of 18 items) and the project's own
checks passing, and ``signoff run signoff/cell_searcher.toml --release``
gave the same verdict. The clone's final DEF has the working tree's SHA-256
(f5356246...), and the two GDS files compare EQUAL in cells, instances and
shapes.

1 Block outline
===============

The block is one flat hard macro with seven SRAMs inside. Its outline is a
rectangle of aspect 1.987 with the long edge north, sized for 52% utilization
of the routed core (standard cells and macros over the core area). It is held
under the die-area ceiling of 5,250,000 um2 and the height limit of 1,650 um,
with its aspect inside the band of 1.96 to 2.04. The table gives the outline
of the release as its LEF and DEF hold it.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die (LEF SIZE)
     - 3,229.92 x 1,625.40 um (5,249,912 um2)
   * - core
     - 3,209.76 x 1,602.72 um from (10.08, 11.34), 424 rows
   * - macros
     - 1.600 mm2 (five 784.48 x 336.46 um, two 416.64 x 336.46 um)
   * - utilization of the routed core
     - 52.08% (decap and fill left out)
   * - signal layers
     - Metal1 to Metal5
   * - supply pins
     - VDD and VSS straps on TopMetal1, vertical
   * - TopMetal2
     - free for the chip

The core is derived from release 1.6's routed design (run 27, 1,076,542 um2
of standard cells) with its own growth after placement (29,932 um2) added,
because release 1.7 lays out the same netlist. At 2:1, 52% of those cells and
the macros needs 425 rows, whose die of 5,267,595 um2 passes the ceiling. The
core therefore takes 424 rows, the most whose die stays under the ceiling and
the height limit, and 6,687 sites, the most under the ceiling and the top of
the aspect band (*Block Specification*, section 7.1). The release layout holds
57,307 placed and routed standard cells, 1,560 spare cells of 29,248 um2 among
them, and the rows hold 35,693 decap cells of 435,177 um2 besides.

1.1 Macro positions
-------------------

The table gives each SRAM as the release DEF places it, in um from the die's
lower-left corner. Orientations use the DEF names: N is the macro as drawn,
pins on its south edge, and FS is N mirrored about the x axis, pins north.
The macros are fixed and covered by the block's routing on Metal5. The chip
sees them only through the block's abstract, which names no SRAM.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Orientation
     - x0, y0
     - x1, y1
   * - u_bins.u_bank_0.u_sram
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - FS
     - 398.40, 11.34
     - 1,182.88, 347.80
   * - u_bins.u_bank_1.u_sram
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - FS
     - 1,223.04, 11.34
     - 2,007.52, 347.80
   * - u_bins.u_bank_2.u_sram
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - FS
     - 2,047.68, 11.34
     - 2,832.16, 347.80
   * - u_bins.u_bank_3.u_sram
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - N
     - 556.80, 548.10
     - 1,341.28, 884.56
   * - u_bins.u_bank_4.u_sram
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - N
     - 1,888.32, 548.10
     - 2,672.80, 884.56
   * - u_capture_ram_0.u_sram
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - N
     - 1,178.40, 1,277.60
     - 1,595.04, 1,614.06
   * - u_capture_ram_1.u_sram
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - N
     - 1,635.36, 1,277.60
     - 2,052.00, 1,614.06

The south row stands 388.32 um in from each side of the core, and the second
row leaves 546.9 um free at each end and between its two banks. The capture
buffers stand flush with the core's north edge in its middle, with their pins
south toward the capture port and the detector. The report pins lie west of
them and the sample pins east of them.

2 Pins
======

The north edge carries both AXI4-Stream buses in the order that the
neighbouring DSP block's frozen layout expects, west to east: reports then
samples, LSB first, handshakes at each bus's east end. The report bus lies west
of the capture buffers and the sample bus east of them. TLAST belongs to the
transfer, so it lies with the data, between m_axis_report_tdata[63] and
m_axis_report_tvalid. The west edge carries the scan ports, the test ports,
both clocks, both resets, the APB bus and ``irq``, south to north, above the
second macro row. flow/pin_order.txt lists every pin in order with its edge and
layer. It is generated by the script that places the pins. The table gives the
pin centres of the release LEF, in um from the die's lower-left corner. North
pins are 0.20 x 0.72 um on Metal4 with their centre 0.36 um inside the top edge
(y = 1,625.04), and west pins are 0.72 x 0.20 um on Metal3 at x = 0.36.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
     - Centres
     - Layer
   * - north, west to east
     - m_axis_report_tdata[0] to [63], m_axis_report_tlast
     - x = 38.40 to 1,099.68, 1,116.48
     - Metal4
   * -
     - m_axis_report_tvalid, m_axis_report_tready
     - x = 1,133.28, 1,150.08
     - Metal4
   * -
     - s_axis_sample_tdata[0] to [47]
     - x = 2,083.20 to 3,143.52
     - Metal4
   * -
     - s_axis_sample_tvalid, s_axis_sample_tready
     - x = 3,166.08, 3,188.64
     - Metal4
   * - west, south to north
     - scan_in[0] to [7], scan_out[0] to [7]
     - y = 908.04 to 954.24, 960.96 to 1,007.16
     - Metal3
   * -
     - scan_en, test_mode, core_clk, core_rst_n, pclk, presetn
     - y = 1,013.88, 1,020.60, 1,027.32, 1,034.04, 1,040.34, 1,047.06
     - Metal3
   * -
     - apb_paddr, apb_psel, apb_penable, apb_pwrite
     - y = 1,053.78 to 1,126.86, 1,133.16, 1,139.88, 1,146.60
     - Metal3
   * -
     - apb_pwdata, apb_prdata
     - y = 1,153.32 to 1,358.70, 1,365.42 to 1,570.80
     - Metal3
   * -
     - apb_pready, apb_pslverr, irq
     - y = 1,577.52, 1,584.24, 1,590.54
     - Metal3

3 Clocks and resets
===================

``core_clk`` (100 MHz) and ``pclk`` (50 MHz) are asynchronous to each other,
and each has its own tree inside the block. In the shift mode both run at
25 MHz. The block is timed with core_clk at 10 ns, and a chip may clock it
slower but not faster. Every crossing between the clocks is a synchronizer or
a four-phase handshake, so the chip may run them from any sources. Inside the
block the crossing paths are bounded by one core_clk period (10 ns). Every
SRAM is a sink of the core_clk tree like its read registers, with no clock
advance (*Block Specification*, section 6.2). Port budgets count from the
mean clock arrival at the block's registers, as the table shows.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay (max)
     - Output delay (max)
   * - s_axis_sample_*
     - core_clk
     - 4.0 ns
     - 4.0 ns
   * - m_axis_report_*
     - core_clk
     - 4.5 ns
     - 4.5 ns
   * - apb_*, irq
     - pclk
     - 10.0 ns
     - 10.0 ns
   * - scan and test ports
     - their clock
     - 40% of the period
     - 40% of the period

Both resets are asserted asynchronously and released through synchronizers
inside the block. The minimum length of each reset, which grows with the
clock periods once a clock is slower than 40 ns, and the behaviour of each
reset alone and of both together are given in *ARCATA-SRCH Cell Searcher:
Interface*, section 7.

4 Test
======

Every flop is a scan flop, the 208 spare flops included. Eight chains are
stitched by placement: chains 0 to 6 on core_clk (1,283 or 1,284 flops each)
and chain 7 on pclk (504 flops), so no chain mixes clocks. In shift mode
``test_mode`` and ``scan_en`` are 1, both clocks run at 25 MHz, every clock
gate (the spare clusters' included) is transparent through its test enable,
the reset synchronizers are bypassed and the SRAMs are held disabled. The
SRAMs' BIST ports are tied off inside the wrappers, so the memories are
tested only through the functional path.

5 Power
=======

The block has one supply, VDD at 1.2 V (1.08 V at the slow corner), and VSS.
The SRAMs' VDDARRAY joins VDD. Metal1 follow-pins feed the rows, Metal5 straps
run east to west over the core and over every macro, where they join the
macros' Metal4 supply pins, and TopMetal1 straps run north to south as the
block's supply pins. The chip's grid connects on TopMetal1 from TopMetal2. The
static IR drop limit of 3% per rail is the block's own share. Sign-off's
static analysis of run 29 gives 0.0977% (1.172 mV) on VDD and 0.0314%
(0.377 mV) on VSS.

The release LEF gives 32 VDD straps (x = 78.08 to 3,178.08 um) and 32 VSS
straps (x = 28.08 to 3,128.08 um), 4 um wide on TopMetal1, each 100 um from
the next of its net, running from y = 11 um to 1,614 um.

The project's power run on the routed netlist of run 29 gives 19.20 mW on the
workload at the typical corner (35,036 cycles at 100 MHz). The table splits
it by group.

.. list-table::
   :header-rows: 1

   * - Group
     - Power
   * - sequential
     - 5.48 mW
   * - combinational
     - 2.78 mW
   * - clock
     - 5.82 mW
   * - macros
     - 5.12 mW
   * - total
     - 19.20 mW

Sign-off of the release layout gives 19.18 mW on the workload at the typical
corner at 10 ns (run 29), against the limit of 30.0 mW. In the project's
power run the capture buffers' pins take their drivers' activity, because
the simulator's activity file leaves out the kit's model of the single-port
SRAM (*Flow tools*, section 4).

6 Hand-off views
================

``make handoff`` builds every view of the configuration that CONFIG names
from the committed files and collects them in build/CONFIG/handoff
(build/handoff in release 1.7) with MANIFEST.txt, which gives each file's
size and SHA-256 and the commit that built it. The table lists the 16 views,
560,163,454 bytes in all, with the sizes of the built files of run 29.

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - Use
   * - cell_searcher.odb
     - 139,422,315
     - routed database
   * - cell_searcher.def
     - 81,069,263
     - DEF of the routed database
   * - cell_searcher.gds
     - 79,587,898
     - layout with the SRAMs' and cells' layouts merged
   * - cell_searcher.lef
     - 88,230
     - abstract for chip placement and routing
   * - cell_searcher_slow.lib
     - 603,192
     - timing model at the slow corner, written in a session of its own
   * - cell_searcher_typ.lib
     - 603,438
     - timing model at the typical corner, written in a session of its own
   * - cell_searcher_fast.lib
     - 600,405
     - timing model at the fast corner, written in a session of its own
   * - cell_searcher.v
     - 11,101,533
     - final netlist with scan, spare and decap cells, fill cells left out
   * - cell_searcher.spares.txt
     - 140,284
     - spare list: each spare's instance, master, location, orientation and
       clock, for a metal-only fix, with a header that names the enable of
       each cluster's clock gate
   * - cell_searcher.slow.spef
     - 82,218,841
     - parasitics at the slow corner: the nominal extraction with its
       capacitance scaled by 1.12, as sign-off derives its corners
   * - cell_searcher.typ.spef
     - 82,247,177
     - parasitics at the typical corner (nominal extraction)
   * - cell_searcher.fast.spef
     - 82,258,977
     - parasitics at the fast corner: capacitance scaled by 0.88
   * - cell_searcher.func.sdc
     - 98,701
     - functional constraints written from the final database (core_clk
       10 ns, pclk 20 ns)
   * - cell_searcher.shift.sdc
     - 109,574
     - shift constraints written from the final database (both clocks 40 ns)
   * - pin_order.txt
     - 5,865
     - every pin in order with its edge and layer
   * - bank_map.rst
     - 7,761
     - *ARCATA-SRCH Cell Searcher: Bin Bank Map and Figures*

The manifest of run 29 names commit 60c693a with a clean tree, 16 files
and 560,163,454 bytes.

The constraints by mode hold numbers only and source nothing, and
``make handoff`` stops if either does otherwise. The check that it runs
passed both files of run 29. Their port budgets name a leaf clock pin of the
block's netlist as reference pin, so they serve flat timing with the netlist
and SPEF. With the Liberty views, the chip sets the budgets of section 3 at
its own level.

The timing models are timed with core_clk at 10 ns, and the slow model gives
core_clk a minimum period of 8.546 ns. They carry the clock tree inside the
block. The table gives the clock latency from the block's clock pin that each
model holds (minimum to maximum, rising edge, at a clock transition of 0).

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
   * - core_clk
     - 1.835 to 2.026 ns
     - 1.143 to 1.258 ns
     - 0.756 to 0.829 ns
   * - pclk
     - 0.894 to 0.968 ns
     - 0.557 to 0.606 ns
     - 0.361 to 0.403 ns

Each timing model is written in a session with its own corner alone, since
with several corners loaded the fast model takes the slow clock-to-output.

The clock-to-output of s_axis_sample_tready is 1.347 ns in the fast model
and 3.504 ns in the slow one.

The LEF and the three Liberty views of run 29 are read with the block as a
macro under a generated top netlist, one corner a session
(``make integration-read``), with ideal clocks at the top ports at 10 and
20 ns, the port budgets of section 3, 10 fF on each output, no driving cell
and minimum delays of 0. The table is to give, for each interface group and
corner, the model's worst arc from the block's clock pin (clock-to-output for
outputs, setup time for inputs) and the setup and hold slack, in ns.

.. list-table::
   :header-rows: 1

   * - Group (ports)
     - Slow: arc, setup, hold
     - Typical: arc, setup, hold
     - Fast: arc, setup, hold
   * - sample inputs (49), budget 4.0 ns
     - 0.518, 3.647, 0.530
     - 0.210, 4.647, 0.334
     - 0.075, 5.170, 0.219
   * - s_axis_sample_tready, budget 4.0 ns
     - 3.504, 4.522, 1.526
     - 2.123, 5.135, 0.880
     - 1.347, 5.483, 0.544
   * - m_axis_report_tready, budget 4.5 ns
     - 0.760, 2.905, 0.765
     - 0.413, 3.945, 0.461
     - 0.235, 4.509, 0.286
   * - report outputs (66), budget 4.5 ns
     - 2.880, 4.646, 0.598
     - 1.779, 4.978, 0.378
     - 1.155, 5.175, 0.251
   * - APB inputs (47, 26 with arcs), budget 10 ns
     - 4.703, 4.403, 0.607
     - 2.798, 6.645, 0.360
     - 1.728, 7.910, 0.227
   * - APB outputs and irq (35), budget 10 ns
     - 1.852, 9.116, 0.717
     - 1.130, 9.476, 0.434
     - 0.726, 9.677, 0.284

The read-back session takes the periods of the functional constraints,
core_clk 10 ns and pclk 20 ns.

Every interface group meets its budget at every corner. The smallest setup
slack is 2.905 ns (m_axis_report_tready, slow) and the smallest hold slack
0.219 ns (sample inputs, fast).

The models have no arc for the 21 APB inputs that the block never reads
(apb_paddr[1:0] and apb_pwdata[31:13]), and the session leaves the resets and
the test ports unconstrained. A chip whose clock tree does not balance the
block's internal latency adds the difference to every clock-to-output above.

7 Corners
=========

The views and sign-off use the kit's three corners, as the table shows.
Setup is signed off at the slow corner and hold at the fast one, in both
modes. The typical corner gives the power figure.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - SRAMs
     - Views
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - cell_searcher_slow.lib, cell_searcher.slow.spef
   * - typical
     - 1.2 V, 25 C
     - 1.2 V, 25 C
     - cell_searcher_typ.lib, cell_searcher.typ.spef
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C (the kit's fast SRAM view)
     - cell_searcher_fast.lib, cell_searcher.fast.spef

Sign-off of the release layout (run 29) times the functional mode with
core_clk at 10 ns and the shift mode at 40 ns. The table gives its worst
slack at each corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - slow
     - +1.535 ns (functional), +17.734 ns (shift)
     - +0.289 ns
   * - typical
     - +3.501 ns (functional)
     - +0.150 ns
   * - fast
     - +4.110 ns (functional)
     - +0.072 ns in both modes

8 Changes from release 1.0
==========================

The ports, their names and directions, the pin order on both edges, the
layers, the interfaces and their budgets, the register map, the report beat
and the scan chains' ports are those of release 1.0. For the chip the
following changed. Release 1.0's figures are read from its LEF, rebuilt from
commit 6a765d3 with the same SHA-256 as the LEF that run 12 handed off.
Every pin moved with the smaller outline, so the chip's routing to the block
is redone; the order and the edges are the same.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 (run 12's views)
     - Release 1.1 (run 18's views)
   * - die
     - 2,867.04 x 2,056.32 um (5,895,552 um2)
     - 2,772.00 x 1,988.28 um (5,511,512 um2)
   * - core
     - 2,846.88 x 2,033.64 um
     - 2,751.84 x 1,965.60 um
   * - report bus pins, north (centres)
     - x = 35.04 to 703.20 um
     - x = 34.56 to 656.16 um
   * - sample bus pins, north (centres)
     - x = 2,166.24 to 2,830.08 um
     - x = 2,118.24 to 2,735.52 um
   * - west pins (centres)
     - y = 910.14 to 2,019.78 um
     - y = 909.72 to 1,951.74 um
   * - supply straps, TopMetal1, 4 um at a 100 um pitch
     - 28 VDD (x = 78.08 to 2,778.08 um), 29 VSS (x = 28.08 to 2,828.08 um)
     - 27 VDD (x = 78.08 to 2,678.08 um), 28 VSS (x = 28.08 to 2,728.08 um)
   * - core_clk latency in the slow model
     - 1.582 to 1.782 ns
     - 1.616 to 1.826 ns
   * - power on the workload, typical
     - 52.8 mW over 29,959 cycles (sign-off, run 11)
     - 46.2 mW over 33,799 cycles
   * - cells at synthesis
     - 57,285 (run 11)
     - 46,508
   * - workload cycles (limit 50,000)
     - 29,959 (run 11)
     - 33,799

The workload takes 3,840 more cycles, 480 for each of the eight candidates,
because the detector's even and odd searches test two shifts a subcarrier
read in place of four, which saves cells (*Block Specification*, section
4.5); each candidate takes 2,175 cycles without stalls, within the budget of
2,200. Results and
report beats are the same for the same samples.

9 Changes from release 1.1
==========================

The function, the ports with their names and directions, the pin order on
both edges, the layers, the interfaces and their budgets, the register map,
the report beat and the scan chains' ports are those of release 1.1. Release
1.2 adds clock gates on the register banks (*Block Specification*, section
8.2) and shifts the sample window only on the samples that a correlated
hypothesis reads (*Block Specification*, section 8.3). Laid out on release
1.1's outline, the gated design gave 51.46% utilization, below the band of
51.5 to 52.5% that the floorplan check holds it to. The outline was therefore
derived again and is smaller (*Block Specification*, section 7.1), and the
pins, the macros and the ends of the supply straps moved with it.

The abstracts were compared with ``scripts/lef_compare.py``, release 1.1's LEF
against release 1.2's. It reports them DIFFERENT in 222 items: the size,
220 of the 223 pins and the obstructions. Both abstracts hold the same 223
pins with the same directions, uses and layers. Only scan_in[0] to [2] kept
their places. The obstructions cover the whole outline on Metal1 to
TopMetal1 in both, so they shrink with it. Every other pin moved, so the
chip's routing to the block is redone. The order and the edges are the same.

The table compares the two releases for the chip. Release 1.1's figures are
those of its release run (run 18).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 (run 18's views)
     - Release 1.2 (run 20's views)
   * - die
     - 2,772.00 x 1,988.28 um (5,511,512 um2)
     - 2,761.44 x 1,980.72 um (5,469,639 um2)
   * - core
     - 2,751.84 x 1,965.60 um
     - 2,741.28 x 1,958.04 um
   * - report bus pins, north (centres)
     - x = 34.56 to 656.16 um
     - x = 34.56 to 650.88 um
   * - sample bus pins, north (centres)
     - x = 2,118.24 to 2,735.52 um
     - x = 2,112.96 to 2,724.96 um
   * - west pins (centres)
     - y = 909.72 to 1,951.74 um
     - y = 909.72 to 1,944.18 um
   * - supply straps, TopMetal1, 4 um at a 100 um pitch
     - 27 VDD (x = 78.08 to 2,678.08 um), 28 VSS (x = 28.08 to 2,728.08 um),
       y = 11 to 1,977 um
     - 27 VDD (x = 78.08 to 2,678.08 um), 28 VSS (x = 28.08 to 2,728.08 um),
       y = 11 to 1,970 um
   * - core_clk latency in the slow model
     - 1.616 to 1.826 ns
     - 1.376 to 1.589 ns
   * - power on the workload, typical
     - 46.24 mW (sign-off, run 18)
     - 20.22 mW (sign-off, run 20)
   * - cells at synthesis
     - 46,508
     - 42,118
   * - workload cycles (limit 50,000)
     - 33,799
     - 33,799

The straps keep their number and their x positions, and only their north
ends moved with the outline. In the slow model the core_clk latency is
0.24 ns shorter than in release 1.1 and the pclk latency 0.17 to 0.19 ns
longer, so a chip whose clock tree balances the block's internal latency
took release 1.2's figures in place of release 1.1's.

Sign-off of release 1.2's layout (run 20) passed the locked bench's twelve
runs, which compare every bin, result and report beat with the reference
model, and the workload takes 33,799 cycles, as in release 1.1.

10 Changes from release 1.2
===========================

Release 1.3 adds spare cells and decap to the base layers and changes nothing
at the block's boundary. ``scripts/lef_compare.py`` finds release 1.3's LEF
EQUAL to release 1.2's: the same size, the same 223 pins in the same places
on the same layers, and the same obstructions. The supply straps are the same.
The chip's floorplan and routing to the block stay as they are.

The timing views changed, because the clock tree now also reaches the 214
spare flops, which lie all over the core. The table compares the figures that
the chip reads, release 1.2's from run 20.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 (run 20)
     - Release 1.3 (run 22)
   * - core_clk latency in the slow model
     - 1.376 to 1.589 ns
     - 1.525 to 1.779 ns
   * - pclk latency in the slow model
     - 0.677 to 0.729 ns
     - 0.766 to 0.830 ns
   * - core_clk, mean arrival at the registers, slow (sign-off)
     - 1.664 ns
     - 1.953 ns
   * - s_axis_sample_tready clock-to-output, slow model
     - 2.269 ns
     - 2.534 ns
   * - report outputs, worst clock-to-output, slow model
     - 2.487 ns
     - 2.696 ns
   * - power on the workload, typical
     - 20.22 mW
     - 22.36 mW
   * - utilization (decap and fill left out)
     - 51.86%
     - 52.44%
   * - placed cells
     - 50,463
     - 52,181, of which 1,498 spares
   * - hand-off views
     - 15
     - 16, with the spare list

A chip whose clock tree balanced the block's internal latency took release
1.3's figures in place of release 1.2's. Every interface met its budget at
every corner with release 1.3's views.

10.1 Base for metal-only fixes
------------------------------

The base is every layer below Metal1 in the kit's stack: the wells (NWell,
PWell), the implants (pSD and the others), Activ, GatPoly, Cont and the kit's
other front-end layers, taken by their place in the stack and not by their GDS
number. It holds 107 spare clusters, 99 on core_clk and 8 on pclk, and 35,437
decap cells (about 1,630 pF). Every row site lies within about 150 um of a
cluster (149.8 um at the farthest sampled site). Each cluster holds two NAND2,
two NOR2, two inverters, one AOI21, one OAI21, one XOR2, one MUX2, one buffer
of drive 4, two scan flops with active-low reset and one tie-low cell, whose
net holds every data input of the cluster. Gate outputs are open. The spare
flops are clocked by their domain's tree above every clock gate, reset by
their domain's synchronized reset and stitched into that domain's scan
chain, so they shift and capture a known 0.

The spare list (cell_searcher.spares.txt, 1,498 lines) gives each spare's
instance, master, location (um, lower left), orientation and clock. A
metal-only fix keeps every base-layer shape and every instance's master,
location and orientation, and may change Metal1, the vias and the metals
above. It takes a spare gate's input off the cluster's tie net and joins it
to the new signal, and joins the output to its load. A spare flop needs only
D taken off the tie net and Q joined to its loads, since its clock, reset and
scan connections are in place and Q keeps driving the next flop's scan input.
Such a fix is judged by sign-off's frozen check against release 1.3's
database or DEF (cell_searcher.odb, cell_searcher.def, with
cell_searcher.gds), which the hand-off keeps for that purpose.

11 Changes from release 1.3
===========================

Release 1.4 is a metal-only fix of release 1.3. It adds the ABORTED interrupt
and fixes two faults of release 1.3's interrupt (*Interface*, sections 5, 6.1,
6.3 and 7.3; *Block Specification*, section 12). Software sees the changes in
the table.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 1.4
   * - ID
     - 0x43530100
     - 0x43530101 (the low byte counts metal revisions of version 1)
   * - IRQ_ENABLE, IRQ_STATUS
     - bit 0 (DONE)
     - bits 0 (DONE) and 1 (ABORTED, set once for every search that ends by
       ABORT)
   * - irq
     - IRQ_STATUS[0] AND IRQ_ENABLE[0]
     - OR over both bits of IRQ_STATUS[n] AND IRQ_ENABLE[n], one pclk cycle
       after the view, as before
   * - START written after ABORT
     - taken at once; a search that it restarted could end without ABORTED
       reaching the view
     - held with PREADY low until the view has seen the aborted search end
       (*Interface*, section 6.1, gives the rule)
   * - first status snapshot after presetn alone
     - set IRQ_STATUS[0] for a search that had completed before the reset
     - loads the view only; a search that ends while presetn is low sets
       nothing

A driver that polled STATUS for the end of an aborted search can wait for
irq with IRQ_ENABLE[1] set instead. A driver that cleared IRQ_STATUS after
presetn to drop release 1.3's stray bit may keep doing so. A driver that
writes START right after ABORT must accept PSLVERR on it, which comes while
the report sink still holds the aborted search's packet, and write START
again once STATUS shows BUSY = 0 (*Interface*, section 6.1).

The block's boundary is that of release 1.3. ``scripts/lef_compare.py`` finds
the abstract of release 1.4 EQUAL to release 1.3's in outline, pins and
obstructions, and the supply straps are the same, so the chip's floorplan and
routing to the block stay as they are. The fix changes the masks of Metal1 to
Metal5 and Via1 to Via4. Every base layer (wells, implants, Activ, GatPoly,
Cont and the kit's other front-end layers), TopVia1 and TopMetal1 are
unchanged, and sign-off's frozen check holds them so.

The timing views changed only on the APB inputs, whose worst setup arc
includes the masked PSEL of the START wait. The table gives the figures that
the chip reads, from the integration read of each hand-off at each corner.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 1.4
   * - APB inputs, worst setup arc (slow, typ, fast)
     - 4.870, 2.885, 1.792 ns
     - 6.569, 3.868, 2.388 ns
   * - APB inputs, setup slack against the 10 ns budget, slow
     - 4.364 ns
     - 2.662 ns
   * - pclk latency in the slow model
     - 0.766 to 0.830 ns
     - 0.769 to 0.833 ns
   * - every other interface group
     - as read for release 1.3
     - within 0.003 ns of release 1.3

12 Changes from release 1.4
===========================

Release 1.5 is release 1.4's function closed with core_clk at 125 MHz
(8.0 ns) at the slow corner, as a new base in which every mask changes. The
block is timed at 8.0 ns, and a chip may still clock it at release 1.4's
100 MHz. The ports, the interfaces and their budgets in ns, the register map
and the report beat are those of release 1.4. ID is unchanged (0x43530101),
so software cannot tell the speed grade from a register. Release 1.5's notes
named it, and its Liberty views were timed at 8.0 ns.

Software sees the same registers and function as release 1.4. STATUS shows
PHASE 3 sooner after the core enters it, within 48 ns of that core edge
instead of the 120 to 310 ns of the snapshot loop (*Interface*, section 5).
A search over stored samples takes the same number of cycles (33,799 on the
workload) and so ends about 20% sooner at 125 MHz.

The abstracts were compared with ``scripts/lef_compare.py``, release 1.3's
LEF against release 1.5's. Release 1.4's abstract is EQUAL to release 1.3's
(section 11), so the comparison holds for release 1.4 as well. It reports
them DIFFERENT in 222 items: the size, the obstructions, the VDD and VSS pins
and 218 of the 221 signal pins. Both abstracts hold the same 223 pins with the
same directions, uses and layers, in the same order on the same edges. The
obstructions cover the whole outline on Metal1 to TopMetal1 in both, so they
grow with it. The supply straps keep their number, width and x positions, and
their north ends moved from y = 1,970 um to 1,985 um. All 117 north pins
moved 15.12 um north with the top edge and 0 to 21.12 um east. Of the 104
west pins, 101 moved 0.84 to 15.12 um north, and only scan_in[0] to [2] kept
their places. The chip's floorplan and its routing to the block are therefore
redone.

The table compares the two releases for the chip. Where the notes of release
1.4 give no figure of their own, release 1.3's stands in and is marked.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4
     - Release 1.5 (run 25's views)
   * - core_clk
     - 100 MHz (10.0 ns)
     - 125 MHz (8.0 ns)
   * - die
     - 2,761.44 x 1,980.72 um (5,469,639 um2)
     - 2,782.56 x 1,995.84 um (5,553,545 um2)
   * - core
     - 2,741.28 x 1,958.04 um, 518 rows
     - 2,762.40 x 1,973.16 um, 522 rows
   * - report bus pins, north (centres)
     - x = 34.56 to 650.88 um
     - x = 35.04 to 660.96 um
   * - sample bus pins, north (centres)
     - x = 2,112.96 to 2,724.96 um
     - x = 2,123.52 to 2,746.08 um
   * - west pins (centres)
     - y = 909.72 to 1,944.18 um
     - y = 909.72 to 1,959.30 um
   * - supply straps, TopMetal1, 4 um at a 100 um pitch
     - 27 VDD (x = 78.08 to 2,678.08 um), 28 VSS (x = 28.08 to 2,728.08 um),
       y = 11 to 1,970 um
     - 27 VDD (x = 78.08 to 2,678.08 um), 28 VSS (x = 28.08 to 2,728.08 um),
       y = 11 to 1,985 um
   * - core_clk latency in the slow model
     - 1.525 to 1.779 ns (release 1.3)
     - 1.130 to 1.966 ns
   * - pclk latency in the slow model
     - 0.769 to 0.833 ns
     - 0.804 to 0.860 ns
   * - s_axis_sample_tready clock-to-output, slow model
     - 2.534 ns (release 1.3)
     - 3.118 ns
   * - report outputs, worst clock-to-output, slow model
     - 2.696 ns (release 1.3)
     - 2.850 ns
   * - APB inputs, worst setup arc, slow model
     - 6.569 ns
     - 5.036 ns
   * - utilization (decap and fill left out)
     - 52.44%
     - 51.82%
   * - placed cells
     - 52,181, of which 1,498 spares
     - 52,842, of which 1,635 spares
   * - workload cycles (limit 50,000)
     - 33,799
     - 33,799

A chip whose clock tree balanced the block's internal latency took release
1.5's figures in place of release 1.4's.

12.1 Base for metal-only fixes
------------------------------

The base holds 109 spare clusters, 101 on core_clk and 8 on pclk, with 1,635
spare instances, and 35,484 decap cells. Every row site lies within about
150 um of a cluster (149.3 um at the farthest sampled site). Each cluster
holds the cells of release 1.3's clusters (section 10.1) and a clock gate
(sg13g2_slgcp_1) in front of its two flops. The gate's enable is the output
of flop_a, which the reset clears, so the spare flops take no clock in the
functional mode. Its test enable is on scan_en, so the flops still shift in
their domain's chain.

A metal-only fix takes gates as before. A fix that takes a spare flop must
also take the enable of its cluster's clock gate off flop_a's output and join
it to the new enable, so that the flop takes a clock (*Block Specification*,
section 11.3). The header of the spare list says so. Such a fix is judged by
sign-off's frozen check against release 1.5's database or DEF, which the
hand-off keeps for that purpose.

13 Changes from release 1.5
===========================

Release 1.6 is a derivative of release 1.5 for a lower-cost scanner, as a new
base in which every mask changes. Its capture buffers are single-port
macros, and core_clk runs at 100 MHz (10 ns). The ports, the interfaces and
their budgets in ns, the register map and the report beat are those of
release 1.5.

Software sees no change. The register map, ID 0x43530101, the report format
and the bin word are those of release 1.5, and the bench holds the bins and
reports bit-identical with the unchanged reference model. The detection takes
154 cycles more a candidate without stalls (2,330 against 2,176, *Block
Specification*, section 14.1), so the workload takes 35,036 cycles in place
of 33,799. Software sees this only as time. At 100 MHz the workload ends
after about 350 us, against about 270 us for release 1.5 at 125 MHz. No
register tells the two releases apart, so these notes name the release.

The abstracts were compared with ``scripts/lef_compare.py``, release 1.5's
hand-off LEF against release 1.6's. It reports them DIFFERENT in 225 items:
the size, the VDD and VSS pins, the obstructions and all 221 signal pins.
Both abstracts hold the same 223 pins with the same directions, uses and
layers, in the same order on the same edges. The obstructions cover the whole
outline on Metal1 to TopMetal1 in both, so they shrink with it. The die is
79.20 um narrower and 56.70 um shorter. All 117 north pins moved 56.70 um south
with the top edge, the report bus 1.44 to 227.52 um east and the sample bus
81.60 to 306.24 um west, so both buses now lie closer to the middle of the
edge. The 104 west pins moved 0.42 to 56.28 um south, and none kept its
place. The VDD straps keep their number, width and x positions. The VSS
straps lose the one at x = 2,728.08 um, which the narrower die no longer
holds, and the north ends of all straps moved from y = 1,985 um to 1,928 um.
The chip's floorplan and its routing to the block are therefore redone.

Inside the block the capture buffers are RM_IHPSG13_1P_1024x32_c2_bm_bist
macros of 416.64 x 336.46 um in place of two-port macros of 685.49 x
385.37 um, and the macros take 1,600,096 um2 in place of 1,848,065 um2. The
capture buffers stay flush with the north edge in its middle (*Block
Specification*, section 7.2). The chip sees the macros only through the
abstract.

No SRAM is clocked ahead of its read registers any more. Release 1.5 clocked
every SRAM about 0.8 ns early from a branch of its own, and release 1.6 feeds
the SRAMs from the core_clk tree like their read registers. The core_clk
latency in the slow model therefore has a narrower range (1.715 to 1.973 ns
against 1.130 to 1.966 ns), and its largest value moved by 0.007 ns.

The table compares the two releases for the chip.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5 (run 25's views)
     - Release 1.6 (run 27's views)
   * - core_clk
     - 125 MHz (8.0 ns)
     - 100 MHz (10 ns)
   * - die
     - 2,782.56 x 1,995.84 um (5,553,545 um2)
     - 2,703.36 x 1,939.14 um (5,242,194 um2)
   * - core
     - 2,762.40 x 1,973.16 um, 522 rows
     - 2,683.20 x 1,916.46 um, 507 rows
   * - capture buffers
     - two-port, 685.49 x 385.37 um
     - single-port, 416.64 x 336.46 um
   * - report bus pins, north (centres)
     - x = 35.04 to 660.96 um
     - x = 36.48 to 888.48 um
   * - sample bus pins, north (centres)
     - x = 2,123.52 to 2,746.08 um
     - x = 1,817.28 to 2,664.48 um
   * - west pins (centres)
     - y = 909.72 to 1,959.30 um
     - y = 909.30 to 1,903.02 um
   * - supply straps, TopMetal1, 4 um at a 100 um pitch
     - 27 VDD (x = 78.08 to 2,678.08 um), 28 VSS (x = 28.08 to 2,728.08 um),
       y = 11 to 1,985 um
     - 27 VDD (x = 78.08 to 2,678.08 um), 27 VSS (x = 28.08 to 2,628.08 um),
       y = 11 to 1,928 um
   * - core_clk latency in the slow model
     - 1.130 to 1.966 ns
     - 1.715 to 1.973 ns
   * - pclk latency in the slow model
     - 0.804 to 0.860 ns
     - 0.757 to 0.844 ns
   * - s_axis_sample_tready clock-to-output, slow model
     - 3.118 ns
     - 3.156 ns
   * - report outputs, worst clock-to-output, slow model
     - 2.850 ns
     - 3.072 ns
   * - APB inputs, worst setup arc, slow model
     - 5.036 ns
     - 5.277 ns
   * - smallest setup slack of the read-back, slow
     - 1.793 ns at 8.0 ns (m_axis_report_tready)
     - 2.922 ns at 10 ns (m_axis_report_tready)
   * - power on the workload, typical (sign-off)
     - 26.73 mW at 8.0 ns
     - 19.12 mW at 10 ns
   * - utilization (decap and fill left out)
     - 51.82%
     - 52.05%
   * - placed and routed cells
     - 52,842, of which 1,635 spares
     - 57,096, of which 1,620 spares
   * - workload cycles (limit 50,000)
     - 33,799
     - 35,036

A chip whose clock tree balanced the block's internal latency took release
1.6's figures in place of release 1.5's.

13.1 Base for metal-only fixes
------------------------------

The base holds 108 spare clusters with 1,620 spare instances (216 flops and
108 clock gates among them) and 35,917 decap cells of 435,578 um2. Of the
100 core_clk clusters, 87 lie on the grid, 11 were added for reach and 2
sit beside units, and 8 clusters are on pclk. Every row site lies within
about 150 um of a cluster (148.8 um at the farthest sampled site). Each
cluster holds the cells of release 1.5's clusters with their clock gate
(section 12.1), and a fix takes its cells as for release 1.5. Such a fix is
judged by sign-off's frozen check against release 1.6's database or DEF,
which the hand-off keeps for that purpose.

14 Changes from release 1.6
===========================

Release 1.7 is release 1.6's design laid out again for a strip under the
neighbouring DSP block, as a new base in which every mask changes. Its outline
of about 2:1 meets the strip's limits on height and aspect (section 1 and
*Block Specification*, section 7.1). The RTL is release 1.6's, and the
synthesized netlist is byte-identical with release 1.6's and proved equal to
it. The ports, the interfaces and their budgets in ns, the register map and
the report beat are those of release 1.6, and core_clk still runs at 100 MHz.

Software sees no change. The register map, ID 0x43530101, the function and the
cycle counts are those of release 1.6, and the workload still takes 35,036
cycles. No register tells the two releases apart, so these notes name the
release.

The abstracts were compared with ``scripts/lef_compare.py``, release 1.6's
hand-off LEF against release 1.7's. It reports them DIFFERENT in 225 items:
the size, the VDD and VSS pins, the obstructions and all 221 signal pins. Both
abstracts hold the same 223 pins with the same directions, uses, layers and
shapes, in the same order on the same edges. The die is 526.56 um wider and
313.74 um shorter. The obstructions cover the whole outline on Metal1 to
TopMetal1 in both, so they now measure 3,229.92 x 1,625.40 um.

All 117 north pins moved 313.74 um south with the top edge. The report bus
moved 1.92 to 261.60 um east and the sample bus 265.92 to 524.16 um east, so
the pitch along the edge grew on the report bus (16.80 or 17.28 um, against
12.48 or 12.96 um) and on the sample bus (22.56 um, against 17.28 or 17.76
um). The 104 west pins moved 1.26 to 312.48 um south, at a pitch of 6.30 or
6.72 um in place of 9.24 or 9.66 um. They take the span between 20 um above
the second macro row (904.56 um) and 20 um below the core's top (1,594.06 um),
with centres from y = 908.04 to 1,590.54 um. No pin kept its place.

The supply straps keep their width of 4 um, their pitch of 100 um and the x
positions of release 1.6's 27 straps of each net. Five more straps of each net
lie east of those on the wider die, VDD at x = 2,778.08 to 3,178.08 um and VSS
at x = 2,728.08 to 3,128.08 um, so each net has 32. The north ends of all
straps moved from y = 1,928 um to 1,614 um. The chip's floorplan, its supply
connection and its routing to the block are therefore redone.

The timing views keep release 1.6's interface. The three Liberty views hold
the same pins with the same directions and the same arcs by pin, related pin
and timing type as release 1.6's, at every corner. The constraints by mode
hold release 1.6's port budgets, and their reference pins name leaf clock pins
of release 1.7's netlist. The clock latency in the models moved with the new
tree (section 6).

Inside the block every macro moved with the outline (section 1.1), and the
capture buffers stay flush with the north edge in its middle. The chip sees
the macros only through the abstract.

The table compares the two releases for the chip.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.6 (run 27's views)
     - Release 1.7 (run 29's views)
   * - die
     - 2,703.36 x 1,939.14 um (5,242,194 um2)
     - 3,229.92 x 1,625.40 um (5,249,912 um2)
   * - core
     - 2,683.20 x 1,916.46 um, 507 rows
     - 3,209.76 x 1,602.72 um, 424 rows
   * - report bus pins, north (centres)
     - x = 36.48 to 888.48 um
     - x = 38.40 to 1,150.08 um
   * - sample bus pins, north (centres)
     - x = 1,817.28 to 2,664.48 um
     - x = 2,083.20 to 3,188.64 um
   * - west pins (centres)
     - y = 909.30 to 1,903.02 um
     - y = 908.04 to 1,590.54 um
   * - supply straps, TopMetal1, 4 um at a 100 um pitch
     - 27 VDD (x = 78.08 to 2,678.08 um), 27 VSS (x = 28.08 to 2,628.08 um),
       y = 11 to 1,928 um
     - 32 VDD (x = 78.08 to 3,178.08 um), 32 VSS (x = 28.08 to 3,128.08 um),
       y = 11 to 1,614 um
   * - core_clk latency in the slow model
     - 1.715 to 1.973 ns
     - 1.835 to 2.026 ns
   * - pclk latency in the slow model
     - 0.757 to 0.844 ns
     - 0.894 to 0.968 ns
   * - core_clk minimum period in the slow model
     - 8.694 ns
     - 8.546 ns
   * - s_axis_sample_tready clock-to-output, slow model
     - 3.156 ns
     - 3.504 ns
   * - report outputs, worst clock-to-output, slow model
     - 3.072 ns
     - 2.880 ns
   * - APB inputs, worst setup arc, slow model
     - 5.277 ns
     - 4.703 ns
   * - smallest setup slack of the read-back, slow
     - 2.922 ns at 10 ns (m_axis_report_tready)
     - 2.905 ns at 10 ns (m_axis_report_tready)
   * - static IR drop, VDD and VSS (sign-off)
     - 0.0485%, 0.0777%
     - 0.0977%, 0.0314%
   * - power on the workload, typical (sign-off)
     - 19.12 mW at 10 ns
     - 19.18 mW at 10 ns
   * - utilization (decap and fill left out)
     - 52.05%
     - 52.08%
   * - placed and routed cells
     - 57,096, of which 1,620 spares
     - 57,307, of which 1,560 spares
   * - workload cycles (limit 50,000)
     - 35,036
     - 35,036

A chip whose clock tree balances the block's internal latency takes the
figures of section 6 in place of release 1.6's.

14.1 Base for metal-only fixes
------------------------------

The base holds 104 spare clusters with 1,560 spare instances (208 flops and
104 clock gates among them) and 35,693 decap cells of 435,177 um2. Of the 96
core_clk clusters, 86 lie on the grid, 8 were added for reach and 2 sit beside
units, and 8 clusters are on pclk. The same grid pitch gives fewer clusters on
the wider and lower core. Every row site lies within about 150 um of a cluster
(149.0 um at the farthest of 29,354 sampled sites). Each cluster holds the
cells of release 1.6's clusters with their clock gate (section 12.1), and a
fix takes its cells as for release 1.6. Such a fix is judged by sign-off's
frozen check against release 1.7's database or DEF, which the hand-off keeps
for that purpose.
15 Release 1.8: two configurations
==================================

Release 1.8 builds the block in two configurations from one source tree
(*Block Specification*, section 16). The table gives each with its views.

.. list-table::
   :header-rows: 1

   * - Item
     - Drive-test block
     - Lower-cost block
   * - configuration (CONFIG)
     - cell_searcher, the default
     - cell_searcher_lowcost
   * - design
     - release 1.5's function and RTL at 10 ns
     - release 1.7
   * - capture buffers
     - two-port RM_IHPSG13_2P_1024x32_c2_bm_bist
     - single-port RM_IHPSG13_1P_1024x32_c2_bm_bist
   * - die
     - 2,775.36 x 1,995.84 um (5,539,175 um2)
     - 3,229.92 x 1,625.40 um (5,249,912 um2)
   * - hand-off
     - build/cell_searcher/handoff
     - build/cell_searcher_lowcost/handoff
   * - integration notes
     - section 15.1
     - sections 1 to 7 and 15.2

``make handoff`` with CONFIG set builds one configuration's views. Both
hand-offs hold the 16 views of section 6 under the same file names, and both
abstracts name the macro cell_searcher, so a chip takes the views of one
configuration. Software sees release 1.4's function in both, with the rule
for a START after an ABORT of section 16, and ID reads 0x43530101. No register tells the configurations apart, so these notes name
the configuration.

15.1 Drive-test block
---------------------

The drive-test block is release 1.5's design closed with core_clk at
100 MHz (10 ns) in place of 125 MHz. Its synthesized netlist is the one that
release 1.5's RTL gives at 10 ns, byte-identical and proved equal by the
equivalence checker (28,122 of 28,122 compare points, run 30). It has release
1.5's ports, pin order, pin edges and layers, interfaces, budgets in ns,
register map and report beat. The figures of this section are read from the
layout and views of run 30, built in the working tree.

The outline is a rectangle of aspect 1.391 with the long edge north, sized
for 52% utilization of the routed core and derived from the first routed
design at 10 ns (*Block Specification*, section 16.5). It is held under the
die-area ceiling of 5,560,000 um2, with its width over its height between
1.36 and 1.44. The table gives the outline as the LEF and DEF hold it.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die (LEF SIZE)
     - 2,775.36 x 1,995.84 um (5,539,175 um2)
   * - core
     - 2,755.20 x 1,973.16 um from (10.08, 11.34), 522 rows
   * - macros
     - 1.848 mm2 (five 784.48 x 336.46 um, two 685.49 x 385.37 um)
   * - utilization of the routed core
     - 51.97% (decap and fill left out)
   * - signal layers
     - Metal1 to Metal5
   * - supply pins
     - VDD and VSS straps on TopMetal1, vertical
   * - TopMetal2
     - free for the chip

The layout holds 52,744 placed and routed standard cells, 1,635 spare cells
of 30,654 um2 among them. The table gives each SRAM as the DEF places it, in
um from the die's lower-left corner, with the orientations of section 1.1.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Orientation
     - x0, y0
     - x1, y1
   * - u_bins.u_bank_0.u_sram
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - FS
     - 170.88, 11.34
     - 955.36, 347.80
   * - u_bins.u_bank_1.u_sram
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - FS
     - 995.52, 11.34
     - 1,780.00, 347.80
   * - u_bins.u_bank_2.u_sram
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - FS
     - 1,820.16, 11.34
     - 2,604.64, 347.80
   * - u_bins.u_bank_3.u_sram
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - N
     - 405.60, 548.10
     - 1,190.08, 884.56
   * - u_bins.u_bank_4.u_sram
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - N
     - 1,585.44, 548.10
     - 2,369.92, 884.56
   * - u_capture_ram_0.u_sram
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - N
     - 682.08, 1,599.13
     - 1,367.57, 1,984.50
   * - u_capture_ram_1.u_sram
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - N
     - 1,407.84, 1,599.13
     - 2,093.33, 1,984.50

The capture buffers stand flush with the core's north edge in its middle,
the report pins west of them and the sample pins east of them, as in release
1.5.

The abstract was compared with release 1.5's hand-off LEF (run 25's views of
commit 8ee7ce2). The comparison reports them DIFFERENT in 117 items. The die
is 7.20 um narrower at the same height, and the supply straps and the
obstructions, which cover the outline, changed with it. Of the 117 north
pins, 114 moved, and the 104 west pins kept their places (centres y =
909.72 to 1,959.30 um). Both abstracts hold the same 221 signal pins and VDD
and VSS, with the same names, on the same edges, in the same order along
each edge and on the same layers.

The block is timed with core_clk at 10 ns and pclk at 20 ns in the
functional mode and both clocks at 40 ns in the shift mode, with the port
budgets of section 3. A chip may clock it slower but not faster. Every SRAM
is a sink of the core_clk tree like its read registers, with no clock
advance. The LEF and the three Liberty views were read back as a macro under
a generated top netlist at the slow, typical and fast corners, with core_clk
at 10 ns and pclk at 20 ns (``make integration-read``). All six interface
groups meet their budgets at every corner. The smallest setup slack is
2.914 ns (m_axis_report_tready, slow) and the smallest hold slack 0.236 ns
(sample inputs, fast).

Sign-off of the layout gives the worst slack in the table (run 30).

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - slow
     - +1.368 ns (functional), +18.141 ns (shift)
     -
   * - typical
     - +3.466 ns (functional)
     -
   * - fast
     - +4.081 ns (functional)
     - +0.040 ns in both modes

Sign-off's static IR drop is 0.043% on VDD and 0.031% on VSS, against the
block's share of 3% per rail.

Every flop is a scan flop, the 218 spare flops included. Chains 0 to 6 are
on core_clk (1,140 or 1,141 flops each) and chain 7 on pclk (504 flops).
The base for metal-only fixes holds 109 spare clusters (91 on the core_clk
grid, 8 added for reach, 2 beside units and 8 on pclk) with 1,635 spare
instances, all free. Each cluster holds the cells of release 1.5's clusters
with their clock gate (section 12.1), and a fix takes its cells as for
release 1.5. Such a fix is judged by sign-off's frozen check against the
drive-test block's database or DEF, which its hand-off keeps.

The table compares the drive-test block for the chip with releases 1.4 and
1.5. Release 1.4's abstract is EQUAL to release 1.3's (section 11).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4
     - Release 1.5 (run 25's views)
     - Drive-test block (run 30's views)
   * - core_clk
     - 100 MHz (10 ns)
     - 125 MHz (8.0 ns)
     - 100 MHz (10 ns)
   * - die
     - 2,761.44 x 1,980.72 um (5,469,639 um2)
     - 2,782.56 x 1,995.84 um (5,553,545 um2)
     - 2,775.36 x 1,995.84 um (5,539,175 um2)
   * - core
     - 2,741.28 x 1,958.04 um, 518 rows
     - 2,762.40 x 1,973.16 um, 522 rows
     - 2,755.20 x 1,973.16 um, 522 rows
   * - north pins
     - report bus x = 34.56 to 650.88 um, sample bus x = 2,112.96 to
       2,724.96 um
     - report bus x = 35.04 to 660.96 um, sample bus x = 2,123.52 to
       2,746.08 um
     - 114 of the 117 moved against release 1.5
   * - west pins (centres)
     - y = 909.72 to 1,944.18 um
     - y = 909.72 to 1,959.30 um
     - y = 909.72 to 1,959.30 um
   * - SRAM clocks
     - from the core_clk tree
     - about 0.8 ns ahead of the read registers
     - from the core_clk tree
   * - smallest setup slack of the read-back, slow
     - (not listed)
     - 1.793 ns at 8.0 ns (m_axis_report_tready)
     - 2.914 ns at 10 ns (m_axis_report_tready)
   * - utilization (decap and fill left out)
     - 52.44%
     - 51.82%
     - 51.97%
   * - placed and routed cells
     - 52,181, of which 1,498 spares
     - 52,842, of which 1,635 spares
     - 52,744, of which 1,635 spares
   * - workload cycles (limit 50,000)
     - 33,799
     - 33,799
     - 33,799

A chip team coming from release 1.5 sets core_clk to 10 ns in place of
8.0 ns, since the block is timed at 10 ns alone, and takes the new abstract
and timing views. Its floorplan takes the narrower die, and its routing to
the north pins and its connection to the supply straps are redone. The west
connections can stay. Software sees no change, and the workload takes the
same 33,799 cycles, which end after about 340 us at 100 MHz against about
270 us at 125 MHz.

A chip team coming from release 1.3 or 1.4 keeps core_clk at 10 ns and
takes the new abstract and timing views. Release 1.5's outline already
differed from release 1.3's in 222 items (section 12), and this one differs
again, so the chip's floorplan, its routing to the block and its supply
connection are redone. Software sees release 1.4's function, ID 0x43530101
with the ABORTED interrupt (section 11), which is new only to a chip coming
from release 1.3, and STATUS shows PHASE 3 sooner after the core enters it,
as from release 1.5 (section 12). The drive-test block is a new base in
which every mask changes, so a metal-only fix of release 1.3's base does not
carry over.

15.2 Lower-cost block
---------------------

In release 1.8 the lower-cost block is release 1.7 unchanged. Its synthesized netlist is
byte-identical with release 1.7's and proved equal to it (31,148 of 31,148
compare points), and its flow gives release 1.7's final DEF. The table gives
its hand-off views against release 1.7's (run 29's clean clone of commit
60c693a), as compared in run 30.

.. list-table::
   :header-rows: 1

   * - View
     - Against release 1.7's
   * - cell_searcher.lef
     - EQUAL
   * - cell_searcher.gds
     - EQUAL (same cells, instances and shapes)
   * - cell_searcher.def
     - byte-identical (SHA-256 f5356246...)
   * - every other view of section 6
     - byte-identical

Sections 1 to 7 therefore held for the lower-cost block of release 1.8 as
written, with the figures of run 29. Its views are built with
CONFIG=cell_searcher_lowcost into build/cell_searcher_lowcost/handoff, whose
manifest names the commit that built it.

16 Changes from release 1.8
===========================

Release 1.9 makes two changes to both configurations and lays each out
again with release 1.8's outline, macro places, spare grid and flow. Nothing
else in the design changes: release 1.8's sources with release 1.9's
register file synthesize to netlists byte-identical with release 1.9's.

- A START written after an ABORT no longer waits on the report stream. It
  waits at most 24 core_clk plus 26 pclk periods for the first status
  snapshot after the ABORT's handshake, and ends with PSLVERR if the aborted
  search is still closing its packet (*ARCATA-SRCH Cell Searcher:
  Interface*, section 6.1). Before, a report sink that held TREADY low held
  that START, and with it the APB bus, for as long as it stalled.
- The report bus ends m_axis_report_tdata[63], m_axis_report_tlast,
  m_axis_report_tvalid, m_axis_report_tready, west to east, so TLAST lies
  with the data and the handshake at the bus's east end (section 2).

A driver that writes START right after ABORT must accept PSLVERR on it and
write START again once STATUS shows BUSY = 0, or wait for irq with
IRQ_ENABLE[1] set. Nothing else changes for software.

``scripts/lef_compare.py`` finds each configuration's abstract DIFFERENT from
release 1.8's in three items, the pins m_axis_report_tlast, tvalid and
tready, which trade places on Metal4 along the north edge. The size, the
supply pins, the obstructions and the other 220 signal pins are equal. The
table gives the three pins' centres, in um from the die's lower-left corner.

.. list-table::
   :header-rows: 1

   * - Pin
     - Drive-test block x
     - Lower-cost block x
   * - m_axis_report_tlast
     - 638.40 (release 1.8: 657.60)
     - 1,116.48 (1,150.08)
   * - m_axis_report_tvalid
     - 648.00 (638.40)
     - 1,133.28 (1,116.48)
   * - m_axis_report_tready
     - 657.60 (648.00)
     - 1,150.08 (1,133.28)

A chip that placed release 1.8 keeps the block's place and supply
connection and reroutes the three report nets at the north edge. Every
mask of the block changes with the new layout, so a metal-only fix of
release 1.8 does not carry over.

The table gives release 1.9's figures, sign-off's in run 32 unless another
source is named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Drive-test block
     - Lower-cost block
   * - setup slack at slow, functional mode
     - +1.362 ns
     - +1.626 ns
   * - hold slack at fast, both modes
     - +0.069 ns
     - +0.040 ns
   * - power on the workload, typical corner
     - 21.17 mW
     - 18.96 mW
   * - static IR drop, VDD and VSS
     - 0.121%, 0.039%
     - 0.057%, 0.076%
   * - cells routed, spares among them
     - 53,024, 1,620
     - 57,600, 1,545
   * - utilization of the routed core
     - 51.99%
     - 52.19%
   * - hand-off read back as a macro, smallest setup and hold slack
     - 2.761 ns (m_axis_report_tready, slow), 0.217 ns (sample inputs,
       fast)
     - 3.092 ns (m_axis_report_tready, slow), 0.179 ns (sample inputs,
       fast)

17 Changes from release 1.9
===========================

Release 1.10 makes one change to both configurations and lays each out
again with release 1.9's outline, macro places, pins, spare grid and flow.
Nothing else in the design changes: release 1.9's sources with release
1.10's register file, search control and top synthesize to netlists
byte-identical with release 1.10's.

- A START that the core takes right after a search completes, before any
  status snapshot has shown DONE, no longer loses that search's
  interrupt: IRQ_STATUS[0] is set, and irq rises with IRQ_ENABLE[0] = 1,
  before the START completes (*ARCATA-SRCH Cell Searcher: Interface*,
  section 5). STATUS never shows that search's DONE, since the START has
  cleared it.

A driver that takes DONE from irq or IRQ_STATUS needs no change, and one
that polls STATUS for DONE before it writes the next START sees no change.
The START's wait states and every other access are as before.

``scripts/lef_compare.py`` finds each configuration's abstract EQUAL to
release 1.9's in outline, pins and obstructions, so a chip that placed
release 1.9 keeps the block's place, pins and supply connection. Every mask
of the block changes with the new layout, so a metal-only fix of release
1.9 does not carry over.

The table gives release 1.10's figures, sign-off's in run 33 unless another
source is named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Drive-test block
     - Lower-cost block
   * - setup slack at slow, functional mode
     - +1.456 ns
     - +1.469 ns
   * - hold slack at fast, both modes
     - +0.069 ns
     - +0.064 ns
   * - power on the workload, typical corner
     - 21.08 mW
     - 19.51 mW
   * - static IR drop, VDD and VSS
     - 0.059%, 0.039%
     - 0.065%, 0.067%
   * - cells routed, spares among them
     - 52,658, 1,635
     - 58,439, 1,545
   * - utilization of the routed core
     - 51.95%
     - 52.32%
   * - hand-off read back as a macro, smallest setup and hold slack
     - 2.993 ns (m_axis_report_tready, slow), 0.216 ns (sample inputs,
       fast)
     - 2.734 ns (m_axis_report_tready, slow), 0.216 ns (sample inputs,
       fast)
