.. ============================================================================
.. interface.rst        Ports, registers, streams and resets
.. ============================================================================

=========================================
ARCATA-SRCH Cell Searcher: Interface
=========================================

1 Ports
=======

The block has the ports below. Every output comes from a register, and no path
runs from an input port to an output port.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - core_clk
     - in
     - 1
     -
     - core clock, 125 MHz (release 1.4 and earlier: 100 MHz)
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously, released through a synchronizer
   * - pclk
     - in
     - 1
     -
     - register bus clock, 50 MHz, asynchronous to core_clk
   * - presetn
     - in
     - 1
     - async
     - register bus reset, active low, asserted asynchronously, released through a synchronizer
   * - s_axis_sample_tdata
     - in
     - 48
     - core_clk
     - sample word (section 3)
   * - s_axis_sample_tvalid
     - in
     - 1
     - core_clk
     - sample valid
   * - s_axis_sample_tready
     - out
     - 1
     - core_clk
     - sample ready
   * - m_axis_report_tdata
     - out
     - 64
     - core_clk
     - report beat (section 4)
   * - m_axis_report_tvalid
     - out
     - 1
     - core_clk
     - report valid
   * - m_axis_report_tready
     - in
     - 1
     - core_clk
     - report ready
   * - m_axis_report_tlast
     - out
     - 1
     - core_clk
     - last beat of a search's packet
   * - apb_paddr
     - in
     - 12
     - pclk
     - byte address; bits [1:0] are ignored
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - pclk
     - APB3 control
   * - apb_pwdata
     - in
     - 32
     - pclk
     - write data
   * - apb_prdata
     - out
     - 32
     - pclk
     - read data
   * - apb_pready
     - out
     - 1
     - pclk
     - access complete
   * - apb_pslverr
     - out
     - 1
     - pclk
     - access error, valid with PREADY
   * - irq
     - out
     - 1
     - pclk
     - level interrupt, IRQ_STATUS and IRQ_ENABLE
   * - test_mode
     - in
     - 1
     - static
     - test mode: bypasses reset synchronizers, holds the SRAMs disabled
   * - scan_en
     - in
     - 1
     - static
     - scan shift enable, also the clock gates' test enable
   * - scan_in
     - in
     - 8
     - shift
     - scan chain inputs, chains 0 to 6 on core_clk, chain 7 on pclk
   * - scan_out
     - out
     - 8
     - shift
     - scan chain outputs (driven low in the RTL, connected when chains are stitched)

2 Streams
=========

Both streams follow AXI4-Stream. A transfer happens on a rising core_clk edge
with TVALID and TREADY high. TVALID, once high, is held with its data until the
transfer. The sample stream has a two-entry skid buffer, so its TREADY comes
from a register. The report stream sends from one output register, so TVALID,
TDATA and TLAST come from registers, and its TREADY reaches only that
register's load enable. No path runs from an input port to an output port.

The sample stream is always accepted while the core is out of reset, except
while a correlation, the capture hold at sample F or a multi-slot capture
write holds TREADY low (*Block Specification*, sections 2.2 and 3.7). Between searches
samples are accepted and discarded.

The report stream sends one packet of eight beats for each completed search.
TVALID may stay low between beats. Back-pressure on TREADY delays the packet
and the end of the search, and has no other effect.

3 Sample word
=============

The sample word is laid out as follows, two's complement.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [11:0]
     - antenna 0 I
   * - [23:12]
     - antenna 0 Q
   * - [35:24]
     - antenna 1 I
   * - [47:36]
     - antenna 1 Q

4 Report beat
=============

Each beat describes one candidate. The fields are listed below.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [2:0]
     - RANK
     - candidate rank, 0 for the strongest PSS energy
   * - [15:3]
     - POSITION
     - position p, 0 to 4,799
   * - [17:16]
     - NID2
     - N_ID_2: 0, 1, 2 for roots 25, 29, 34
   * - [20:18]
     - OFFSET
     - offset index 0 to 6 for -22.5 kHz to +22.5 kHz in 7.5 kHz steps
   * - [36:21]
     - ENERGY
     - accumulated PSS energy (bin value)
   * - [44:37]
     - NID1
     - N_ID_1, 0 to 167, 0 when not valid
   * - [45]
     - SUBFRAME
     - 0: the PSS at sample 2p + w of half-frame 0 is in subframe 0; 1: in subframe 5
   * - [61:46]
     - METRIC
     - SSS metric, usat16(M_o >> SSS_SHIFT)
   * - [62]
     - reserved
     - 0
   * - [63]
     - VALID
     - 1 when the m-sequence pair decoded to an N_ID_1

A packet that ABORT closes (section 7.3) carries beats with every bit zero
except TLAST on the eighth.

5 Registers
===========

Registers are 32 bits wide at word addresses. Unused bits read 0 and ignore
writes. An access to an address not listed completes with PSLVERR and has no
effect. Accesses that need no core data complete with one PREADY in the access
phase (no wait state). PRDATA changes only in a cycle in which PREADY is high,
so it holds its last value during wait states and between accesses.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x43530101
     - block identifier and version (release 1.3 and earlier: 0x43530100)
   * - 0x004
     - CTRL
     - WO
     - 0
     - [0] START, [1] ABORT; reads 0
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] BUSY, [1] DONE, [2] ABORTED, [3] CORE_RESET, [6:4] PHASE
   * - 0x00C
     - WIN_START
     - RW
     - 0
     - [12:0] W0
   * - 0x010
     - WIN_LEN
     - RW
     - 64
     - [12:0] WL
   * - 0x014
     - ACCUM
     - RW
     - 1
     - [4:0] A
   * - 0x018
     - QSHIFT
     - RW
     - 0
     - [2:0] quantizer shift, 0 to 6
   * - 0x01C
     - ESHIFT
     - RW
     - 16
     - [4:0] energy shift
   * - 0x020
     - SSS_SHIFT
     - RW
     - 16
     - [4:0] SSS metric shift
   * - 0x024
     - IRQ_ENABLE
     - RW
     - 0
     - [0] DONE, [1] ABORTED
   * - 0x028
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] DONE, set when a search completes; [1] ABORTED, set when a
       search ends by ABORT
   * - 0x030
     - BIN_ADDR
     - RW
     - 0
     - [12:0] position of the bin to read
   * - 0x034
     - BIN_DATA_LO
     - RO
     - 0
     - bin word [31:0]; a read fetches the bin (section 6.2)
   * - 0x038
     - BIN_DATA_HI
     - RO
     - 0
     - bin word [63:32] of the last BIN_DATA_LO read
   * - 0x040 + 8k
     - RESULT_LO k
     - RO
     - 0
     - report beat [31:0] of rank k (k = 0 to 7); a read fetches the beat
   * - 0x044 + 8k
     - RESULT_HI k
     - RO
     - 0
     - report beat [63:32] of the last RESULT_LO k read

PHASE is 0 idle, 1 accumulate, 2 rank, 3 capture, 4 detect, 5 report.
BUSY is 1 from the search's start to its end. DONE is set when the eighth
report beat has been accepted and cleared when the next START is taken.
ABORTED is set when a search ends by ABORT and cleared by START. CORE_RESET
is 1 while the core is in reset as seen from pclk.

The low byte of ID counts metal revisions of version 1. Releases 1.4 and 1.5
read 0x43530101. Release 1.5 is the same function at 125 MHz, and ID does not
tell the two apart; the hand-off's notes name the speed grade.

The pclk side keeps a view of STATUS that a loop of status snapshots renews
about every 8 to 9 pclk cycles. PHASE 3 also reaches the pclk side through a
level of its own: while the view shows BUSY and a phase below 3, a STATUS
read shows PHASE 3 once the core has entered it, within 48 ns of that core
edge and 108 ns to the end of a read that polls every two pclk cycles
(release 1.4: through the snapshot loop alone, 120 to 310 ns). IRQ_STATUS[0] is set by the snapshot that
first shows DONE, and IRQ_STATUS[1] by the one that first shows ABORTED, so
each is set once for every search that ends that way. A write of 1 to an
IRQ_STATUS bit clears it. A set and a clearing write in the same cycle leave
the bit set. A search lost to core_rst_n ends with neither DONE nor ABORTED
and sets nothing.

``irq`` is high while IRQ_STATUS[n] and IRQ_ENABLE[n] are both 1 for some n.
It comes from a register, so it rises and falls one pclk cycle after the
bits. It rises exactly one pclk cycle after DONE or ABORTED reaches the pclk
view, the same for both bits, which is one cycle after the edge from which a
STATUS read shows it. Release 1.3 had bit 0 alone and read ID as 0x43530100.

6 Access rules
==============

6.1 Configuration and START
---------------------------

WIN_START, WIN_LEN, ACCUM, QSHIFT, ESHIFT and SSS_SHIFT may be written at any
time. A write of START copies them into a start register that presetn does
not clear, and the core takes its configuration only from that register. The
START write holds PREADY low until the core has acknowledged it and BUSY has
reached the pclk side, so a STATUS read that follows shows BUSY = 1 and
DONE = 0. The write ends with PSLVERR, and no search starts, if a search is
running, the core is in reset, or the configuration is out of range (W0 above
4,799, WL below 64 or above 4,800, A of 0 or above 16, QSHIFT above 6).

ABORT ends a running search and completes without wait state once requested.
ABORT with no search running has no effect on the core. START and ABORT
written together are treated as ABORT alone.

A START written after an ABORT waits, with PREADY low, until the view shows
that the search has stopped, so that the view sees ABORTED before the next
START clears it. The wait begins with the ABORT write and ends at the first
status snapshot that is requested after the ABORT's four-phase handshake has
completed and shows BUSY = 0. It also ends when the core goes into reset, and
the START then ends with PSLVERR as any START does while the core is in reset.
presetn ends the wait together with the access. The START is decoded as any
START once the wait is over, and its wait adds to the START's own wait states.
Other accesses are not held. An ABORT written while CORE_RESET reads 1 has no
effect and starts no wait.
Release 1.3 took such a START at once, and a search that it restarted could
end without ABORTED ever reaching the view.

6.2 Bin and result reads
------------------------

A read of BIN_DATA_LO fetches the bin at BIN_ADDR through a four-phase
handshake. PREADY stays low until the word arrives. The core reads the bank
only in a cycle in which no bin update holds it, so the word is the bin before
or after an update, never a mix. BIN_ADDR above 4,799 gives PSLVERR. A read of
RESULT_LO k fetches the result register of rank k the same way. Result
registers hold the beats of the last completed search. They are cleared when
a search starts and by core_rst_n. Either read ends with PSLVERR if the core is or goes into reset
before the data arrives.

6.3 Requests that meet
----------------------

The cases where two requests can meet on one resource are settled as follows.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - bin update and APB bin read on one bank
     - the update goes first; the read waits for a free cycle
   * - capture write and detector write-back on port A
     - the capture write goes first; write-back waits
   * - one sample in several armed capture slots
     - written to one slot a cycle in rank order; TREADY low meanwhile
   * - sample F before the candidate list is final
     - TREADY held low until the list is final
   * - START and ABORT in one write
     - ABORT alone
   * - START while BUSY
     - PSLVERR, the running search is unchanged
   * - configuration write during a search
     - stored, used by the next START
   * - ABORT before the first report beat is loaded
     - no packet; the search ends with ABORTED
   * - ABORT after the first report beat is loaded (PHASE 4 or 5)
     - the offered beat is kept until accepted, then zero beats close the
       packet, TLAST on the eighth; the search ends with ABORTED (section 7.3)
   * - ABORT in the cycle of the eighth handshake
     - order free: the search ends with DONE or with ABORTED, with its eight
       result beats sent either way
   * - DONE and ABORTED
     - never both; DONE and IRQ_STATUS[0] are set only by a packet of eight
       result beats, ABORTED and IRQ_STATUS[1] only by a search that ends by
       ABORT
   * - ABORT in the cycle of the eighth handshake, IRQ_STATUS
     - only the bit of the outcome that STATUS shows is set
   * - ABORT with no search running
     - sets no IRQ_STATUS bit
   * - IRQ_STATUS set and a clearing write in one cycle
     - the bit stays set
   * - START after ABORT
     - waits with PREADY low until a snapshot after the ABORT's handshake
       shows BUSY = 0 (section 6.1)

7 Resets
========

7.1 Reset length
----------------

Each reset must be held low for at least 160 ns. The other domain sees a reset
through a two-stage synchronizer of the reset flag, which takes up to three
cycles of its clock (60 ns on pclk, 24 ns on core_clk), and the reset's own
synchronizer needs two further cycles of its clock after release (40 ns on
pclk). 160 ns is eight pclk cycles, which covers both with margin, and is
twenty core_clk cycles, which clears the longest core pipeline (the bin
update, five cycles, and the sample stream's skid buffer, two).

7.2 core_rst_n alone
--------------------

The core returns to idle and any search is lost. While the core is in reset,
S_AXIS TREADY and M_AXIS TVALID are low. An APB access that needs the core
(START, a bin read, a result read) ends with PSLVERR, and one set up while
CORE_RESET reads 1 ends so without wait state. The result registers are
cleared. Register values on the pclk side are kept, and STATUS shows
CORE_RESET. IRQ_ENABLE and IRQ_STATUS keep their values too, and a search
lost to the reset sets no IRQ_STATUS bit. The first sample after the
release is accepted and discarded, since no search runs.

7.3 presetn alone
-----------------

The register file and the pclk side of every crossing are reset. A search in
progress runs on with the configuration of its start register and sends its
reports. STATUS then shows the core's live state. PREADY resets low.

The first status snapshot after presetn only loads the view and sets no
IRQ_STATUS bit, because the core still holds DONE or ABORTED of a search that
ended before the reset. A search that ends while presetn is low therefore
sets nothing, and one that ends after the first snapshot sets its bit as
usual. In release 1.3 that first snapshot set IRQ_STATUS[0] for a search that
had completed before the reset, against the rule of section 6.3 that only a
packet of eight result beats sets it. The
reset synchronizer holds the register file in reset for two pclk edges after
presetn rises, so an access whose setup phase falls in the first pclk cycle
after the release completes correctly with two wait states, one in the second
cycle with one wait state, and later ones without.

An ABORT written during reporting keeps a beat that is already offered until it
is accepted, and then closes the packet with beats whose bits are all zero,
TLAST on the eighth.

7.4 Both resets
---------------

Both sides return to their reset state. No crossing carries a request across
the release, because each side's request and acknowledge start low.
