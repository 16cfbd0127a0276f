.. ============================================================================
.. bank_map.rst        Bin bank map, workload cycles and bin-update latency
.. ============================================================================

=====================================================
ARCATA-SRCH Cell Searcher: Bin Bank Map and Figures
=====================================================

The block keeps the 64-bit bins of 4,800 timing positions in five
RM_IHPSG13_1P_1024x64_c2_bm_bist single-port banks. It runs core_clk at
125 MHz with 12 correlator lanes: this note belongs to release 1.5, the
125 MHz speed grade of release 1.4's function, as built by run 25. Releases
1.2 to 1.4 ran core_clk at 100 MHz. The bank map and the bin-update pipeline
are those of releases 1.0 to 1.4. The banks stand in the same rows as
before, on the outline derived again for release 1.5 (core 2,762.40 x
1,973.16 um, die 2,782.56 x 1,995.84 um), and each bank is clocked about
0.8 ns ahead of its read register (*Block Specification*, section 6.2). The kit's 2048x64
single-port macro is withdrawn and the flow refuses a design that names it,
so the bins sit in five 1024x64 banks instead of three 2048x64 banks. This
note gives the bank map, the banks' places in the release layout, and how the
bench measured the workload cycles and the bin-update latency.

1 Bank map
==========

Position p selects bank p[12:10] and address p[9:0]. The bin accumulator
decodes p[12:10] into a one-hot enable of five banks for the update read, the
update write and the APB bin read alike, and each bank wrapper passes the
10-bit address to its macro unchanged. Codes 5 to 7 enable no bank, and no
position reaches them. The table gives the positions that each bank holds.

.. list-table::
   :header-rows: 1

   * - Bank
     - Positions
     - Addresses written by a search
   * - 0
     - 0 to 1,023
     - 0 to 1,023
   * - 1
     - 1,024 to 2,047
     - 0 to 1,023
   * - 2
     - 2,048 to 3,071
     - 0 to 1,023
   * - 3
     - 3,072 to 4,095
     - 0 to 1,023
   * - 4
     - 4,096 to 4,799, the last 704
     - 0 to 703; 704 to 1,023 are never written or read

Software never sees a bank. BIN_ADDR takes a position, BIN_ADDR above 4,799
ends the read with PSLVERR, and a report beat carries a position, never a bank
or an address. The register map (*ARCATA-SRCH Cell Searcher: Interface*,
section 5), the report beat (*ARCATA-SRCH Cell Searcher: Interface*, section
4) and the five-cycle bin update (*Block Specification*, section 4.2) are
therefore unchanged by the move to five banks.

2 Placement
===========

The table gives each bank as the released DEF places it, on the outline of
release 1.5. Coordinates are in um from the die's
lower-left corner, and each bank is 784.48 x 336.46 um. Orientations use the
DEF names: N is the macro as drawn, pins on its south edge, and FS is N
mirrored about the x axis, pins north. The flow script and its floorplan
report call the same two R0 and MX.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - x0, y0
     - x1, y1
   * - u_bins.u_bank_0.u_sram
     - FS
     - 174.72, 11.34
     - 959.20, 347.80
   * - u_bins.u_bank_1.u_sram
     - FS
     - 999.36, 11.34
     - 1,783.84, 347.80
   * - u_bins.u_bank_2.u_sram
     - FS
     - 1,824.00, 11.34
     - 2,608.48, 347.80
   * - u_bins.u_bank_3.u_sram
     - N
     - 408.00, 548.10
     - 1,192.48, 884.56
   * - u_bins.u_bank_4.u_sram
     - N
     - 1,590.24, 548.10
     - 2,374.72, 884.56

Banks 0 to 2 stand on the core's south edge, 40.16 um apart, facing the bin
channel of 200.30 um above them. Banks 3 and 4 face it from the second row.
The floorplan check of the routed design requires more than 300 um free at
each end of the second row and between its banks. Release 1.2 placed banks 0
to 2 from x = 164.16 um and banks 3 and 4 at x = 400.80 and 1,576.32 um on
its outline, which releases 1.3 and 1.4 kept. Release 1.1 had the same rows
on its wider outline
(banks 0 to 2 from x = 169.44 um, banks 3 and 4 at x = 404.16 and
1,583.04 um), and release 1.0 on a wider one still (banks 0 to 2 from
x = 216.96 um, banks 3 and 4 at x = 435.84 and 1,646.40 um).

3 Workload cycles
=================

The workload case has W0 = 200, WL = 64 and A = 1, with two half-frames of
samples (19,200) carrying four cells. The bench offers a sample on every cycle
that TREADY allows and always accepts report beats, at core_clk 8.0 ns and pclk
20 ns. It counts core_clk cycles from the acceptance of the case's first
sample after START to the acceptance of the eighth report beat.

The expected bins and report beats are those that the reference model wrote
into the case's files. The bench compares all 64 bits of every bin write at
its SRAM model (address p[9:0], one value of p[12:10] per bank, WL x A
writes), of every window bin read back over APB after accumulation, of every
report beat as accepted, with TLAST on the eighth alone, and of the eight
RESULT registers. An unknown bit counts as a difference, and any difference
fails the run. The table gives the figures of sign-off of the release layout
beside those of release 1.1 (run 18) and release 1.0 (run 11).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.0 (run 11)
     - Release 1.1 (run 18, RTL bench)
     - Release 1.5 (run 25, RTL bench)
   * - workload cycles
     - at most 50,000
     - 29,959
     - 33,799
     - 33,799
   * - bins and report beats against the model
     - bit-identical
     - identical in all eleven bench runs
     - identical in all twelve bench runs
     - identical in eleven runs; the abort run stops on its listed miss in
       the irq latency loop

The workload takes 3,840 cycles more in release 1.1, 480 for each of the
eight candidates, in the detector's searches (*Block Specification*, section
4.5). The clock gates and the window shift of release 1.2 and the
combiner's second stage of release 1.5 leave the count unchanged. No layout enters the RTL bench, so the outline does not alter
these figures.

4 Bin-update latency
====================

The bench sees the banks only through its own model of the bin macro, which
the sign-off configuration puts in place of the kit's view. The model logs
the clock edge of every read and write. A write is paired with the latest read
of its word, and its latency is the cycles from that read to the write plus
one, the cycle by which the RTL's read follows the energy register. The RTL
reads at edge 1 and writes at edge 5, so an update counts 5 against the limit
of 5. A run fails if an update takes longer or a write has no read before it.
The table lists the views that ran the bench in sign-off of the release
layout.

.. list-table::
   :header-rows: 1

   * - View
     - What ran
     - Bin-update figure
   * - RTL
     - twelve bench runs
     - 5 cycles in every run that writes bins, recorded and held to the
       limit by sign-off
   * - synthesized netlist and final netlist
     - the same twelve runs, each from three random and one all-ones initial
       state, zero delay
     - every run but the abort run passed (release 1.5), so no update
       exceeded 5 cycles there; sign-off records pass or fail only

Two points rest on the behavioural model rather than the macro. The latency is counted at the edge
where the model samples MEN and WEN, so the macro's own access time (DOUT
7.17 to 7.58 ns after the edge at the slow corner) is not in the figure. Static timing
covers it (*Block Specification*, section 6.2). The bins compared were stored
and returned by the model, and the bench does not simulate the kit's view of
the bin macro. The one cycle from the energy register to the read is taken from
the RTL, not observed by the bench.
