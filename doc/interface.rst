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
     - core clock, 100 MHz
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
   * - m_axis_report_tlast
     - out
     - 1
     - core_clk
     - last beat of a search's packet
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
and the end of the search, and has no other effect. No APB access waits on the
report stream.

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
writes. A write to a read-only register completes without error and has no
effect. An access to an address not listed completes with PSLVERR and has no
effect. Accesses that need no core data complete with one PREADY in the access
phase (no wait state). A write takes effect at the pclk edge that ends its
setup phase. PRDATA changes only in a cycle in which PREADY is high, so it
holds its last value during wait states and between accesses.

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
     - block identifier and version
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
     - bin word [63:32] of the last BIN_DATA_LO read that ended without
       PSLVERR
   * - 0x040 + 8k
     - RESULT_LO k
     - RO
     - 0
     - report beat [31:0] of rank k (k = 0 to 7); a read fetches the beat
   * - 0x044 + 8k
     - RESULT_HI k
     - RO
     - 0
     - report beat [63:32] of the last RESULT_LO k read that ended without
       PSLVERR

PHASE is 0 idle, 1 accumulate, 2 rank, 3 capture, 4 detect, 5 report.
PHASE 3 lasts until every slot is full, PHASE 4 until every result is
resolved and PHASE 5 until the packet ends. Detection and report beats can
begin in PHASE 3. From an ABORT until BUSY falls, PHASE reads 5. BUSY is 1
from the search's start to its end. DONE is set when the eighth report beat
has been accepted, and ABORTED when a search ends by ABORT. DONE and ABORTED
are cleared by the next START and by core_rst_n. CORE_RESET is 1 while the
core is in reset as seen from pclk.

The low byte of ID counts metal revisions of version 1.

The pclk side keeps a view of STATUS that a loop of status snapshots renews
about every 8 to 9 pclk cycles. PHASE 3 also reaches the pclk side through a
level of its own: while the view shows BUSY and a phase below 3, a STATUS read
shows PHASE 3 once the core has entered it, within 48 ns of that core edge and
108 ns to the end of a read that polls every two pclk cycles. IRQ_STATUS[0] is
set by the snapshot that first shows DONE. If the core takes the next START
before any snapshot has shown a search's DONE, the START clears DONE unseen,
and IRQ_STATUS[0] is set instead when the core's acknowledge of that START
reaches the pclk side, before the START completes; STATUS never shows that
DONE. IRQ_STATUS[1] is set by the snapshot that first shows ABORTED, which
always comes before a START written after the ABORT reaches the core (section
6.1). Each bit is thus set once for every search that ends that way. A
write of 1 to an IRQ_STATUS bit clears it. A set and a clearing write in the
same cycle leave the bit set. A search lost to core_rst_n ends with neither
DONE nor ABORTED and sets nothing.

``irq`` is high while IRQ_STATUS[n] and IRQ_ENABLE[n] are both 1 for some n. It
comes from a register, so it rises and falls one pclk cycle after the bits, the
same for both bits. A read that needs no core data loads its data at the edge
that ends its setup phase, and irq rises at the first edge at which a STATUS
read loads DONE or ABORTED, or, for a DONE that a START's acknowledge sets,
while that START waits.

6 Access rules
==============

6.1 Configuration and START
---------------------------

WIN_START, WIN_LEN, ACCUM, QSHIFT, ESHIFT and SSS_SHIFT may be written at any
time. A write of START copies them into a start register that presetn does
not clear, and the core takes its configuration only from that register. The
START write holds PREADY low until the core has acknowledged it and BUSY has
reached the pclk side, so a STATUS read that follows shows BUSY = 1 and
DONE = 0. A search that had completed before the START without a snapshot
showing its DONE has set IRQ_STATUS[0] by then (section 5). The write ends with PSLVERR, and no search starts, if a search is
running, the core is in reset, or the configuration is out of range (W0 above
4,799, WL below 64 or above 4,800, A of 0 or above 16, QSHIFT above 6).

ABORT ends a running search and completes without wait state once requested.
ABORT with no search running has no effect on the core. START and ABORT
written together are treated as ABORT alone.

A START written after an ABORT waits, with PREADY low, until the first status
snapshot requested after the ABORT's four-phase handshake has completed has
loaded the view. If that snapshot shows BUSY = 0, the view has loaded the end
of the search, with ABORTED and IRQ_STATUS[1] set for a search that the ABORT
ended, and the START is decoded as any START, whose own wait states follow. If
it shows BUSY = 1, because the aborted search still closes its report packet
and the packet waits on TREADY, the START ends with PSLVERR and is not passed
to the core. From then until a snapshot shows BUSY = 0, every START ends with
PSLVERR without wait state, also one written after a further ABORT, which does
not restart the wait, and ABORTED and IRQ_STATUS[1] follow when the packet
closes. The wait also ends when the core goes into reset, and the START then
ends with PSLVERR as any START does while the core is in reset. presetn ends
the wait together with the access. Other accesses are not held. An ABORT
written while CORE_RESET reads 1 has no effect and starts no wait.

The wait never depends on TREADY. It ends within 24 core_clk periods plus 26
pclk periods of the ABORT's setup edge, and a START that then ends with
PSLVERR completes two pclk cycles later, within 800 ns (40 pclk cycles) at
10 ns and 20 ns. The bound adds the tail of a START's handshake that the
ABORT's request may wait for (four core_clk and five pclk periods), the
ABORT's handshake (eight of each), one status snapshot loop (eight core_clk
and nine pclk periods) and one snapshot (four of each), with each two-stage
synchronizer taking up to three periods of its clock.

6.2 Bin and result reads
------------------------

A read of BIN_DATA_LO fetches the bin at BIN_ADDR through a four-phase
handshake. PREADY stays low until the word arrives. The core reads the bank
only in a cycle in which no bin update holds it, so the word is the bin before
or after an update, never a mix. BIN_ADDR above 4,799 gives PSLVERR. A read of
RESULT_LO k fetches the result register of rank k the same way. Result
registers are cleared when a search starts and by core_rst_n. Rank k holds its
beat from the time it is resolved, so after an ABORT only the ranks resolved
before it are non-zero. Either read ends with PSLVERR if the core is or goes
into reset before the data arrives.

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
   * - START right after the eighth handshake, before a snapshot shows DONE
     - runs as any START; the completed search sets IRQ_STATUS[0] before the
       START completes, and STATUS never shows its DONE (section 5)
   * - configuration write during a search
     - stored, used by the next START
   * - ABORT before the first report beat is loaded
     - no packet; the search ends with ABORTED
   * - ABORT after the first report beat is loaded (PHASE 3 to 5)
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
     - waits with PREADY low for the first snapshot requested after the
       ABORT's handshake; PSLVERR if that snapshot shows BUSY = 1
       (section 6.1); a further ABORT does not restart the wait

7 Resets
========

7.1 Reset length
----------------

Each reset must be held low for at least 160 ns and for at least four
periods of core_clk and of pclk. At 10 ns and 20 ns, 160 ns is the longest
of the three, sixteen core_clk and eight pclk cycles. Four periods of either
clock are longer once that clock is slower than 40 ns.

The periods come from the handshakes that a reset cuts. Every two-stage
synchronizer takes up to three periods of its clock, and each reset bridge
releases its domain two or three edges after the reset rises. presetn drops
the register file's requests at once. The core sees a request fall within
three core_clk periods and drops its acknowledge at the next edge, within
four core_clk periods of presetn falling. The register file's acknowledge
synchronizer leaves reset reading 0 and first samples the acknowledge at the
first pclk edge after the bridge has released, more than two pclk periods
after presetn rises. An acknowledge still high at that edge completes the
next request with the cut access's word, so presetn must be low for longer
than four core_clk periods less two pclk periods. core_rst_n makes every
request of the register file fail, and each falls within two pclk periods,
while the core's request synchronizers first sample more than two core_clk
periods after core_rst_n rises. A request still high then is taken as a new
one, so core_rst_n must be low for longer than two pclk periods less two
core_clk periods. Four periods of each clock meet both bounds with at
least two periods of the other clock to spare.

7.2 core_rst_n alone
--------------------

The core returns to idle and any search is lost. While the core is in reset,
S_AXIS TREADY and M_AXIS TVALID are low. A packet in progress ends without
TLAST, so the report sink must be reset with core_rst_n, as AXI4-Stream's
ARESETn is. An APB access that needs the core (START, a bin read, a result
read) ends with PSLVERR, and one set up while CORE_RESET reads 1 ends so
without wait state. The result registers are cleared. Register values on the
pclk side are kept, and STATUS shows CORE_RESET. A STATUS read that loads at
the first pclk edge after core_rst_n falls can show CORE_RESET with the earlier
BUSY, DONE, ABORTED and PHASE. Later reads show them as 0 until the core leaves
reset. IRQ_ENABLE and IRQ_STATUS keep their values too, and a search lost to
the reset sets no IRQ_STATUS bit. A search that ends less than eight core_clk
periods plus 13 pclk periods (17 pclk cycles at 10 ns and 20 ns) before
core_rst_n falls may set no IRQ_STATUS bit, although its packet is complete.
Its end reaches the view only with a snapshot that the core answers after it,
up to one snapshot loop (eight core_clk and nine pclk periods) and four pclk
periods later. The first sample after the release is accepted and discarded,
since no search runs.

7.3 presetn alone
-----------------

The register file and the pclk side of every crossing are reset. A search in
progress runs on with the configuration of its start register and sends its
reports. STATUS reads 0 until the first status snapshot after the release,
within eight pclk periods plus four core_clk periods (ten pclk cycles at
10 ns and 20 ns), and then shows the core's live state. The bound counts
three pclk periods for the reset bridge, one to raise the snapshot's request
and four of each clock for the snapshot. PREADY resets low.

The first status snapshot after presetn only loads the view and sets no
IRQ_STATUS bit, because the core still holds DONE or ABORTED of a search that
ended before the reset. A search that ends while presetn is low therefore sets
nothing, and one that ends after the first snapshot sets its bit as usual. The
reset synchronizer holds the register file in reset for two pclk edges after
presetn rises, so an access whose setup phase falls in the first pclk cycle
after the release completes correctly with two wait states, one in the second
cycle with one wait state, and later ones without.

An ABORT written during reporting keeps a beat that is already offered until it
is accepted, and then closes the packet with beats whose bits are all zero,
TLAST on the eighth.

An ABORT that presetn follows within six core_clk periods plus two pclk periods
of its completion (five pclk cycles at 10 ns and 20 ns) may be lost, and the
search then runs on to DONE, because presetn can drop the ABORT's request
before the core has captured it. The request rises at the ABORT's completion,
or up to four core_clk and two pclk periods later while the handshake of a
START that ended with PSLVERR just before still ends, and the core's
synchronizer captures it within two core_clk periods.

7.4 Both resets
---------------

Both sides return to their reset state. No crossing carries a request across
the release, because each side's request and acknowledge start low.
