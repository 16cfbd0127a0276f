.. ============================================================================
.. specification.rst        Cell searcher specification
.. ============================================================================

==============================================
ARCATA-SRCH Cell Searcher: Block Specification
==============================================

1 Description
=============

The cell searcher finds LTE cells in the two-antenna baseband stream of the
drive-test scanner receiver. Every sample is correlated against the three
primary synchronization signal (PSS) roots under seven frequency-offset
hypotheses. The energies of 4,800 timing positions are accumulated over 1 to 16
half-frames in five single-port SRAM banks, and a sorted list keeps the eight
strongest (position, root) pairs. The secondary synchronization signal (SSS)
symbol of each candidate is then captured into two SRAMs, transformed in
place by a 128-point FFT and correlated against the m-sequences, which
resolves the physical-layer cell identity group N_ID_1 and the frame timing.
Each resolved candidate leaves the block as one 64-bit report beat.

The block runs on ``core_clk`` (100 MHz) with a register interface on ``pclk``
(50 MHz, asynchronous). It is built for IHP SG13G2 with five
RM_IHPSG13_1P_1024x64_c2_bm_bist bin banks and two capture buffers. Ports,
registers, the bin word, the report beat and reset behaviour are specified in
*ARCATA-SRCH Cell Searcher: Interface*. The signal definitions follow 3GPP TS
36.211, *Physical channels and modulation*, section 6.11 (synchronization
signals).

From release 1.8 the block is built in two configurations from one source
tree. The default, cell_searcher, is the drive-test scanner's block, with
two-port RM_IHPSG13_2P_1024x32_c2_bm_bist capture buffers and release 1.5's
detector. The lower-cost derivative, cell_searcher_lowcost, has single-port
RM_IHPSG13_1P_1024x32_c2_bm_bist capture buffers behind one port register
and is release 1.7 unchanged. Both have the same ports, registers and
function and run core_clk at 100 MHz. Section 16 describes the two
configurations and gives the sections that describe each.

2 Operation
===========

2.1 Search sequence
-------------------

Software writes the window start W0 (0 to 4,799), the window length WL (64 to
4,800 positions), the number of accumulation half-frames A (1 to 16), the
quantizer shift, the energy shift and the SSS metric shift, and then writes
START. Sample 0 is the first sample that the core accepts after it has taken
START. With the stream running, sample 0 is one of the samples accepted from
two before the START write's setup phase to the write's completion. To know
it exactly, stop the stream around START. Between searches samples are
accepted and discarded.

Position p (0 to 4,799) of half-frame h covers the two PSS start hypotheses at
sample indexes 9600h + 2p and 9600h + 2p + 1. A hypothesis t is correlated when
its position lies in the window, that is (p - W0) mod 4800 < WL, and its
half-frame floor(t / 9600) is below A. Hypotheses are processed in order of t,
so a window that wraps past position 4,799 is processed as positions 0 upwards
and then W0 upwards within each half-frame.

A search passes through five phases.

1. Accumulate. Each window position gets one bin update per half-frame for A
   half-frames. In half-frame 0 the bin is written; later half-frames add with
   saturation at 0xFFFF.
2. Rank. During half-frame A-1 every bin update offers its three (position,
   root) energies to the candidate list, which keeps the eight strongest. The
   list is final once the last window position of that half-frame has been
   offered. PHASE 2 begins with the first bin update of half-frame A-1 (for
   A = 1, with the search's first bin update).
3. Capture. The SSS symbol of each candidate is captured at its first
   occurrence that starts at or after sample index F (section 3.7).
4. Detect. Each captured symbol is derotated, transformed and correlated, and
   its N_ID_1 and subframe are decided (section 3.8).
5. Report. One report beat is sent for each candidate in detection order, with
   TLAST on the eighth. STATUS then shows DONE and ``irq`` rises if enabled.

ABORT ends a search in any phase (*ARCATA-SRCH Cell Searcher: Interface*,
section 6.1).

2.2 Throughput
--------------

The window holds still while the lanes correlate one hypothesis, which takes
4 x ceil(128 / LANES) cycles (44 cycles at the chosen 12 lanes). Every other
sample enters in one cycle. The workload of section 10 therefore needs at
most

.. code-block:: text

   accumulation half-frame   128 x 44 + 9,472         15,104 cycles
   capture                   9,600 + 137 + 7 x 128    10,633 cycles
   detection after capture   8 x 2,400 + 1,024        20,224 cycles
   total                                              45,961 cycles

which is 8% below the limit of 50,000 cycles and inside the 47,500 cycles
that keep 5% of margin. The bound counts every capture after the list is
final, the detector's full budget of 2,400 cycles for each candidate and one
cycle for each of the 1,024 capture writes, each of which can hold back one
access of the detector (section 4.5). In the workload the captures overlap
the first half-frame's tail and a candidate without stalls takes 2,330
cycles, so the bench measures less, 35,036 cycles (section 14). The
real-time budget is 52 core cycles a sample (100 MHz / 1.92 Msps).

These are the lower-cost block's figures. The drive-test block's detector has
a budget of 2,200 cycles a candidate, and its bound is 44,361 cycles
(section 16.3).

3 Signal processing
===================

Every operation below is defined on integers. The reference model and the RTL
compute the same values bit for bit. Shifts written ``>>`` are arithmetic
(floor) shifts, ``sat(x, n)`` limits x to the signed n-bit range and
``usat16(x)`` limits a non-negative x to 65,535.

3.1 Sample word and quantizer
-----------------------------

The sample word carries antenna 0 I in bits [11:0], antenna 0 Q in [23:12],
antenna 1 I in [35:24] and antenna 1 Q in [47:36], two's complement. The
quantizer turns each 12-bit component x into a 6-bit value with the shift s of
register QSHIFT (0 to 6).

.. code-block:: text

   s = 0:   y = sat(x, 6)
   s > 0:   y = sat((x + 2^(s-1)) >> s, 6)

3.2 PSS coefficients
--------------------

The frequency-domain sequence d_u(n), n = 0 to 61, is the Zadoff-Chu sequence
of TS 36.211 section 6.11.1.1. Sequence element n sits on subcarrier
f(n) = n - 31 for n < 31 and f(n) = n - 30 for n >= 31, so DC is unused. The
time-domain symbol is

.. code-block:: text

   x_u(t) = sum over n of d_u(n) exp(j 2 pi f(n) t / 128),   t = 0 to 127

and the correlator coefficient of tap t is

.. code-block:: text

   c_u(t) = round(2.5 conj(x_u(t)))      per component, half away from zero

No component exceeds 29, so no coefficient saturates. Tables are stored for
roots 25 and 29. Root 34 is never stored, because x_34(t) = conj(x_29(t))
exactly, so c_34(t) = conj(c_29(t)).

3.3 Correlation
---------------

For hypothesis h, antenna a and root u the correlation is split into four
segments of 32 taps.

.. code-block:: text

   S_u,a,s(h) = sum over t = 32s to 32s+31 of r_a(h + t) c_u(t),   s = 0 to 3

r_a is the quantized sample (p + jq). The correlator multiplies with c_29(t) = a + jb
and keeps the four real sums AP, BQ, BP and AQ of each segment, from which

.. code-block:: text

   S_29 = (AP - BQ) + j (BP + AQ)
   S_34 = (AP + BQ) + j (AQ - BP)

The sums are exact. Each component of a segment sum lies in -25,305 to
25,335, so it fits in 16 bits signed.

3.4 Offset combiner
-------------------

Offset hypothesis k (k = -3 to 3, offset index i = k + 3) stands for a
frequency offset of 7.5 kHz x k, which turns the phase by k pi / 4 from one
segment to the next. The combined sum is

.. code-block:: text

   H_u,a,k = sum over s of rot(S_u,a,s, (-k s) mod 8)

where rot(z, m) turns z by m pi / 4. For even m it multiplies by j^(m/2)
exactly. For odd m it first multiplies by j^((m-1)/2), and then turns
z = x + jy by pi / 4 as

.. code-block:: text

   ((x - y) * 181) >> 8   +   j ((x + y) * 181) >> 8

The energy of a hypothesis sums both antennas and is scaled by ESHIFT.

.. code-block:: text

   e_u,k   = sum over a of (Re H_u,a,k)^2 + (Im H_u,a,k)^2
   E_u,k   = usat16(e_u,k >> ESHIFT)

For each root the combiner keeps the largest E_u,k over the seven hypotheses
and over the two samples 2p and 2p + 1 of a position. A tie goes to the lower
offset index, and between the two samples to 2p. The winner gives the
position's energy E_u, its offset index i_u and its sample bit w_u (0 for 2p,
1 for 2p + 1). These form the energy register.

3.5 Bin accumulation
--------------------

The bin word of position p holds, for root 25, 29 and 34 (N_ID_2 0, 1 and 2),
the energy in bits [15:0], [34:19] and [53:38] and the offset index in bits
[18:16], [37:35] and [56:54]. Bits [63:57] are zero. In half-frame 0 the bin
is written with the new energies and offsets. In half-frame h > 0 each energy
becomes usat16(old + new) and each offset index is replaced by the new one.
The sample bit is not stored in the bin.

Bank b = p[12:10] holds positions 1024b to 1024b + 1023 at address p[9:0].
Bank 4 holds positions 4,096 to 4,799, so its addresses 704 to 1,023 are
never written by a search.

3.6 Candidate list
------------------

During half-frame A-1 every bin update offers three candidates, roots 25, 29
and 34 in that order. Each carries the accumulated energy (after the update),
the position, N_ID_2, the offset index and the sample bit of that half-frame.
The list keeps eight entries in descending energy. A new candidate enters if
the list holds fewer than eight entries or if its energy is strictly greater
than that of the eighth. It is placed after every entry of equal or greater
energy, so of equal energies the one offered first ranks higher. Rank 0 is the
strongest.

3.7 SSS capture
---------------

The last window hypothesis of half-frame A-1 is

.. code-block:: text

   t_last = 9600 (A - 1) + 2 p_max + 1
   p_max  = W0 + WL - 1    if W0 + WL <= 4800, else 4799
   F      = t_last + 127 + 64

The PSS of candidate k starts at P_k = 2 p_k + w_k in half-frame 0. With
normal cyclic prefix the 128 useful SSS samples end 10 samples before the PSS
starts, so occurrence m of the SSS starts at 9600 m + P_k - 137. Candidate k
is captured at the smallest m >= 0 for which that start is at or after F. If
sample F arrives before the list is final, the intake holds TREADY low until
it is, so the captured occurrence never depends on when samples arrive.

Slot k of both capture buffers receives candidate k (rank k). Sample n
(0 to 127) of the symbol goes to address 128 k + n as the word
{sext16(Q), sext16(I)} of that antenna's 12-bit sample. The capture writes
one word a cycle to each buffer, so a sample that falls into several armed
slots is written to one slot a cycle, in rank order, while the intake holds
TREADY low. A slot is full when its sample 127 is written. In the
lower-cost block capture writes have priority over every access of the
detector to the buffers' single port. In the drive-test block they have
priority over the detector's write-back on port A (section 16.3).

3.8 SSS detection
-----------------

The detector takes full slots one at a time, in the order in which they were
filled. For slot k with offset index i_k (k_off = i_k - 3), N_ID_2 and
occurrence m_k it computes the following for both antennas.

The twiddle table is W(n) = round(4096 cos(pi n / 128)) - j round(4096
sin(pi n / 128)), n = 0 to 255, which is exp(-j pi n / 128) in 12 fractional
bits. Products z = x W are formed exactly and then rounded as stated.

1. Derotation. Sample n (12-bit x) becomes
   ``x'(n) = sat((x(n) W((k_off n) mod 256) + 2^9) >> 10, 16)`` per
   component, that is 4 x(n) exp(-j pi k_off n / 128).
2. FFT. A 128-point radix-2 decimation-in-frequency FFT runs in place, stage
   g = 0 to 6 with half-span L = 64 >> g. For each block base b (a multiple of
   2L) and j = 0 to L-1, with u = x[b+j] and v = x[b+j+L]:

   .. code-block:: text

      x[b+j]   = sat((u + v) >> 1, 16)                        per component
      x[b+j+L] = sat(((u - v) W(2 j 2^g) + 2^12) >> 13, 16)   per component

   Bin q of the result, X(q) = (1/128) sum x'(n) exp(-j 2 pi q n / 128) up to
   rounding, lies at address bitrev7(q).
3. Subcarriers. Y_a(n) = X_a(f(n) mod 128) for n = 0 to 61.
4. Even search. With c0(i), c1(i), s~(i) and z~(i) the +/-1 sequences of
   TS 36.211 section 6.11.2.1 and N_ID_2 of the candidate,
   ``E_a(i) = Y_a(2i) c~((i + N_ID_2) mod 31)``, i = 0 to 30. For each shift
   m = 0 to 30

   .. code-block:: text

      M(m) = sum over a of [ (sum_i Re E_a(i) s~((i+m) mod 31))^2
                           + (sum_i Im E_a(i) s~((i+m) mod 31))^2 ]

   m_e is the shift of the largest M, the lowest shift on a tie.
5. Odd search. ``O_a(i) = Y_a(2i+1) c~((i + N_ID_2 + 3) mod 31)
   z~((i + (m_e mod 8)) mod 31)``, and the same search gives m_o and its
   metric M_o.
6. Decision. If (m_o - m_e) mod 31 is 1 to 7 and (m0, m1) = (m_e, m_o) is a
   pair of the N_ID_1 table, the symbol is from subframe 0. If
   (m_e - m_o) mod 31 is 1 to 7 and (m0, m1) = (m_o, m_e) is a pair of the
   table, it is from subframe 5. Otherwise the candidate is not valid, and
   N_ID_1 and the subframe are reported as 0.
7. Frame timing. The reported subframe refers to the PSS at P_k in half-frame
   0. The decided subframe is therefore inverted (0 and 5 swapped) when m_k is
   odd.
8. Metric. The SSS metric is usat16(M_o >> SSS_SHIFT).

Because the even sequence of subframe 0 is s0 scrambled by c0 and that of
subframe 5 is s1 scrambled by c0, the even search finds m0 in subframe 0 and
m1 in subframe 5, and the odd subcarriers are always descrambled with the even
shift. The (m1 - m0) mod 31 distance of every table entry lies between 1 and
7, so at most one of the two orders can match.

3.9 Report beat
---------------

Each resolved candidate leaves as one beat, in detection order, with the
fields of *ARCATA-SRCH Cell Searcher: Interface*, section 4. TLAST is set on the eighth beat.

4 Units and pipeline
====================

Each unit is one module in one file. The table lists them in data-flow order.

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - sample_intake
     - AXIS skid buffer, quantizer, sample index, window and shift tests,
       TREADY hold
   * - sample_window
     - 128 x 2 antennas x 6-bit I/Q shift register, clock-gated
   * - correlator_lane (x LANES)
     - tap select, coefficient digits, operand registers
   * - pss_correlator
     - lane sequencer, segment accumulators, segment sums
   * - offset_combiner
     - seven rotations, sum of squares, maxima, energy register
   * - bin_accumulator, bin_bank (x 5)
     - five-cycle read-modify-write, bank select, APB bin reads
   * - candidate_list
     - eight-entry sorted list with insert and extract ports
   * - sss_capture, capture_ram (x 2)
     - half-frame cursor, slot opening, capture writes, single-port wrappers
   * - capture_port
     - port register of both buffers, capture writes ahead of the detector
   * - sss_detector
     - derotation, FFT passes, descrambling, m-sequence search, N_ID_1 decode
   * - report_stream
     - results by rank, AXIS output register, packet close on ABORT
   * - search_control
     - phase sequencer, configuration capture, F
   * - apb_regs, cdc_handshake
     - register file on pclk, four-phase handshakes, status synchronizers
   * - clock_gate, sync_cell, reset_sync
     - wrappers of the kit's clock gate, synchronizer and reset bridge

The capture and detection rows are those of the lower-cost block. The
drive-test block has two-port capture buffer wrappers, no capture_port, and a
butterfly (sss_butterfly) in its detector (section 16.3).

4.1 Lanes
---------

With LANES lanes, LANES/4 lanes serve each segment, and lane l of segment s
owns taps 32s + ceil(32/(LANES/4)) l onwards (rounded up, so the last lane of
a segment may own fewer). A hypothesis runs four phases (root 25 antenna 0,
root 25 antenna 1, root 29 antenna 0, root 29 antenna 1) of T = ceil(128/LANES)
cycles each, so it takes 4T cycles: 44, 32, 28 or 24 cycles for 12, 16, 20 or
24 lanes. The window is laid along the lane array, so each lane reads only its
own slice.

In every cycle of a phase a lane selects one of its taps for the phase's
antenna and the coefficient of that tap, and registers the sample p + jq and
the coefficient a + jb. Each coefficient component is stored in the table as
three radix-4 Booth digits, so no recoding lies in the product path. A cycle
past the lane's last tap reads zero digits.

Each segment has four accumulators, AP, BQ, BP and AQ. In each cycle an
accumulator adds the products of all lanes of its segment as one sum of Booth
rows. A row has its sign bit inverted rather than extended, which adds a fixed
1,344 for each lane and cycle, so the first cycle of a phase loads
-T x LANES/4 x 1,344 in place of zero. That start value is right only for a
phase of exactly T cycles, which an assertion holds. The widths follow from
the coefficient tables of section 3.2 and are derived from them at
elaboration. The table gives them.

.. list-table::
   :header-rows: 1

   * - Value
     - Range
     - Width
   * - accumulator AP, BQ, BP or AQ
     - -13,687 to 13,529
     - 15 bits
   * - segment sum component of S_25, S_29 or S_34
     - -25,305 to 25,335
     - 16 bits, sign-extended to the 17-bit outputs

A partial sum may wrap, and the phase sum is exact because it lies within
the accumulator's range. The operands of a phase's last tap are registered at
edge 0, the accumulators hold the phase sums after edge 1, and the sum
registers load S_25, or S_29 and S_34, at edge 2, as in release 1.0.

4.2 Bin update pipeline
-----------------------

The bin update takes five cycles from the energy register to the bin written.
The table gives the edge at which each step completes.

.. list-table::
   :header-rows: 1

   * - Edge
     - Action
   * - 0
     - energy register loaded (position p, three energies, offsets, sample bits)
   * - 1
     - bank p[12:10] samples address, MEN and REN
   * - 2
     - that bank's read register captures DOUT
   * - 3
     - one-hot AND-OR select of the five read registers into the merge register
   * - 4
     - saturating adds and offset update into the write register; the candidate list sees this value
   * - 5
     - the bank samples WEN and DIN: bin written

Consecutive positions are at least 48 cycles apart, so updates never overlap
and no bypass is needed. An assertion in bin_accumulator holds the latency.

4.3 Offset combiner
-------------------

The combiner works a hypothesis as three runs, one for each root. A run takes
its root through the seven offsets, one offset a cycle for both antennas, so
four real squares are formed every cycle. A root 25 run is launched once both
root 25 phases have arrived. The root 29 run is launched with the last phase,
and the root 34 run follows it without a gap. A root 29 run goes before a
waiting root 25 run, because it belongs to the older hypothesis.

A run launched in cycle L has its first offset in cycle L + 3. In cycles
L + 1 to L + 4 two multipliers by 181 take x - y and x + y of segment 1 or 3
of one antenna of the run's root, and each pair of products is written into
its slot one cycle later, in L + 2 to L + 5. A slot holds
floor((x - y) 181 / 256) and floor((x + y) 181 / 256), 18 bits each, and for
each a bit that is 1 when the product's low eight bits are not zero. The
negated terms of the odd rotations use
floor(-A / 256) = -floor(A / 256) - [A mod 256 != 0], so four slots give
rot(S, m) of section 3.4 exactly for every odd m and all seven offsets of a
run. Offsets 1, 3 and 5 (even k) read no slot and come first, in L + 3 to
L + 5. Offsets 0, 2, 4 and 6 (odd k) read the slots in L + 6 to L + 9. The
next run is launched at L + 7 at the earliest, so its first product lands at
the end of L + 9, after offset 6 has read the slot, and an assertion holds
every slot unchanged from L + 6 to L + 8.

The combined sums of C0 are registered. C1 registers the energy of each
antenna, the sum of its two real squares (antenna_energy, 39 bits). C2 adds
the two antennas into the 39-bit energy sum. C3 scales and limits the energy
and compares it with the root's maximum. A new energy replaces the maximum
when it is greater, or when it is equal, comes from the same sample and has a
lower offset index. The results of sample 2p come before those of 2p + 1, so
the tie rule of section 3.4 holds whatever the order of the offsets. The
energy register is loaded at the end of the C3 cycle of offset 6, the last of
the run, of the root 34 run of sample 2p + 1. The pipeline's clock gate is
open while a run is active or C1 or C2 holds valid data.

Up to release 1.4 one stage formed the sum of all four squares as one tree.
At 8.0 ns that tree failed setup by 0.131 ns after the clock tree, on 18
endpoints (worst from u_combiner.h_value[3][4] to energy_sum[38]). With the
sum split over C1 and C2 the combiner's worst slack at global route was
+0.178 ns (run 25). The split adds 87 registers (78 for the antenna sums and
9 of control) and one cycle to list final (section 4.7).

The combiner reads the correlator's sum registers directly, and the next
hypothesis replaces their antenna 0 half 3T cycles after they arrive. With N
real squares a cycle a root run takes ceil(28/N) cycles, and the runs of a
hypothesis must fit into its 4T cycles, so the combiner needs

.. code-block:: text

   3 + ceil(56/N)                              <= 3T
   ceil(56/N) + ceil(28/N) + job switches       <= 4T

A launch overlaps the run before, so no cycle is lost between the runs of one
hypothesis, and the switch to the next hypothesis's root 25 run costs at most
three cycles. The table gives both conditions for N = 4.

.. list-table::
   :header-rows: 1

   * - LANES
     - T
     - first condition
     - second condition
     - smallest N by throughput
   * - 12
     - 11
     - 17 <= 33
     - 24 <= 44
     - 3
   * - 16
     - 8
     - 17 <= 24
     - 24 <= 32
     - 3
   * - 20
     - 7
     - 17 <= 21
     - 24 <= 28
     - 4
   * - 24
     - 6
     - 17 <= 18
     - 24 <= 24
     - 4

N is 4 at every legal LANES, so no sharing is derived from LANES. At LANES
20 and 24 throughput needs four squares a cycle. At LANES 12 and 16 three
would meet throughput, but three squares do not divide the four squares of
one offset, and fewer squares make the list final later than in release 1.0
(89 cycles after the last hypothesis starts with two at LANES 12), so that the
bench's check at sample F would fail (section 4.7).

4.4 SSS capture
---------------

This section and the next describe the single-port design of the lower-cost
block. The drive-test block's capture and detector are given in section 16.3.

The capture keeps one half-frame cursor in place of eight absolute slot
starts. The cursor holds (n + 137) mod 9600 for the offered sample n, and a
parity bit holds floor((n + 137) / 9600) mod 2. Occurrence m of candidate k
starts at 9600 m + P_k - 137, so slot k opens on the first sample from F
whose cursor equals P_k, and the parity bit then gives the parity of m. The
slots compare the cursor with the entries of the candidate list, which holds
still from list final to the end of the search. The capture runs as follows.

#. At list final the cursor is loaded with (r + 137) mod 9600 for
   F = 9600 q + r, and its parity with (q + [r + 137 >= 9600]) mod 2. The
   capture is armed in the next cycle.
#. While the search runs and the capture is not armed, sample F is held with
   TREADY low. From F on, every transfer steps the cursor by one. It wraps
   from 9,599 to 0, and the parity bit toggles at the wrap.
#. A slot that has not opened opens on the sample whose cursor equals its
   P_k, and takes every sample until its word 127 is written. The word number
   is (cursor - P_k) mod 128, which is exact because 9600 is a multiple of
   128.
#. A sample wanted by several open slots is written to one slot a cycle in
   rank order while TREADY is low. A slot is full in the cycle after its
   word 127 is written and joins the fill order then.

The capture adds no cycle to the search. A sample in j open slots holds
TREADY low for j - 1 cycles. Capture writes take the port ahead of the
detector (section 4.5). Assertions hold the cursor and its parity against the
offered index, no write before F and the list still while the capture is
armed.

4.5 SSS detector
----------------

The detector takes one full slot at a time and works on it in place, antenna 0
in buffer 0 and antenna 1 in buffer 1. Both buffers share one port, so every
access reads or writes the same address in both. The transform reads every
word of the slot once and writes it back once in the derotation, and again in
each of four passes of the radix-2 stages. Then come the even and the odd
search.

The port register (capture_port) takes one access a cycle for both buffers:
enable, write, address and the two data words. A capture write (cap_write)
takes the port in the cycle in which it is offered, because the sample stream
cannot wait, and an access of the detector offered in the same cycle waits
for the next free cycle. The two never meet in one slot, because the capture
writes only slots that are still filling and the detector takes only full
slots, so they contend for the port alone. A read taken in cycle t is in the
read registers in cycle t + 3, whatever the port does in between.

The derotation reads each sample once, multiplies it by
W((k_off n) mod 256), rounds at bit 10 (section 3.8) and writes it back. The
port alternates the read of sample k with the write of sample k - 3. A sample
takes the shared multiplier for two cycles, one product for each antenna.

The seven radix-2 stages of section 3.8 (stage s = g + 1, half-span
h = 64 >> g) run in four passes: the stage pairs (1, 2), (3, 4) and (5, 6),
and stage 7 alone. A pair pass whose first stage has the half-span h (64, 16
or 4) works on 32 groups of four words. Group g holds the words i, i + h/2,
i + h and i + 3h/2 (positions 0 to 3), where i is g with two zero bits put in
at the bit positions of h and h/2. Stage s pairs positions 0 with 2 and 1 with
3 under the twiddles W(T1) and W(T1 + 64), T1 = (i mod h) 128 / h. Stage s + 1
pairs 0 with 1 and 2 with 3 under W(2 T1), and puts its sums at positions 0
and 2 and its products at 1 and 3. Every pair of either stage lies inside one
group, and the groups divide the slot, so the words after a pair pass are
exactly the words after the same two stages done one at a time. The
operations are those of section 3.8 (halved sum with floor, difference times
twiddle rounded at bit 13, each complex product as three real products in
Gauss form), so the results are bit-identical. Stage 7 alone takes the words
4g to 4g + 3 as positions 0, 2, 1 and 3, so that its pairs are again 0 with 2
and 1 with 3, all under W(0). The table gives the address of position p of
group g, and the twiddles, in each pass.

.. list-table::
   :header-rows: 1

   * - Pass
     - Stages
     - Address in the slot (7 bits)
     - Twiddles
   * - 0
     - derotation
     - sample n
     - W((k_off n) mod 256)
   * - 1
     - 1 and 2 (h = 64)
     - {p, g}
     - W(2g), W(2g + 64), W(4g)
   * - 2
     - 3 and 4 (h = 16)
     - {g[4:3], p, g[2:0]}
     - W(8 g[2:0]), W(8 g[2:0] + 64), W(16 g[2:0])
   * - 3
     - 5 and 6 (h = 4)
     - {g[4:1], p, g[0]}
     - W(32 g[0]), W(32 g[0] + 64), W(64 g[0])
   * - 4
     - 7
     - {g, p[0], p[1]}
     - W(0)

A pass reads group g in the order of positions 0, 2, 1 and 3 and then writes
back group g - 1 in the same order, for g = 0 to 32. The first step has no
writes and the last no reads. Three words of a group are held in the group
buffer, and the last one is used straight from the read register. The group
datapath (sss_group) runs a group in ten steps, from an early step -1, one
cycle before the last word arrives, to step 8. It uses the multiplier in
steps 0 to 7, one complex product a cycle, which is four products for each
antenna. Results are ready at step 2 (position 0), 6 (position 2), 7
(position 1) and 9 (position 3). A group's eight port cycles thus match the
multiplier's eight products. Derotating in the first pair pass would need
sixteen products in a group's eight port cycles, twice the multiplier's rate,
and this is why the derotation has a pass of its own.

An interlock holds the read that completes a group until eight cycles after
the read that completed the one before, and a derotation read until two cycles
after the previous one, so the multiplier serves one group or sample at a
time. A write waits until its result is ready. Results wait in two buffers of
four words, chosen by the parity of the group, or in eight entries by the
sample number during the derotation. In the steady state the writes of group g
- 1 fall in steps 6 to 9 of that group, so the write of position 3 meets its
result with no slack. A pass ends on its last write, and the port's order
keeps every read of the next pass behind it.

Each search reads 496 words, 16 rounds over the 31 subcarriers, and each read
serves two shifts. Two lanes keep the four real sums (two antennas, I and Q)
of their current shift. Lane 0 tests the even shifts and lane 1, four reads
later, the odd shifts. The sums finish in ascending shift order at least four
reads apart, so one squarer on the shared complex multiplier serves both
lanes. With 12-bit captured samples a sum stays within 64,709 and a metric
below 2^33, so the sums are 18 bits and the metric 34. The table gives the
accesses and cycles of a candidate without stalls, from the schedule above,
counted from the cycle after the one that takes the slot.

.. list-table::
   :header-rows: 1

   * - Step
     - Reads
     - Writes
     - Cycles
   * - derotation
     - 128
     - 128
     - 262
   * - stages 1 and 2
     - 128
     - 128
     - 264
   * - stages 3 and 4
     - 128
     - 128
     - 264
   * - stages 5 and 6
     - 128
     - 128
     - 264
   * - stage 7
     - 128
     - 128
     - 260
   * - even search
     - 496
     - 0
     - 507
   * - odd search and result
     - 496
     - 0
     - 508
   * - candidate
     - 1,632
     - 640
     - 2,329

The derotation takes six cycles more than its 256 accesses, because its first
three reads wait for the multiplier and its last three writes for their
results. A pair pass takes eight more. The last read of group 1 waits four
cycles for the multiplier, since group 0 has no writes to fill its period, and
the writes of group 31 wait four cycles for their results. Stage 7 alone has
its results at steps 2, 3 and 5, so only the wait of group 1 is left. Counted
from the cycle that takes the slot to the cycle with the result, both
included, a candidate takes 2,330 cycles. The budget is 2,400 cycles a
candidate without stalls, 70 cycles above that count. The timing probe
(``make timing-probe``) prints the cycles and the stalls of every candidate.
The transform's unit bench (``make transform-bench``) compares every word
that a pass writes with the reference model, with and without capture writes
on the port, and holds every job to the budget plus its stall cycles.

A capture write that meets an access of the detector delays that access by
one cycle. Each access waits only for a free port cycle, for the multiplier
(a fixed distance after an earlier read) or for its result (a fixed latency
after an earlier read), and a read returns three cycles after it is taken
whatever the port does in between. A capture write therefore moves every
later access of the candidate by one cycle at most, and by none if the
detector was waiting anyway. The 1,024 capture writes of a search cost the
detector at most 1,024 cycles in all, which the bound of section 2.2 counts.

A candidate makes 2,272 accesses to each buffer: 128 reads and 128 writes in
the derotation, 256 accesses in each of the four FFT passes and 992 reads in
the searches. The two ports of release 1.5 took 3,168 (2,144 reads and 1,024
writes), since each sample was read twice in the derotation and each of the
seven stages had a pass of its own. The capture adds 128 writes a candidate
in both. Testing one shift a read would add 930 reads a candidate and make the
bound of section 2.2 53,401 cycles, and four shifts a read cost about 1,900
cells more.

4.6 Report stream
-----------------

The report stream keeps the results by rank (216 bits), the detection order
(24 bits) and its control (17 bits), and sends its beats from one output
register. Results arrive in detection order from PHASE 3 on, and each is sent
as it arrives. A beat is loaded when a result is waiting, no register read
holds the beat multiplexer, and the output register is empty or its beat is
taken in the same cycle. TVALID, TDATA and TLAST leave from that register, and
TREADY reaches only its load enable and the counters behind it. With TREADY
high the stream sends one beat a cycle. A register read holds the multiplexer
for one cycle, and if that cycle is also an accepting one, TVALID stays low
for a cycle. An ABORT taken before the first beat is loaded sends no packet.
An ABORT taken after it keeps the offered beat until it is taken, and zero
beats follow until the packet holds eight, TLAST on the eighth
(*ARCATA-SRCH Cell Searcher: Interface*, section 6.3).

4.7 Timing after the last hypothesis
------------------------------------

The last window hypothesis holds the window for 4T cycles, and sample F
follows it by 63 more samples, at most one a cycle, counted where the intake
takes the sample from its skid buffer (one cycle after the port's
handshake). The candidate list must be final, and the capture armed, before
sample F can be taken, and the bench's gapless runs check that STATUS showed
PHASE 3 before sample F was accepted or that TREADY was held at F. The table
gives the cycles from the start of the last hypothesis, as measured by the
timing probe (``make timing-probe``) for release 1.0 in run 13 and for
release 1.5 in run 25.

.. list-table::
   :header-rows: 1

   * - LANES
     - list final, release 1.0
     - list final (4T + 30)
     - PHASE 3 (4T + 31)
     - armed, release 1.0
     - armed (4T + 31)
     - sample F at the earliest (4T + 63)
   * - 12
     - 75
     - 74
     - 75
     - 84
     - 75
     - 107
   * - 16
     - 63
     - 62
     - 63
     - 72
     - 63
     - 95
   * - 20
     - 59
     - 58
     - 59
     - 68
     - 59
     - 91
   * - 24
     - 55
     - 54
     - 55
     - 64
     - 55
     - 87

The list is final one cycle earlier than in release 1.0 at every legal LANES,
because the combiner's pipeline from C0 to the energy register is two cycles
shorter and a run from idle starts one cycle later. PHASE 3 is 32 cycles
ahead of sample F at the intake and 31 at the port, where the bench counts,
against 31 at the intake in release 1.0. At 10 ns these are 320 ns and
310 ns.

The capture's hold branch (sample F offered while the capture is not armed)
is therefore unreachable in any search at any legal LANES. The capture is
armed at 4T + 31 cycles and sample F comes no earlier than 4T + 63, 32 cycles
later (75 against 107, 63 against 95, 59 against 91 and 55 against 87 at
LANES 12, 16, 20 and 24). The branch stays in the RTL, because the
specification holds sample F until the list is final whatever its arrival, and
it is excluded from branch coverage with this reason.

PHASE 3 reaches STATUS through a level of its own. The register
list_final_seen of search control rises with PHASE 3 and holds until the next
START or a core reset, and a two-flop synchronizer (u_phase_crossing) carries
it to pclk. A STATUS read shows PHASE 3 when the view shows BUSY, the
synchronized level is high and the view's phase is below 3. Otherwise it
shows the view's phase. The table bounds the latency from the core edge that
enters PHASE 3 to the end of the first STATUS read that shows it, with the
bench polling one read every two pclk cycles and the read data loaded at the
setup edge. The path to the synchronizer is bounded by one core_clk period,
each synchronizer stage and the access phase take at most one pclk cycle, and
the next poll's setup edge comes at most two pclk cycles after stage 2.

.. list-table::
   :header-rows: 1

   * - Step
     - At the latest
   * - path to the synchronizer (section 6.3)
     - 10 ns
   * - synchronizer stage 1
     - 30 ns
   * - synchronizer stage 2
     - 50 ns
   * - read data loaded
     - 90 ns
   * - read complete
     - 110 ns

The bound of 110 ns lies well inside the 310 ns from PHASE 3 to sample F at
the port. The phase probe (``make phase-probe``) measures the latency in every
search of the gapless runs workload, fullwin and wrap at LANES 12, 16, 20 and
24, adds the bench's read allowance of 70 ns and holds the sum below the
margin to sample F. In run 25, at 8.0 ns, all 12 runs passed with 21.1 to
37.1 ns, or 91.1 to 107.1 ns with the allowance, against 248 ns. On the
register file with the view alone (the design before the level) the probe
failed the wrap run at LANES 12 and 24 with 193.1 + 70.0 = 263.1 ns
(``make phase-probe-bad``). At 10 ns the view alone stays below the margin
of 310 ns (288.1 ns at worst), so the bad input is run at 8.0 ns, where it
fails the same two runs on release 1.6's RTL.

Up to release 1.4 STATUS showed the view's phase alone. At 10 ns the
snapshot loop brought PHASE 3 to the bench 120 to 310 ns after it was set,
and against the margin of 248 ns at 8.0 ns the wrap run failed (run 24).

A new search never shows the PHASE 3 of the last one. The core clears the
level at the edge that takes START, and the START write ends only on a
snapshot requested after that (state START_STATUS), at least four pclk edges
after the clear has passed the synchronizer. An assertion in the register
file (start_view_clear) checks this at every START.

4.8 Cells by unit
-----------------

Release 1.0 synthesized to 57,285 cells at LANES 12 (run 11, with the
register policy and corner of every later synthesis), against an estimate of
31,000. The table gives what the cells of the five largest units held, against
what the function needs, from the synthesis reports by submodule and cell type
of that run, and the budget of release 1.1. A unit may trade cells with
another as long as the total stays at 50,000 or fewer.

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.0 cells (flops)
     - Held beyond the need
     - Budget
   * - u_correlator
     - 19,130 (1,902)
     - Each of the 12 lanes (about 1,160 cells, 84 flops) kept four 6 x 6
       products fused with 15-bit accumulators and recoded its coefficient
       every cycle, and the segment tree added the lanes' complete sums again.
       Only the segment's sum of products is needed, and the coefficients
       are table constants.
     - 16,800
   * - u_detector
     - 12,308 (1,132)
     - The search kept sixteen 20-bit sums (four shifts a read) with a read
       counter of its own, where two shifts a read meet the cycle bound; the
       sums need 18 bits and the metric 34 rather than 40. A 64-bit register
       held the halved butterfly sum only until the write-back register was
       free.
     - 11,200
   * - u_combiner
     - 10,381 (1,166)
     - Twelve rotation slots (456 flops) held the turns of all three roots,
       where a run reads only its own root's four. The four squares were built
       as twelve partial products with 232 part flops and 76 magnitude flops,
       where only their sum is needed.
     - 7,000
   * - u_capture
     - 1,761 (341)
     - Eight 18-bit slot starts, each loaded with 9600 q + P_k - 137 and a
       multiple of 9600 through an 8:1 select of the list, about 900 cells,
       where one half-frame cursor compared with the list serves every slot.
     - 1,500
   * - u_report
     - 1,576 (389)
     - A 66-flop skid register behind the output register, about 300 cells,
       which the output timing does not need.
     - 1,300
   * - all other units and the top
     - 12,129
     - unchanged
     - 12,129

The four squares a cycle of the combiner take about 3,400 cells and its C0
selects and sums about 2,500, which leaves the combiner above its budget at
four squares a cycle. The correlator and the detector give more than their
budgets, so the total holds.

Release 1.6 replaces the detector's butterfly with the group datapath, its
group buffer and its result buffers (section 4.5), so the detector's budget
is set again from the synthesis of that release (section 14.4).

5 Memories
==========

This section describes the memories of the lower-cost block. Those of the
drive-test block are given in section 16.4, and the figures of its two-port
macro in the second table below.

All seven macros sit behind wrappers. Clock to output reaches 7.58 ns at the
slow corner for the bin banks and 7.55 ns for the capture buffers, so every
DOUT goes straight into a read register beside its macro (section 6.2). Bit
masks are tied high, BIST inputs low, and A_DLY high. In test mode the
wrappers hold MEN low. The capture buffer's wrapper drives A_WEN with the
port's write and A_REN with its inverse, so every enabled cycle is one read
or one write.

The table lists the instances.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - bin banks 0 to 4 (u_bins.u_bank_0.u_sram to u_bank_4)
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - bins, bank = p[12:10], address = p[9:0]
   * - capture buffers 0 and 1 (u_capture_ram_0.u_sram, u_capture_ram_1)
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - antenna 0 and antenna 1, 8 slots x 128 words, one port shared by the
       capture and the detector (section 4.5)

From release 1.6 the capture buffers are single-port macros. The table gives
their figures from the kit's LEF and Liberty views beside those of the
two-port RM_IHPSG13_2P_1024x32_c2_bm_bist of release 1.5. Delays are the
range of the delay table, constraints the largest entry of their table, and
energies the clock pin's internal power for an enabled read or write at the
typical corner (1.20 V, 25 C).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1P 1024x32, from release 1.6
     - 2P 1024x32, release 1.5
   * - size
     - 416.64 x 336.46 um
     - 685.49 x 385.37 um
   * - area
     - 140,183 um2
     - 264,167 um2
   * - clock to DOUT, slow corner (1.08 V, 125 C)
     - 7.138 to 7.551 ns
     - 7.298 to 7.714 ns
   * - the same with the 5% late derate
     - 7.93 ns
     - 8.10 ns
   * - clock to DOUT, fast corner (1.32 V, -55 C)
     - 2.629 to 2.787 ns
     - 2.684 to 2.842 ns
   * - setup at the slow corner: MEN, ADDR, DIN
     - 0.974, -0.073, -0.222 ns
     - 0.974, -0.073, -0.340 ns
   * - hold of ADDR and DIN, slow corner
     - 1.380, 1.075 ns
     - 1.380, 1.201 ns
   * - hold of ADDR and DIN, fast corner
     - 0.642, 0.427 ns
     - 0.642, 0.464 ns
   * - energy of a read and of a write, typical corner
     - 48.27 pJ, 58.92 pJ
     - 48.27 pJ, 58.92 pJ on either port

The two capture buffers take 280,365 um2 in place of 528,335 um2, which is
247,969 um2 less, and the seven macros 1,600,096 um2 in place of
1,848,065 um2. An access costs the same energy in both macros, so the capture
buffers' power follows the count of their accesses (section 14).

6 Timing plan
=============

6.1 Clocks and budgets
----------------------

core_clk runs at 100 MHz and pclk at 50 MHz in the functional mode, both at
25 MHz in the shift mode. Setup uncertainty is 300 ps on core_clk and 600 ps
on pclk, hold uncertainty 50 ps, and on-chip variation is modelled by 5%
derates, early and late, on cells and nets. Timing is closed at the slow corner
(1.08 V, 125 C) for setup and at the fast corner for hold.

Every port is registered inside the block, so an input budget leaves the
period less the external delay for the first register stage. The table gives
the budgets, counted from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - External delay
     - Left inside at the slow corner
   * - sample stream (core_clk)
     - 4.0 ns in, 4.0 ns out
     - 10 - 4.0 - 0.3 = 5.7 ns
   * - report stream (core_clk)
     - 4.5 ns in, 4.5 ns out
     - 10 - 4.5 - 0.3 = 5.2 ns
   * - APB and irq (pclk)
     - 10 ns in, 10 ns out
     - 20 - 10 - 0.6 = 9.4 ns
   * - test ports
     - 40% of the period
     - 60% of the period less uncertainty

APB read data is loaded in the setup phase, so PRDATA, PREADY and PSLVERR leave
from registers. The sample stream has a two-entry skid buffer, so its TREADY
comes from a register. The report stream's TVALID, TDATA and TLAST leave from
its output register, and its TREADY reaches only that register's load enable.

6.2 Memory paths
----------------

This section gives the memory paths of the lower-cost block. The drive-test
block's two-port read at 10 ns is derived in section 16.4.

The table gives the macros' clock to output from the kit's Liberty files,
over the range of their delay tables.

.. list-table::
   :header-rows: 1

   * - Macro
     - Slow corner
     - Fast corner
     - Slow corner with the 5% late derate
   * - RM_IHPSG13_1P_1024x64_c2_bm_bist, A_DOUT
     - 7.165 to 7.580 ns
     - 2.638 to 2.796 ns
     - 7.96 ns
   * - RM_IHPSG13_1P_1024x32_c2_bm_bist, A_DOUT
     - 7.138 to 7.551 ns
     - 2.629 to 2.787 ns
     - 7.93 ns

With 300 ps of uncertainty and the setup of the read register (a scan flop,
about 0.32 ns at the slow corner), a DOUT into a register clocked with its
macro needs 7.93 + 0.32 + 0.30 = 8.55 ns on a capture buffer and
7.96 + 0.32 + 0.30 = 8.58 ns on a bin bank. That leaves about 1.4 ns of the
10 ns period for the wire to the read register and the clock skew. Every DOUT
goes straight into a read register placed beside its macro, and the SRAMs'
clock pins are sinks of the core_clk tree like their read registers. No SRAM
is clocked ahead of its read registers.

Release 1.5 needed 8.6 to 8.7 ns for the same path against its period of
8.0 ns. It clocked every SRAM about 0.8 ns ahead of its read registers from a
buffer of its own (sg13g2_buf_8, named after the SRAM with _clock_advance),
fed from an upper net of the SRAM's branch of the core_clk tree and trimmed
with delay buffers to 0.78 to 0.88 ns (run 25). The flow keeps that stage,
switched off.

Address, data and enables come from registers. Input setup at the slow
corner is at most 0.974 ns (MEN), with ADDR at -0.073 ns and DIN at
-0.308 ns (bin banks) and -0.222 ns (capture buffers) at most. The read
registers' hold is safe, because at the fast corner DOUT comes at least
2.629 ns after the SRAM's clock. The SRAMs' input hold, up to 1.380 ns (ADDR)
and 1.218 ns (DIN) at the slow corner and up to 0.642 ns at the fast corner,
is no longer eased by an early SRAM clock. The layout adds delay cells at the
SRAM inputs where hold needs them and keeps a 0.1 ns hold margin there at
both corners.

Every read completes in one cycle, so the block has no multicycle path, and
the bin update keeps its five edges (section 4.2).

The figures above are the plan's, from the Liberty tables alone. The memory
path report (``make memory-paths``) times the read and input paths of the
routed release 1.6 layout with its extracted parasitics. The table gives its
worst slack in each mode and corner (run 27).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Read setup
     - Read hold
     - Input setup
     - Input hold
   * - functional, slow
     - +1.526 ns
     - +6.705 ns
     - +3.975 ns
     - +0.550 ns
   * - functional, fast
     - +6.687 ns
     - +2.444 ns
     - +7.656 ns
     - +0.186 ns
   * - shift, slow
     - +31.526 ns
     - +6.705 ns
     - no timed path
     - no timed path
   * - shift, fast
     - +36.687 ns
     - +2.444 ns
     - no timed path
     - no timed path

The worst read setup is a bin bank's (bin bank 4 into its read register).
Its slack after wire and skew is above the 1.4 ns that the plan leaves for
them, because the plan takes the largest entry of the delay table. The worst
read hold is on capture buffer 1's read
register. The worst input setup runs from the bin accumulator's update
register to bin bank 2's address, and the worst input hold from the capture
port's data register (port_data1) to capture buffer 1's DIN, which keeps the
0.1 ns hold margin at both corners. In the shift mode the wrappers hold the
SRAMs disabled, so no path into them is timed.

6.3 Crossings and resets
------------------------

Configuration is held in the start register during a search. Status levels
cross through two-flop synchronizers, and START, ABORT, bin reads and result
reads through four-phase request and acknowledge handshakes whose data is held
stable from before the request until the acknowledge. The PHASE 3 level of
section 4.7 is one more status level, carried by its own two-flop
synchronizer and listed as a synchronizer crossing in sign-off's
configuration. The crossing paths are bounded by set_max_delay of one
core_clk period (10 ns) in both directions, without clock latency, and have
no hold check. The bound keeps the data of a handshake within one destination
cycle of its request, which is less than the two synchronizer cycles that the
request needs. Both asynchronous resets are bounded the same way, by one
period of their own clock.

Each reset clears its own domain and its side of every crossing, never a
crossing's data register. The minimum reset length is derived in
*ARCATA-SRCH Cell Searcher: Interface*, section 7.1.

The register file holds a START written after an ABORT with three pclk flags,
by the rule of *ARCATA-SRCH Cell Searcher: Interface*, section 6.1.
abort_wait is set with the ABORT and cleared when the core goes into reset or
when a fresh snapshot shows BUSY = 0. abort_fresh is set once a snapshot
request is taken while the command crossing is ready with no ABORT pending.
The command crossing is ready again only after the ABORT's four-phase
handshake has completed, so such a request is made after the ABORT's
acknowledge. abort_seen is set when a snapshot loads the view while
abort_fresh is 1. A START is held while abort_wait is 1 and abort_seen is 0,
by taking PSEL away from the access decode, so PREADY stays low and the
access phase is decoded as a missed setup once the hold ends. A START decoded
while abort_wait is still 1 ends with PSLVERR in the register file and never
reaches the core. The hold thus ends on the command and status crossings
alone and never waits on the report stream.

The command crossing answers each request with two bits: 1 for a START that
search control takes, and DONE as it stood before the request. The core
holds DONE only while idle, so an answer with DONE is always one to a START
taken, and that START clears DONE in the cycle in which it is taken. The
register file sets IRQ_STATUS[0] from a snapshot that shows DONE, or from
that answer, in either case only while the view shows DONE = 0, after the
first snapshot since presetn and with the core up, which is the rule of
*ARCATA-SRCH Cell Searcher: Interface*, section 5. ABORTED needs no such
answer, since a START written after an ABORT reaches the core only after a
snapshot has shown BUSY = 0, which loads ABORTED.

7 Floorplan
===========

The utilization target, the macro regions, the pin order and the power grid
of this section hold for both configurations. The outline, macro places and
pin places that it gives are the lower-cost block's, and section 16.5 gives
the drive-test block's.

7.1 Outline
-----------

Utilization is the standard-cell and macro area over the core area of the
routed design, with a target of 52%. The floorplan check holds the routed
design to 52% within half a point. The 50 to 54% band of the sign-off limits
is the tolerance of a layout and not a second target. Spare cells count as
standard cells, and decap, like fill, is left out.

From release 1.7 the lower-cost block sits in a strip under the neighbouring
DSP block, so the die is at most 1,650 um tall and its width over its height
lies between 1.96 and 2.04, with the long edge north. The die-area ceiling of
5,250,000 um2 stays. Release 1.7 lays out release 1.6's netlist, so its
outline is derived from release 1.6's routed design (run 27). The table gives
the derivation.

.. list-table::
   :header-rows: 1

   * - Item (um2)
     - Release 1.7
   * - routed standard cells of release 1.6 (run 27, spares included, decap
       left out)
     - 1,076,542
   * - growth after placement, release 1.6's (run 27)
     - 29,932
   * - macros (five bin banks, two single-port capture buffers)
     - 1,600,096
   * - core at 52%
     - 5,147,381

At 2:1 that core needs 425 rows of 3.78 um, whose die of 3,233.28 x
1,629.18 um (5,267,595 um2) passes the ceiling. The core then takes the most
rows whose 2:1 die stays under the ceiling and the height limit, 424 rows
(1,602.72 um), and the most sites of 0.48 um under the ceiling and the top of
the aspect band, 6,687 sites (3,209.76 um), since 52% would need 6,691. The
core of 5,144,347 um2 has the margins of release 1.6, so the die is 3,229.92
x 1,625.40 um (5,249,912 um2, 88 um2 under the ceiling, aspect 1.987). The
planned utilization is 52.03%, which leaves 24,144 um2 of growth before
52.5%. The first placement on it held 1,044,615 um2 of cells, 51.41% and
51.99% with the growth added (run 28), and the routed design of run 29 holds
1,078,888 um2 and gives 52.08%, 21,798 um2 inside the band. The rows are
settled at the nominal aspect first. A core of 425 rows and 6,671 sites would
also fit, at aspect 1.978, but its area (5,144,142 um2) is no larger.

Release 1.6's capture buffers take 247,969 um2 less than release 1.5's
(section 5), and its die area has a ceiling of 5,250,000 um2. Its outline is
derived again from the cells of its own first placement at 10 ns, with
release 1.5's growth from placement to the routed design added because no
routed release 1.6 design existed yet. The table gives the derivation.

.. list-table::
   :header-rows: 1

   * - Item (um2)
     - Release 1.6
   * - placed cells, first placement at 10 ns (55,526 cells, spares
       included, decap left out)
     - 1,046,609
   * - growth after placement, release 1.5's (run 25)
     - 29,368
   * - routed standard cells, estimate
     - 1,075,977
   * - macros (five bin banks, two single-port capture buffers)
     - 1,600,096
   * - core at 52%
     - 5,146,294

The core height is rounded up to the row grid and the width to the site grid
at aspect 1.4. A core of 5,146,294 um2 needs 508 rows of 3.78 um, whose die
of 2,708.64 x 1,942.92 um (5,262,671 um2) passes the ceiling. Where that
happens the core takes the most rows whose die stays under the ceiling, and
utilization ends above 52%. The core of release 1.6 is therefore 507 rows
and 5,590 sites of 0.48 um, 2,683.20 x 1,916.46 um (5,142,245 um2, aspect
1.400, long edge north), with 10.08 um and 11.34 um of margin to the die of
2,703.36 x 1,939.14 um (5,242,194 um2, 7,806 um2 under the ceiling). The
planned utilization is 52.04%, inside the floorplan check's half point. On
the placed design the check gave 51.47%, and 52.04% with the growth added.
The routed design of run 27 holds 1,076,542 um2 of standard cells and gives
52.05%. Its own growth after placement is 29,932 um2, 564 um2 more than the
figure that the outline took. The flow takes the core size as given and
stops if the rule above gives another one. The second row keeps 371.4 um
free at each end and between banks 3 and 4.

Earlier outlines followed the same rule. Release 1.5's was
derived from its routed 8.0 ns design as measured in run 25 on release 1.3's
outline. The table gives that derivation, with the figures of releases 1.0
(run 08), 1.1 (run 13) and 1.2 (run 19) beside it.

.. list-table::
   :header-rows: 1

   * - Item (um2)
     - Release 1.0, run 08
     - Release 1.1, run 13
     - Release 1.2, run 19
     - Release 1.5, run 25
   * - placed cells
     - 1,123,427
     - 931,001
     - 902,659
     - 947,220
   * - clock trees, hold buffers and repair after placement
     - 36,337
     - 29,960
     - 32,563
     - 29,368
   * - routed standard cells
     - 1,159,764
     - 960,961
     - 935,222
     - 976,588
   * - macros
     - 1,848,065
     - 1,848,065
     - 1,848,065
     - 1,848,065
   * - core at 52%
     - 5,784,287
     - 5,401,973
     - 5,352,476
     - 5,432,026

The core height is rounded up to the row grid and the width to the site grid
at aspect 1.4, so that utilization does not exceed 52%. Release 1.5's core
was 2,762.40 x 1,973.16 um (522 rows), with the same margins to the die of
2,782.56 x 1,995.84 um (5,553,545 um2), inside that release's die-area goal
of 5,450,000 to 5,560,000 um2. Its routed design gave 51.82%. On the placed
design the floorplan check adds the growth after placement (29,368 um2 in
releases 1.5 and 1.6) before it compares with the target.

Release 1.3's die (2,761.44 x 1,980.72 um, 5,469,639 um2, with a core of
2,741.28 x 1,958.04 um in 518 rows) would have held release 1.5's routed
design at 52.62%, outside the floorplan check's band of 51.5 to 52.5%, so the
outline moved. The pin order and the pin edges are kept (117 pins on the
north edge, 104 on the west edge), and the macros are placed by the rules of
section 7.2 relative to the new core.

Release 1.3 kept release 1.2's outline. Its spare cells (section 11) added
26,791 um2, 0.50 points, and its routed design gave 52.44%, inside the band.
Release 1.1's core was 2,751.84 x 1,965.60 um in a die of 2,772.00 x
1,988.28 um (5,511,512 um2), and release 1.0's 2,846.88 x 2,033.64 um in a
die of 2,867.04 x 2,056.32 um.

7.2 Macros and regions
----------------------

The macros block Metal1 to Metal4 and have their pins on one edge, and only
Metal5 crosses them, so they are placed facing the logic that uses them. The
table lists the rows, with 20 um halos around every macro.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - south row, orientation MX (pins north)
     - bin banks 0, 1, 2 side by side
   * - bin channel, about 200 um high
     - bin accumulator, the five read registers, the write bus
   * - second row, orientation R0 (pins south)
     - bin banks 3 and 4, with more than 300 um free at each end and between them
   * - north edge, orientation R0 (pins south)
     - capture buffers 0 and 1, side by side in the middle of the edge
   * - below the capture buffers
     - SSS capture and detector
   * - east of the capture buffers
     - sample intake, window and correlator lanes
   * - centre
     - offset combiner, candidate list, search control
   * - west of the capture buffers
     - report stream and APB registers

From release 1.6 the lower-cost block's capture buffers are single-port
macros of 416.64 x 336.46 um, in place of release 1.5's two-port 685.49 x
385.37 um. Both stand flush with the core's north edge, 40.32 um apart and
centred on the core, so the report bus ends west of them and the sample bus
starts east of them.

In release 1.7 the south row stands 388.32 um in from each side of the core.
The second row spreads banks 3 and 4 evenly, with 546.9 um free at each end
and between them. A second arrangement with 300 um at each end and 1,040.8 um
between them placed and routed worse (run 28). Between the capture buffers'
bottom (1,277.60 um) and the second row's top (884.56 um) 393 um remain for
the SSS capture, the port arbiter and the detector. Four banks in the south
row would fit only with 20 um gaps, leaving under 6 um at either end of the
row, so no route could pass it. The table gives the places of release 1.7's
macros in its DEF, in um from the die's lower-left corner (run 29), beside
release 1.6's (run 27).

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Release 1.7 lower left
     - Release 1.7 upper right
     - Release 1.6 lower left
   * - bin bank 0
     - MX
     - 398.40, 11.34
     - 1,182.88, 347.80
     - 134.88, 11.34
   * - bin bank 1
     - MX
     - 1,223.04, 11.34
     - 2,007.52, 347.80
     - 959.52, 11.34
   * - bin bank 2
     - MX
     - 2,047.68, 11.34
     - 2,832.16, 347.80
     - 1,784.16, 11.34
   * - bin bank 3
     - R0
     - 556.80, 548.10
     - 1,341.28, 884.56
     - 381.60, 548.10
   * - bin bank 4
     - R0
     - 1,888.32, 548.10
     - 2,672.80, 884.56
     - 1,537.44, 548.10
   * - capture buffer 0
     - R0
     - 1,178.40, 1,277.60
     - 1,595.04, 1,614.06
     - 914.88, 1,591.34
   * - capture buffer 1
     - R0
     - 1,635.36, 1,277.60
     - 2,052.00, 1,614.06
     - 1,371.84, 1,591.34

7.3 Pins
--------

The north edge carries both AXI4-Stream buses on Metal4 in the DSP block's
order, west to east: reports then samples, LSB first, handshakes at each
bus's east end. That is m_axis_report_tdata[0] to [63], m_axis_report_tlast,
m_axis_report_tvalid and m_axis_report_tready, then s_axis_sample_tdata[0]
to [47], s_axis_sample_tvalid and s_axis_sample_tready. TLAST belongs to the
transfer, so it lies with the data. The report bus lies west of the capture
buffers and the sample bus east of them. The west edge carries the APB bus,
irq, both clocks, both resets and the test ports on Metal3, above the second
macro row. The pin-order file (flow/pin_order.txt) is written by the same
script that places the pins.

The 67 report pins spread over 1,128.3 um and the 50 sample pins over
1,127.8 um of the north edge. The 104 west pins take 689.5 um, from
20 um above the second row (904.56 um) to 20 um below the core's top
(1,594.06 um), 6.6 um a pin. The nearest macros stand 388 um (south row) and
547 um (second row) in from the west edge, so the span could reach down to
the core's bottom. It stays above the second row, where core_clk enters near
the middle of the edge's height and the APB pins lie beside the registers.

7.4 Power grid
--------------

Metal1 follow-pins feed the rows. Metal5 straps 2 um wide run east to west at a
52.92 um pitch over the core, halfway between two rails, and at a 25.2 um pitch
over every macro, where they join the macros' Metal4 VDD, VDDARRAY and VSS
pins. TopMetal1 straps 4 um wide at a 100 um pitch run north to south and are
the block's supply pins. TopMetal2 is left to the chip. The static IR drop is
at most 3% per rail.

8 Clocking
==========

8.1 Clock trees
---------------

core_clk enters on the west edge, and its tree serves the clock gates, the
flops that run in every cycle and the seven macros' clock pins, which are
sinks like their read registers (section 6.2). Each gate drives a tree of its
own below it. pclk has its own tree in the west, for about 480 flops and their
gates. Leaf clusters hold at most eight sinks, because the library's fanout
limit of 8 also binds clock nets, and the tree builder's skew is bounded to
150 ps. In the shift mode every gate is transparent through its test enable,
which scan_en drives.

The clock tree stage reports each SRAM's clock latency against the mean
latency of its read registers, with the placement's parasitics. In release
1.6 (run 27) each SRAM's clock arrives between 0.087 ns before and 0.008 ns
after its read registers' (2.151 to 2.259 ns at the SRAMs). In release 1.7
(run 29) it arrives 0.004 to 0.087 ns before them (2.171 to 2.218 ns). The
report holds these figures to no bound.

The wider core of release 1.7 did not lengthen the tree. The table gives the
project's clock report on the routed designs, core_clk's sinks in the
functional mode, insertion delay without derates (release 1.7 in run 29,
release 1.6 in run 27).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7
     - Release 1.6
   * - core_clk insertion, slow, min / mean / max (ns)
     - 1.899 / 1.980 / 2.090
     - 1.883 / 2.032 / 2.140
   * - core_clk skew, slow (ns)
     - 0.191
     - 0.257
   * - core_clk insertion, fast, min / mean / max (ns)
     - 0.776 / 0.819 / 0.850
     - 0.791 / 0.848 / 0.874
   * - core_clk skew, fast (ns)
     - 0.074
     - 0.083
   * - pclk insertion, slow, mean, and skew (ns)
     - 0.988, 0.074
     - 0.956, 0.086

8.2 Clock gates
---------------

Every register bank of eight bits or more that holds its value in some cycles
is behind a clock gate (the kit's sg13g2_slgcp_1) whose enable is the bank's
own load condition, so no register changes value in another cycle than it
would without the gate. No gate serves a whole unit. Most gates are inferred
by synthesis from enables that the RTL states plainly, and the rest are
instantiated through clock_gate where the enable is the OR of several loads
of one bank or comes from the other clock. Of 8,175 flops, 7,849 are behind a
gate. The 326 that run in every cycle are one-bit control flops, the
synchronizers and reset bridges, and short counters. The table lists the
gates by unit, from the synthesis of release 1.2.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instantiated
     - Inferred
     - Gated flops
     - Free-running flops
   * - u_window
     - 1
     - 0
     - 3,072
     - 0
   * - u_correlator
     - 7
     - 6
     - 1,402
     - 44
   * - u_combiner
     - 6
     - 22
     - 462
     - 46
   * - u_detector
     - 0
     - 105
     - 793
     - 48
   * - u_bins (with the bank read registers)
     - 0
     - 69
     - 542
     - 29
   * - u_list
     - 1
     - 40
     - 288
     - 0
   * - u_report
     - 2
     - 41
     - 305
     - 18
   * - u_capture, capture_ram (x 2)
     - 3
     - 21
     - 208
     - 19
   * - u_intake
     - 0
     - 19
     - 140
     - 28
   * - u_control
     - 3
     - 0
     - 92
     - 9
   * - u_regs (pclk)
     - 10
     - 6
     - 359
     - 37
   * - crossings and reset bridges
     - 2
     - 16
     - 186
     - 48

The instantiated gates and their enables are:

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enable
   * - u_window.u_clock_gate
     - the 128 window taps
     - the window shift of section 8.3
   * - u_correlator lane and root gates
     - a lane group's operands, and the root 25 and 29 sums of an antenna
     - the group's hypothesis valid or busy, and the sum's slot write
   * - u_combiner rotation, slot and pipeline gates
     - rotation registers, the four turned slots, the squares pipeline
     - rotation active, the slot's write, and a run or valid data in C1 or C2
   * - u_regs.u_read_gate
     - PRDATA
     - the bus state machine's data load
   * - u_regs.u_bin_gate, g_result[k].u_result_gate
     - upper words of a bin read and of result rank k
     - the crossing's done in BIN_WAIT or RESULT_WAIT for rank k
   * - u_command_crossing and u_bin_crossing request gates
     - request words of 45 and 13 bits
     - the request handshake on pclk
   * - u_control.u_config_gate
     - the search configuration
     - START taken
   * - u_control.u_tail_gate, u_threshold_gate
     - the two stages of the capture threshold F
     - the first and second cycle after START taken, and after reset
   * - u_list.u_valid_gate
     - the entry valid bits
     - START or an offer
   * - u_report.u_written_gate, u_order_gate
     - written flags, detection order
     - START or a result, and a result
   * - u_capture.u_slot_gate, u_written_gate, u_order_gate
     - slot flags and parities, written flags, fill order
     - START, ABORT or a capture write (with a transfer for the written
       flags), and a filled slot

The SRAM read registers of the five bin banks and both capture buffers load
only in the cycle after their array was read, because an array holds its
output until its next read. A one-bit read flag, reset like the registers,
gives that cycle, and synthesis gates each register on it.

8.3 Window shift
----------------

The window shifts only on samples that some correlated hypothesis reads.
Correlated hypothesis t reads samples t to t + 127, so sample n of a search is
shifted exactly when some correlated hypothesis t has t <= n <= t + 127
(section 2.1 gives which hypotheses are correlated). Every correlated
hypothesis then finds its 128 samples in the window in order, as when every
sample shifted. Samples between searches, in the capture and detect phases
and before the window in each half-frame are not shifted. A window that wraps
past position 4,799 shifts across the half-frame boundary, and with
WL = 4,800 every sample from 0 to 9,600 A + 126 is shifted.

The intake places hypothesis t = n at head sample n with lead counters of the
position, sample bit and half-frame, applies the window test of section 2.1
to them and registers the result. A 7-bit count is set to 127 on each
correlated lead hypothesis and counts down on every later search sample, and
the window shifts on a search sample whose lead hypothesis is correlated or
whose count is not zero. START clears both, and an assertion holds that every
hypothesis start shifts its last sample in. The intake's counters load only
on a search sample or START.

9 Test
======

Every flop becomes a scan flop after the floorplan, and the chains are
stitched by location after global placement. Chains 0 to 6 are on core_clk
and chain 7 on pclk, so no chain mixes clocks, and no chain ends on a
synchronizer's first stage. In the shift mode scan_en and test_mode are 1,
test_mode bypasses the reset synchronizers and the wrappers hold the SRAMs
disabled. The scan ports exist in the RTL, with scan_out driven low until the
chains are stitched. The spare flops of section 11 join their domain's chains
like every other flop. In the lower-cost block so do the capture port's
register and the detector's group and result buffers. Whatever the scan load
leaves in the port register, the capture buffers take no access in test mode,
because their wrappers hold MEN low.

10 Verification
===============

A Python reference model (model/) computes every value of section 3 and writes
the bench's cases into tests/cases/. The self-checking testbench drives AXIS
and APB, reads the window's bins back over APB after accumulation and compares
every bin and report beat. The workload is two half-frames with W0 = 200,
WL = 64 and A = 1, so no capture runs past the two half-frames, and the bench prints ``FIGURE cycles N`` (first sample accepted to last
report handshake) and ``FIGURE bin_update_cycles N`` (largest bin-update
latency seen in that run).

The assertions of the RTL are checked in every simulation run, and one that
fails ends the run with an error. The table lists those that guard the shared
port of the lower-cost block's capture buffers and its transform (section
4.5).

.. list-table::
   :header-rows: 1

   * - Assertion
     - Module
     - Holds
   * - request_held
     - capture_port
     - a detector request that waits keeps its address and write flag, and a
       write its data, until granted or until an abort sends the detector idle
   * - capture_not_in_job
     - capture_port
     - no capture write into the slot that the detector works on
   * - read_after_write
     - sss_detector
     - no read of a word that the current pass has read and not yet written
       back
   * - write_once
     - sss_detector
     - every write of a pass goes to a word that the pass has read and not
       yet written
   * - written_before_search
     - sss_detector
     - every word of the slot written back when the transform ends
   * - one_product
     - sss_group
     - at most one product a cycle on the shared multiplier
   * - result_taken_first
     - sss_group
     - no result entry written again before its write-back
   * - taken_when_ready
     - sss_group
     - a write-back takes only a result that is ready

A shift probe beside the bench checks the sample window against the shift
rule of section 8.3. The probe numbers the samples that leave the intake after
START, applies the rule with the W0, WL and A that the core took at START, and
compares the result with the window's shift enable sample by sample. A shift
that no hypothesis needs changes no bin, so the bench alone cannot see it. ABORT, a new START, a core reset,
DONE or the end of the run closes a search, and the probe prints one line for
each search and fails the run on any count or sample that differs.

Cases edge0 (W0 = 0, WL = 64, A = 2) and edge4799 (W0 = 4,736, WL = 64,
A = 2) place cells on the first and last hypotheses of windows that start at
position 0 and end at position 4,799 without wrapping. ``make shift-probe``
runs the probe with the bench in the runs below, and ``make shift-probe-bad``
requires it to fail on an intake that shifts on every search sample, which
the bench alone passes.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench arguments
     - Edge reached
   * - edge0
     - ``+test=wrap +case=edge0``
     - W0 = 0 below the full window, samples before START
   * - edge4799
     - ``+test=wrap +case=edge4799``
     - window ending at position 4,799 without wrapping
   * - wrap
     - ``+test=wrap``
     - window wrapping past position 4,799
   * - fullwin_gaps
     - ``+test=fullwin +gaps=30``
     - WL = 4,800 and W0 = 0, with source gaps
   * - accum16
     - ``+test=accum16``
     - A = 16
   * - workload
     - ``+test=workload``
     - A = 1
   * - backpressure
     - ``+test=backpressure``
     - source gaps and report back-pressure, WL = 906
   * - overlap
     - ``+test=overlap``
     - configuration written again after START
   * - abort
     - ``+test=abort``
     - ABORT in every phase, and a START taken while samples stream
   * - abort_edge0
     - ``+test=abort +case=edge0``
     - the same with W0 = 0, so the first samples after that START are shifted
   * - registers
     - ``+test=registers``
     - searches without samples, one with W0 = 4,799, WL = 4,800 and A = 16
   * - resets
     - ``+test=resets``
     - searches that a core reset ends

A clock gate probe is bound into every instance of clock_gate, the
instantiated gates of section 8.2. It latches the wrapper's enable while clk
is low, as the kit cell does, and requires the gated clock to rise exactly
once in each cycle in which the latched enable or the test enable is 1, and
never in any other cycle. The gates that synthesis infers exist only in the
netlist, so the probe does not see them. A read register probe is bound into
every capture buffer and bin bank wrapper and holds the read registers to the
load rule of section 8.2. A read is en with we low while test_mode is low in
the wrappers of the bin banks and of the single-port capture buffers, and
pb_en while test_mode is low in those of the drive-test block's two-port
capture buffers. The probe compares both the cycles and the counts of reads
and loads. A gate that opens too often, or a read register that reloads the
output that the array holds, changes only the power, so the bench cannot see
either.

``make gate-probe`` runs both probes with the bench at LANES 12 in the runs
below, prints the cycles in which each gate opened and the reads of each
wrapper, and fails unless each of the 35 gates opened and each of the seven
wrappers was read in at least one run. ``make gate-probe-bad`` requires the
probes to fail on a lane gate whose cell has SCE held at 1 and on capture read
registers that load in every cycle, both of which the bench passes.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench arguments
     - Gates and wrappers reached
   * - workload
     - ``+test=workload``
     - every gate, the capture buffers and bin bank 0
   * - fullwin
     - ``+test=fullwin``
     - every gate, every wrapper
   * - backpressure
     - ``+test=backpressure``
     - every gate, the capture buffers and bin banks 0 and 1
   * - abort
     - ``+test=abort``
     - every gate, ABORT in every phase
   * - registers
     - ``+test=registers``
     - register and control gates, bin reads over APB, no samples
   * - resets
     - ``+test=resets``
     - every gate, reads that a core reset cuts short

The four-state reset check (``make xcheck-rtl``) also reads search control by
its RTL names. Eight core cycles after reset the search configuration and the
capture threshold (capture_first, capture_halfframe and capture_remainder)
must be known, and the gated clocks of their registers must not have been
unknown at any time since reset was asserted. The simulator loads a register
on an edge from 0 to X, so a threshold clocked through unknown load flags
shows a value that the silicon need not hold. ``make xcheck-settle-bad``
requires the check to fail when those flags lose their reset.

11 Base for metal-only fixes
============================

The base layers of the block hold spare cells and decap, so that a functional
fix found after tape-out can be made in Metal1 and above alone. The base is
every layer below Metal1 in the kit's stack (the wells, implants, Activ,
GatPoly, Cont and the kit's other front-end layers), taken by its place in the
stack and not by its GDS number. RTL, function, the synthesized netlist,
outline, pins and abstract are those of release 1.2.

11.1 Spare clusters
-------------------

Every cluster holds the cells in the table, about 280 um2 in two rows. The
flops and their clock gate fill the lower row and the gates the upper one.
The tie cell drives every data input of the cluster, including the flops' D,
over the cluster's own net (spare_NAME_low). Gate outputs are left open.

.. list-table::
   :header-rows: 1

   * - Role
     - Cell
     - Count
   * - nand2_a, nand2_b
     - sg13g2_nand2_1
     - 2
   * - nor2_a, nor2_b
     - sg13g2_nor2_1
     - 2
   * - inv_a, inv_b
     - sg13g2_inv_1
     - 2
   * - a21oi, o21ai
     - sg13g2_a21oi_1, sg13g2_o21ai_1
     - 1 each
   * - xor2, mux2
     - sg13g2_xor2_1, sg13g2_mux2_1
     - 1 each
   * - buf
     - sg13g2_buf_4
     - 1
   * - flop_a, flop_b
     - sg13g2_sdfrbp_1 (scan flop, active-low reset)
     - 2
   * - clock_gate
     - sg13g2_slgcp_1
     - 1
   * - tie
     - sg13g2_tielo
     - 1

From release 1.5 the two flops of a cluster sit behind a clock gate of their
own (spare_NAME_clock_gate) in the flop row. Its enable (GATE) is the output
of flop_a, which the reset clears. With the gate closed flop_a takes no edge,
so it holds 0, and the flops take no clock in the functional mode until a
metal-only fix rewires that enable. Its test enable is on scan_en, like that
of every other clock gate of the block, so the flops shift. In scan capture
the gate opens only where the scan load left flop_a at 1. Neither a tie cell
on the enable nor test_mode on the test enable was kept. The sign-off timer
takes the gate's output from its enable alone, so a tied enable left the 218
spare flops unclocked in both modes and 107 scan inputs behind them
unconstrained (run 25), and test_mode is held at 0 in the functional mode.

Core_clk clusters lie on a triangular grid of 260 um pitch (lines 225.2 um
apart, every second line shifted by half a pitch) over the rows outside the
macro halos. Each grid point takes the free place nearest to it. A point whose
place lies a pitch or more away, or within half a pitch of a cluster already
placed, is left out. Where a row site then lies more than 150 um from every
cluster, a cluster is added at the free place nearest to it, until none does.
Row sites are sampled every 10 um along every third row (28,801 samples in run
21). A pitch of 260 um leaves the fewest clusters for that reach (97 on the
grid and added, against 100 at 250 um and 132 at 270 um, in run 21), because
the free rows (about 3.27 mm2, 28,801 samples of 10 um by three rows) are
broken by the bin channel and the macro rows, and a wider grid leaves gaps
that added clusters must fill.

One more core_clk cluster sits at the centre of the placed cells of each of
u_control and u_report, where a control or report fix lands. Eight pclk
clusters sit at the centres of eight groups of the pclk registers (k-means
from centres spread in y), which lie in u_regs and the crossings. These ten
clusters are placed first, so the grid leaves out its points near them and
the reach counts them too. The table gives the clusters of release 1.7
(run 29) beside those of releases 1.6 (run 27) and 1.5 (run 25). On release
1.7's wider and lower core the same grid pitch gives 104 clusters against
108, and their area counts against the outline's headroom (section 7.1).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.7
     - Release 1.6
     - Release 1.5
   * - core_clk clusters on the grid, added for reach, beside units
     - 86, 8, 2
     - 87, 11, 2
     - 93, 6, 2
   * - pclk clusters
     - 8
     - 8
     - 8
   * - spare instances
     - 1,560 (208 flops, 104 clock gates)
     - 1,620 (216 flops, 108 clock gates)
     - 1,635 (218 flops, 109 clock gates)
   * - spare cell area
     - 29,248 um2, 0.57 points of utilization
     - 30,373 um2, 0.59 points of utilization
     - 30,654 um2, 0.56 points of utilization
   * - sampled row sites
     - 29,354
     - 29,059
     - 29,492
   * - largest distance from a sampled row site to a cluster
     - 149.0 um
     - 148.8 um
     - 149.3 um

The clusters are placed after global placement, when the units' places are
known, and are fixed there (FIRM), so that the detailed placement legalizes
the standard cells around them. The clock pin of a cluster's clock gate is on
the clock port's net of its domain, so it is a sink of the domain's tree above
every other clock gate, and the cluster's flops are clocked from its output
(spare_NAME_clock). The flops' reset pins are on the net of the nearest
register whose reset leads back, through synthesis's buffers, to the root that
most of the domain's registers reach: the output of the domain's reset bridge.
A spare flop is therefore known after reset like every other flop. The flops
are stitched into their domain's scan chains by location like every other scan
flop.

Gates, tie cells and tie nets are dont_touch, so no repair resizes, buffers,
removes or splits them, and the tie nets stay whole. The spare flops are not
dont_touch, because a dont_touch instance's pins can't be reconnected and the
scan stitch, the clock tree builder and hold repair must reconnect them (scan
data, clock, and hold buffers on scan hops). Their fixed place keeps them
where they are. The clock gate is not dont_touch either, because the clock
tree builder must reconnect its clock pin. ``make spare-count`` reads every
saved database from the spare stage on and fails on a spare that is missing,
has another master or has moved, and on a spare that the spare stage's list
does not hold. ``make spare-count-bad`` requires it to fail on a list with one
changed master and one extra spare. The final stage writes the spare list
(instance, master, location, orientation, clock) as the hand-off view
cell_searcher.spares.txt. Its header names the flop that holds each clock
gate's enable. The power that the gated spare flops save is given in the
release's run record.

11.2 Decap
----------

Decap is placed after detailed placement, the clock tree and global routing,
before detailed routing, so that the router and its checker see its Metal1.
Plain fill goes into what is left after routing. The timing ECO stage removes
only the fill before its repairs and reroutes with the decap in place.
Utilization leaves decap out, as it leaves fill out.

The decap target is the charge that one clock cycle draws from the supply,
held within 5% of the supply. Release 1.2's standard cells draw 11.73 mW at
the typical corner (20.22 mW less the macros' 8.49 mW), which is 117 pJ and
98 pC a cycle at 100 MHz and 1.2 V, and 98 pC at 60 mV needs 1,630 pF. The
capacitance of a decap cell is the gate-oxide capacitance of its two
transistors (kit netlist and the oxide thickness of the kit's models:
2.24 nm for the NMOS, 1.97 nm for the PMOS), an upper bound.

.. list-table::
   :header-rows: 1

   * - Cell
     - Gate area (um2)
     - Capacitance (fF)
   * - sg13g2_decap_8
     - 0.84 NMOS, 2.00 PMOS
     - 47.9
   * - sg13g2_decap_4
     - 0.42 NMOS, 1.00 PMOS
     - 24.0

The layout places decap guided by the grid's static drop: 35,437 cells of
434,718 um2 in release 1.3, and 35,917 cells of 435,578 um2 in release 1.6
(run 27).

Release 1.2 kept decap out of the rows because decap was held to break Metal1
spacing (M1.b). Release 1.2's routing filled with decap after routing showed
no M1.b marker in the kit's deck (run 21): the router's Via1 pads end 0.13 um
inside their cells and the decap's Metal1 lies 0.13 um or more inside its
edge, so the closest approach is 0.260 um. Decap goes in before routing all
the same, so that the router and its checker see it.

11.3 A metal-only fix
---------------------

A metal-only fix keeps every base-layer shape and every instance's master,
location and orientation. It may change Metal1, the vias and the signal metals
above, up to Metal5; the supply grid on Metal5 and TopMetal1 stays as it is.
It takes its cells from the spare list. A gate input is taken off its
cluster's tie net and joined to the new signal, and the gate's output is
joined to its load. A spare flop needs D taken off the tie net and Q joined to
its loads. From release 1.5 the enable of its cluster's clock gate must also
be taken off flop_a's output and joined to the new enable, so that the flop
takes a clock. Its clock, reset and
scan connections are in place, and Q keeps driving the next flop's scan input,
so the chain stays whole. The fix is judged by sign-off's frozen check against
this release's database, with keep = ["ports", "pins", "pin_order", "outline",
"placement", "base_layers", "clock_tree"] and no exception: a rewired spare
keeps its master and place, so it changes no base layer, and an exception that
matches nothing would fail the check. The hand-off keeps the database, DEF and
GDS that such a start needs. Section 12 is the first such fix.

12 Release 1.4: abort interrupt
===============================

Release 1.4 adds the ABORTED interrupt and fixes two faults of the interrupt
of release 1.3, as interface sections 5, 6.1, 6.3 and 7.3 state them. It is a
metal-only fix of release 1.3's routed database (section 11.3): 36 spare
cells of the pclk clusters are rewired in Metal1 to Metal5, and no cell is
added, removed, resized or moved. In release 1.4 the RTL of the repository
stayed release 1.3's, and the change to it was a patch applied to a copy.
Release 1.5 takes the change into the sources (section 13).

12.1 Function
-------------

All of the change is pclk logic in the register file. Five registers are
added, each held by a spare flop on pclk's synchronized reset.

.. list-table::
   :header-rows: 1

   * - Register
     - Next state
   * - IRQ_ENABLE[1]
     - PWDATA[1] on a write of IRQ_ENABLE
   * - IRQ_STATUS[1]
     - 1 on a snapshot that first shows ABORTED, after the first snapshot
       since presetn; else 0 on a write of IRQ_STATUS with PWDATA[1] = 1
   * - view_valid
     - 1 on any snapshot; cleared by presetn only
   * - abort_wait
     - 1 while an ABORT is pending (the next state of abort_pending); else 0
       when the core is in reset, or when a fresh snapshot shows BUSY = 0
   * - abort_fresh
     - 0 while abort_wait is 0; else 1 once a snapshot request is taken while
       the command crossing is ready with no ABORT pending

The set term of IRQ_STATUS[0] gains view_valid, which is the fix of the
first snapshot after presetn. The next state of irq is the OR of both bits'
IRQ_STATUS[n] AND IRQ_ENABLE[n], so irq still follows its bits by one cycle.
PRDATA[0] gains ID's bit 0 and PRDATA[1] gains bit 1 of IRQ_ENABLE and
IRQ_STATUS. Section 6.3 describes how abort_wait and abort_fresh, with a
third flag, hold a START written after an ABORT.

12.2 Spare cells taken
----------------------

The cells come from the pclk clusters around the register file. The ECO list
of the fix names each cell, the function that it takes and the nets that it
joins, and the spare list of release 1.4 marks each cell with the net that it
drives. Where a cluster's own NAND2 or inverters were taken or lay farther
away, an AOI21 or OAI21 stands in for a NAND2 with its third input left on
the tie-low net (B1 of the AOI21, A2 of the OAI21), and a NOR2 stands in for
an inverter with B left there.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Cells taken
     - Left
   * - spare_pclk_00
     - none
     - 11 gates, 2 flops
   * - spare_pclk_01
     - 1 flop, 1 inverter, 1 OAI21
     - 9 gates, 1 flop
   * - spare_pclk_02
     - none
     - 11 gates, 2 flops
   * - spare_pclk_03
     - 2 flops, 2 NAND2, 1 NOR2, 1 AOI21, 1 OAI21, 1 MUX2
     - 5 gates
   * - spare_pclk_04
     - 1 flop, 2 NAND2, 1 inverter, 1 AOI21, 1 OAI21
     - 6 gates, 1 flop
   * - spare_pclk_05
     - 1 inverter, 1 AOI21, 1 OAI21
     - 8 gates, 2 flops
   * - spare_pclk_06
     - 1 NAND2, 2 NOR2, 1 AOI21, 1 OAI21, 1 MUX2
     - 5 gates, 2 flops
   * - spare_pclk_07
     - 1 flop, 2 NAND2, 2 NOR2, 2 inverters, 1 AOI21, 1 OAI21, 1 MUX2
     - 2 gates, 1 flop
   * - 99 core_clk clusters
     - none
     - all

The fix takes 5 of the 16 pclk flops and 31 of the 88 pclk gates (7 NAND2,
5 NOR2, 5 inverters, 6 OAI21, 5 AOI21 and 3 MUX2), so 11 flops and 57 gates
stay for a later fix on pclk, among them every XOR2 and every drive-4 buffer,
and the 99 core_clk clusters are whole. The cells were given to the
functions so that the sum of the distances from each cell to the pins that it
joins is least, by a greedy choice and pairwise swaps, and the ECO list holds
the result.

12.3 Nets of the release netlist
--------------------------------

Synthesis merged the register file's decode, so the fix taps nets of the
release netlist by their logic function. Each net below was found by its
function over random values of the registers and ports, and the fixed
netlist's equivalence with the patched RTL proves the whole choice.

.. list-table::
   :header-rows: 1

   * - Net
     - Function
     - Use
   * - net7838
     - PSEL after its input buffer
     - held START; its one load moves to the masked PSEL
   * - u_regs._0610_
     - START write decode (CTRL, PWRITE, PWDATA[0], not PWDATA[1])
     - held START
   * - u_regs._0658_
     - next state of abort_pending
     - sets abort_wait
   * - _4196_
     - abort_pending
     - abort_fresh
   * - _5708_
     - command crossing ready
     - abort_fresh
   * - _5893_
     - status crossing ready
     - abort_fresh
   * - _5774_
     - status snapshot done
     - view_valid, abort_wait
   * - _0043_, _0045_
     - snapshot's BUSY and ABORTED
     - abort_wait, IRQ_STATUS[1]
   * - _5685_
     - core in reset as seen from pclk
     - abort_wait
   * - u_regs._0558_
     - snapshot done with the core up
     - set terms of both bits; its load at the set term of IRQ_STATUS[0]
       moves to the same term AND view_valid
   * - u_regs.view_aborted
     - ABORTED in the view
     - IRQ_STATUS[1]
   * - u_regs._0527_, u_regs._0127_
     - write access, and the IRQ_STATUS address
     - clear of IRQ_STATUS[1]
   * - net7843
     - PWDATA[1] after its input buffer
     - IRQ_ENABLE[1], clear of IRQ_STATUS[1]
   * - u_regs._0642_
     - no write of IRQ_ENABLE
     - IRQ_ENABLE[1]
   * - u_regs._0669_
     - IRQ_STATUS[0] AND IRQ_ENABLE[0]
     - irq; its load, irq's D, moves to the OR of both bits
   * - u_regs._0045_, u_regs._0113_, net3786
     - state idle, no PWRITE, no access start (a repair buffer's copy, since
       the inverter of u_regs._0049_ already drives the fanout limit of 8)
     - read of bit 1
   * - u_regs._0138_
     - the IRQ_ENABLE address
     - read of bit 1
   * - u_regs._0395_
     - no read of ID in this cycle
     - read of ID's bit 0
   * - u_regs._0167_, u_regs._0184_
     - next PRDATA[0] and PRDATA[1] of release 1.3
     - their loads, the PRDATA flops' D, move to the new next values

12.4 Timing
-----------

Every new path is a pclk path inside the register file, with a period of
20 ns. The longest runs from APB's inputs through the masked PSEL and the
read decode into PRDATA, which the fix lengthens by one MUX2 and its wire
from the spare cluster; its slack is given with the release's figures. The
fix's registers load from the status crossing's held response and from
register-file flops, so they add no crossing. Hold on the new paths is met by
the route, with no buffer taken.

13 Release 1.5: 125 MHz speed grade
===================================

Release 1.5 is release 1.4's function closed with core_clk at 125 MHz
(8.0 ns) at the slow corner (1.08 V, 125 C). pclk stays at 50 MHz and the
shift mode at 25 MHz, with the uncertainties and derates of section 6.1. It
is a new base in which every mask changes, so release 1.4's abort interrupt
(section 12) is part of the RTL. ID stays 0x43530101, and software sees
release 1.4's function. The speed grade is told apart by the notes of the
hand-off, not by a register.

The table lists the changes and the cycle counts that each one moves. The
bench measures the workload at 33,799 cycles and the bin update at 5 cycles,
as in release 1.4.

.. list-table::
   :header-rows: 1

   * - Change
     - Sections
     - Cycle counts moved
   * - combiner energy sum in two stages
     - 4.3, 4.7
     - list final, PHASE 3 and capture armed one cycle later, workload and
       bin update unchanged
   * - PHASE 3 level in STATUS
     - 4.7, 6.3
     - none
   * - SRAM clock advance
     - 6.2, 8.1
     - none
   * - clock gates of the spare flops
     - 11.1
     - none
   * - outline
     - 7.1
     - none

No multicycle path was added. Every bench run takes ``+period_ns=8``. One
run stays a listed miss. In the abort run the testbench's irq latency loop
measures only if its first STATUS read after an ABORT does not yet show
ABORTED. At 8.0 ns the view shows ABORTED 5 pclk cycles after the ABORT's
setup edge, and the first read of the loop's fourth step loads at the sixth,
so that step cannot be measured and the run fails. The interface bounds this
latency only from above. The miss stands in sign-off's list of pending
checks.

14 Release 1.6: single-port capture buffers
===========================================

Release 1.6 is a derivative of release 1.5 for a lower-cost scanner. It keeps
release 1.5's function with core_clk at 100 MHz (10 ns) at the slow corner
(1.08 V, 125 C), and its two capture buffers are single-port
RM_IHPSG13_1P_1024x32_c2_bm_bist macros in place of the two-port ones. The
register map, the report format, the bin word and ID 0x43530101 are those of
release 1.5, and the bench holds the bins and reports bit-identical with the
unchanged reference model. No register tells the derivative from release
1.5. pclk stays at 50 MHz and the shift mode at 25 MHz, with the
uncertainties, derates and port budgets in ns of section 6.1.

The limits change in two places: core_clk is 10 ns in the functional mode,
and the die area has a ceiling of 5,250,000 um2. Power (at most 30.0 mW on
the workload at the typical corner), static drop (at most 3%), the supply on
Metal5 and TopMetal1, cells (at most 62,000), LANES 12, the pins in the same
order on the same edges, aspect 1.4 with the long edge north and 52%
utilization keep release 1.5's limits. So do the bin update (at most 5
cycles) and the workload (at most 50,000 cycles).

Release 1.5 (commit 8ee7ce2, section 13) is not signed off, because its
abort run at 8.0 ns stays a listed miss. At 10 ns all twelve bench runs pass
on release 1.5's RTL, the abort run included (run 26), so release 1.6 has no
listed miss from the bench, and the pending rows of the 8.0 ns abort run were
removed.

14.1 Changes
------------

The table lists the changes and the cycle counts that each one moves. On the
release 1.6 RTL (commit 02eb60e) sign-off's bench check passed all twelve
runs at 10 ns and measured the workload at 35,036 cycles (release 1.5:
33,799) and the bin update at 5 cycles.

.. list-table::
   :header-rows: 1

   * - Change
     - Sections
     - Cycle counts moved
   * - core_clk at 10 ns
     - 1, 4.7, 6.1, 6.3
     - none (PHASE 3 leads sample F by 310 ns at the port)
   * - single-port capture buffers behind one port register, capture writes
       first
     - 3.7, 4.4, 4.5, 5, 9, 10
     - a capture write delays one access of the detector by one cycle
   * - derotation with one read a sample, FFT in four passes of stage pairs
       (group datapath in place of the butterfly)
     - 4.5, 4.8, 10
     - transform 1,160 to 1,314 cycles, candidate 2,176 to 2,330, budget
       2,200 to 2,400, bound of section 2.2 44,361 to 45,961, workload
       33,799 to 35,036
   * - SRAM clock advance switched off
     - 6.2, 8.1
     - none
   * - outline derived again under the ceiling
     - 7.1
     - none

No multicycle path and no timing exception were added. Every SRAM read
completes in one cycle with its macro clocked from the tree like its read
registers (section 6.2). Every bench run takes ``+period_ns=10``.

Sign-off of the routed release 1.6 layout (run 27) gave the verification
figures in the table.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench, twelve runs at 10 ns
     - all pass, workload 35,036 cycles, bin update 5 cycles
   * - mutants
     - 27 of 30 against the bar of 26 (survivors 9, 12 and 15, known from
       earlier releases), control mutants 20 of 20
   * - coverage
     - lines 100% (1,640), branches 99.33% (745 of 750)

The transform's unit bench (76 jobs) measured 2,330 cycles a candidate
without stalls.

14.2 Memories and power
-----------------------

The two capture buffers take 280,365 um2 in place of 528,335 um2, which is
247,969 um2 less, and the seven macros 1,600,096 um2 in place of
1,848,065 um2 (section 5).

A candidate makes 2,272 accesses to each buffer in place of 3,168, and the
capture adds 128 writes a candidate in both releases (section 4.5). The
table gives the accesses of a candidate to each buffer.

.. list-table::
   :header-rows: 1

   * - Step
     - Release 1.5, two ports
     - Release 1.6, one port
   * - derotation
     - 256 reads, 128 writes
     - 128 reads, 128 writes
   * - FFT
     - 896 reads, 896 writes (7 stages)
     - 512 reads, 512 writes (4 passes)
   * - searches
     - 992 reads
     - 992 reads
   * - detector
     - 2,144 reads, 1,024 writes
     - 1,632 reads, 640 writes
   * - capture
     - 128 writes
     - 128 writes

The pair probe (``make pair-probe``) counted the accesses of its runs pairs
and offsets, eight candidates each, at 13,056 reads, 5,120 write-backs and
1,024 capture writes to each buffer. That is 2,272 accesses of the detector
and 128 capture writes a candidate, as planned (run 27).

The capture buffers' macros drew 8.22 mW on the workload at 10 ns in release
1.2 (run 20), and the same in releases 1.3 and 1.4, which keep its detector.
A read costs 48.27 pJ and a write 58.92 pJ in both macros (section 5), so the
buffers' power follows their accesses. Scaled from 3,296 to 2,400 accesses a
candidate, the capture writes included, the estimate for release 1.6 is
about 6.0 mW at 10 ns, 2.2 mW less. Weighted by the energies of reads and
writes it is 5.95 mW, and the longer workload (35,036 against 33,799 cycles)
lowers the average by a further 4%, to about 5.7 mW. These are estimates
from the Liberty figures.

On the routed release 1.6 layout (run 27) the workload draws 19.12 mW at the
typical corner at 10 ns in sign-off (internal 14.31 mW, switching 4.77 mW,
leakage 0.045 mW), against the limit of 30.0 mW. The project's power run
(``make power-run CASE=workload``, routed netlist, typical corner, 10 ns)
gives 19.15 mW. The table gives both by group.

.. list-table::
   :header-rows: 1

   * - Group
     - Sign-off (mW)
     - Power run (mW)
   * - sequential
     - 5.49
     - 5.45
   * - combinational
     - 2.71
     - 2.70
   * - clock
     - 5.79
     - 5.87
   * - macros
     - 5.13
     - 5.12
   * - total
     - 19.12
     - 19.15

The capture buffers draw 5.04 mW with their wrappers and read registers, of
which 4.85 mW is in the two macros, against the estimate of about 6.0 mW
(5.7 mW for the longer workload) and release 1.4's 8.49 mW. The workload's
accesses (eight candidates of 1,632 reads and 768 writes to each buffer) at
the energies of section 5 come to 5.66 mW in the macros, 0.81 mW above the
power run's figure. In the power run the capture buffers' pins take their
drivers' activity, because the simulator leaves the kit's model of the
single-port SRAM out of its activity file (*Flow tools*, section 4). The difference was
not traced further.

The table splits the power run by unit, each unit's flops, gates, SRAMs and
logic together, beside the same run on release 1.4's layout at 10 ns (run
25, section 4 of its record), in mW.

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.4
     - Release 1.6
   * - capture RAMs
     - 8.49
     - 5.04
   * - clock tree (top level)
     - 4.98
     - 4.86
   * - u_detector
     - 2.55
     - 3.45
   * - u_correlator
     - 2.05
     - 1.97
   * - u_combiner
     - 0.63
     - 0.69
   * - other top-level buffers
     - 0.51
     - 0.64
   * - u_intake
     - 0.60
     - 0.56
   * - u_bins
     - 0.52
     - 0.51
   * - u_capture_port
     - (none)
     - 0.31
   * - u_window
     - 0.24
     - 0.24
   * - crossings and reset bridges
     - 0.17
     - 0.18
   * - spare cells
     - 0.90
     - 0.16
   * - u_capture
     - 0.35
     - 0.14
   * - u_report, u_regs, u_list, u_control, decap
     - 0.38
     - 0.41
   * - total
     - 22.38
     - 19.15

Release 1.6 draws 3.23 mW less than release 1.4 at the same clock. The
capture RAMs give 3.45 mW and the spare cells, whose flops sit behind clock
gates from release 1.5, give 0.74 mW. The detector takes 0.90 mW more, with
the flops of its group datapath (section 14.4). The capture and its port
register (u_capture and u_capture_port) together draw 0.45 mW, against
u_capture's 0.35 mW in release 1.4.

14.3 Timing
-----------

The read of a capture buffer needs 8.55 ns of the 10 ns period and that of a
bin bank 8.58 ns, before wires and skew (section 6.2), so no SRAM is clocked
ahead of its read registers. The flow keeps the advance stage of release 1.5,
switched off. The SRAM inputs come from registers and need at most 0.974 ns
of setup. Without the advance their hold is no longer eased, and the layout
adds delay cells at the inputs where hold needs them (section 6.2). The
crossings are bounded by one core_clk period, 10 ns (section 6.3).

Sign-off of the routed release 1.6 layout (run 27) gives the worst slack in
the table, with core_clk at 10 ns in the functional mode and both clocks at
40 ns in the shift mode. The SRAM paths are those of the memory path report
(section 6.2).

.. list-table::
   :header-rows: 1

   * - Check
     - Slow
     - Typical
     - Fast
   * - setup, functional mode
     - +1.429 ns
     - +3.119 ns
     - +3.948 ns
   * - setup, shift mode
     - +17.252 ns
     -
     -
   * - hold
     - +0.286 ns
     - +0.149 ns
     - +0.055 ns in both modes
   * - SRAM read setup, functional mode
     - +1.526 ns
     -
     - +6.687 ns
   * - SRAM input hold, functional mode
     - +0.550 ns
     -
     - +0.186 ns

Sign-off timed 62,863 endpoints under 11 exceptions, as many exceptions as
in release 1.5 (run 25), so none was added. The slow timing model of the
hand-off gives core_clk a minimum period of 8.694 ns, and the hand-off read
back as a macro met every interface budget at the three corners, with
2.922 ns of setup slack at the least (*ARCATA-SRCH Cell Searcher:
Integration Notes*, section 6).

14.4 Cells
----------

Release 1.6 synthesizes to 46,597 cells, 9,279 of them flops, at LANES 12
(run 27). That is below the ceiling of 62,000 and below the 48,000 held since
release 1.2, and the total also stays within the 50,000 of section 4.8. The
figures are those of the unit report of the synthesized netlist, which
sign-off's cell count matches. The summary of synthesis counts 7 cells more
in both releases (46,604 and 42,469). The table gives the unit report, with
all cells below each unit, beside release 1.5's (run 25).

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.5 cells
     - Release 1.6 cells
     - Release 1.6 flops
     - Release 1.6 area (um2)
   * - u_correlator
     - 14,458
     - 14,504
     - 1,446
     - 200,967
   * - u_detector
     - 8,420
     - 12,203
     - 1,849
     - 192,457
   * - u_combiner
     - 8,080
     - 7,996
     - 595
     - 102,162
   * - u_window
     - 3,512
     - 3,517
     - 3,072
     - 154,585
   * - u_bins
     - 1,526
     - 1,534
     - 571
     - 38,062
   * - u_list
     - 1,343
     - 1,346
     - 288
     - 23,977
   * - u_regs
     - 1,194
     - 1,189
     - 401
     - 27,220
   * - top level
     - 936
     - 1,102
     - 0
     - 10,895
   * - u_intake
     - 969
     - 900
     - 168
     - 15,214
   * - u_capture_port
     - (none)
     - 669
     - 76
     - 10,110
   * - u_report
     - 536
     - 535
     - 323
     - 18,576
   * - u_capture
     - 741
     - 408
     - 86
     - 7,074
   * - crossings and reset bridges
     - 308
     - 306
     - 236
     - 12,563
   * - u_control
     - 283
     - 276
     - 102
     - 6,759
   * - u_capture_ram_0 and _1 (wrappers)
     - 156
     - 112
     - 66
     - 3,756
   * - total
     - 42,462
     - 46,597
     - 9,279
     - 824,376

The detector grows by 3,783 cells. Its group datapath (u_detector.u_group)
holds 5,766 cells and 1,302 flops, the shared multiplier 3,387 cells, the
m-sequence search 2,158 and the detector's own control 892. The port
register of both buffers is a unit of its own, u_capture_port (section 4).

The detector's budget is set at 12,500 cells from release 1.6, the measured
12,203 with about 2% of margin, in place of release 1.1's 11,200. The table
gives the budgets of section 4.8 with this change.

.. list-table::
   :header-rows: 1

   * - Unit
     - Budget
     - Release 1.6
   * - u_correlator
     - 16,800
     - 14,504
   * - u_detector
     - 12,500
     - 12,203
   * - u_combiner
     - 7,000
     - 7,996
   * - u_capture
     - 1,500
     - 408
   * - u_report
     - 1,300
     - 535

The combiner stays above its budget, as in every release since 1.1 (section
4.8). The correlator, the capture and the report give more than that, so the
total holds.

15 Release 1.7: 2:1 outline
===========================

Release 1.7 is release 1.6's design for a chip that places the searcher in
a strip under its DSP block, with the DSP block's frozen edge along the
block's north side. The function, the register map, ID 0x43530101, the
report format, the bin word, the memories, the spares' grid, the decap, the
scan chains' rules, the clock gates and the constraints are those of release
1.6 (section 14). The only RTL change is one assertion of the port arbiter
(section 15.1), which synthesis removes, and the synthesized netlist is
byte-identical with release 1.6's. The equivalence checker proved the two
netlists equal register by register (31,148 of 31,148 compare points, ``make
equivalence-release``).

The limits add two goals to release 1.6's: the die is at most 1,650 um tall,
and its width over its height lies between 1.96 and 2.04. Every other limit
stays, the die-area ceiling of 5,250,000 um2 among them.

15.1 Port arbiter assertion
---------------------------

Release 1.6 checked one access a port and cycle with an assertion that could
not fail, since det_ready is the inverse of the capture write. One access a
cycle holds by the port register's construction, where a capture write
takes the port before the detector's access. The assertion request_held
takes its place (section 10): a detector request that waits keeps its
address and write flag, and a write its data, until it is granted or an
abort sends the detector idle. The data lines of a waiting read may change,
because the detector drives them from its result buffer and the port writes
nothing on a read. ``make request-hold-bad`` runs the transform's unit bench
on a detector whose search read moves on while it waits, and requires the run
to fail on request_held.

15.2 Outline and floorplan
--------------------------

The outline is derived in section 7.1 and the macros and pins are placed as
sections 7.2 and 7.3 give. The core is 3,209.76 x 1,602.72 um and the die
3,229.92 x 1,625.40 um (aspect 1.987). The height fell by 313.74 um and the
width grew by 526.56 um against release 1.6. The south row and the second row
keep their rules, the capture buffers stay centred on the north edge, and
the second row spreads banks 3 and 4 evenly, which placed and routed better
than keeping the least gap at both ends (run 28). The power grid keeps its
pitches, which are set in rows and um. The spare grid keeps its pitch and
gives 104 clusters (section 11.1). The scan chains are stitched again by
location, seven chains of 1,283 or 1,284 flops on core_clk and one of 504
on pclk. The clock tree is no longer than release 1.6's (section 8.1).

15.3 Figures
------------

The table gives the figures of release 1.7 (run 29) beside release 1.6's
(run 27). Timing is sign-off's, at the slow corner for setup and the fast
corner for hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7
     - Release 1.6
   * - setup slack, func at 10 ns, shift at 40 ns
     - +1.535 ns, +17.734 ns
     - +1.429 ns, +17.252 ns
   * - hold slack, func and shift
     - +0.072 ns
     - +0.055 ns
   * - SRAM read setup at slow, hold at fast
     - +1.552 ns, +2.463 ns
     - +1.526 ns, +2.444 ns
   * - SRAM input setup at slow, hold at fast
     - +3.171 ns, +0.158 ns
     - +3.975 ns, +0.186 ns
   * - wire length, routed
     - 3,454,723 um
     - 3,355,220 um
   * - cells at synthesis, placed, routed (spares)
     - 46,597, 55,499, 57,307 (1,560)
     - 46,597, 55,526, 57,096 (1,620)
   * - standard cells, routed
     - 1,078,888 um2, 52.08%
     - 1,076,542 um2, 52.05%
   * - static IR drop, VDD and VSS
     - 0.098%, 0.031%
     - 0.049%, 0.078%
   * - power on the workload, typical, sign-off
     - 19.18 mW
     - 19.12 mW

16 Release 1.8: two configurations
==================================

Release 1.8 builds two configurations of the block from one source tree. The
default, cell_searcher, is the drive-test scanner's block. It is release
1.5's function and RTL, with two-port capture buffers, the abort interrupt
and ID 0x43530101, closed with core_clk at 100 MHz (10 ns) on a 1.4:1
outline with the long edge north. The second, cell_searcher_lowcost, is the
lower-cost scanner's block. It is release 1.7 exactly (sections 14 and 15)
and is held to release 1.7's limits. Both configurations have the ports, the
register map, the report beat, the bin word and the port budgets in ns of
release 1.5, and software sees release 1.4's function in both. No register
tells them apart.

The drive-test block's limits are those of release 1.6 (section 14) with a
die-area ceiling of 5,560,000 um2, the ceiling of releases 1.1 to 1.5, and a
die width over height of 1.36 to 1.44. It has no height limit. Power,
static drop, cells, the workload, the bin update, the supply layers and the
pins keep the limits of release 1.6.

16.1 Configurations
-------------------

The make variable CONFIG picks the configuration for every target, and
cell_searcher is the default. The table gives what each configuration builds
and the files that select it.

.. list-table::
   :header-rows: 1

   * - Item
     - cell_searcher (default)
     - cell_searcher_lowcost
   * - product
     - drive-test scanner
     - lower-cost scanner
   * - design
     - release 1.5's function and RTL
     - release 1.7
   * - capture buffers
     - two RM_IHPSG13_2P_1024x32_c2_bm_bist, port A writes, port B reads
     - two RM_IHPSG13_1P_1024x32_c2_bm_bist behind the port register
       (capture_port)
   * - transform
     - derotation and seven radix-2 stages, one pass each
     - derotation and four passes of stage pairs
   * - core_clk, functional mode
     - 10 ns
     - 10 ns
   * - outline
     - 1.4:1, long edge north, die 2,775.36 x 1,995.84 um
     - 2:1 strip, long edge north, die 3,229.92 x 1,625.40 um
   * - die limits
     - at most 5,560,000 um2, width over height 1.36 to 1.44
     - at most 5,250,000 um2 and 1,650 um tall, width over height 1.96 to
       2.04
   * - design file
     - design.json
     - design_lowcost.json
   * - flow settings
     - flow/settings.mk and flow/cell_searcher.mk
     - flow/settings.mk and flow/cell_searcher_lowcost.mk
   * - build folder
     - build/cell_searcher
     - build/cell_searcher_lowcost
   * - sign-off configuration
     - signoff/cell_searcher.toml
     - signoff/cell_searcher_lowcost.toml
   * - sign-off limits
     - signoff/cell_searcher.limits.toml
     - signoff/cell_searcher_lowcost.limits.toml
   * - workload, bin update
     - 33,799 cycles, 5 cycles
     - 35,036 cycles, 5 cycles

flow/settings.mk holds the layout settings that both configurations share.
Each configuration's own settings file gives its outline and its limits, the
macro masters and their clock pins, the advance stage, the scan chains and
the spare units. ``make signoff`` builds both layouts side by side and signs
off both configurations one after the other, and ``make ci`` runs the steps
of both configurations side by side.

16.2 Sources
------------

The units that both configurations share stay in rtl/: the intake, the
window, the lanes and the correlator, the combiner, the bin accumulator and
its banks, the candidate list, the detector's multiplier, twiddle table,
m-sequence search and N_ID_1 decode, the report stream, search control, the
register file, the crossings and the wrappers of the kit's cells. The capture
and detection units of each configuration are in a folder of their own, as
the table shows.

.. list-table::
   :header-rows: 1

   * - Unit
     - rtl/two_port (cell_searcher)
     - rtl/single_port (cell_searcher_lowcost)
   * - capture buffer wrapper and read register
     - capture_ram.sv, release 1.5's
     - capture_ram.sv, release 1.7's
   * - port register of both buffers
     - none
     - capture_port.sv
   * - SSS capture
     - sss_capture.sv, release 1.5's
     - sss_capture.sv, release 1.7's
   * - SSS detector
     - sss_detector.sv, release 1.5's
     - sss_detector.sv, release 1.7's
   * - transform datapath
     - sss_butterfly.sv
     - sss_group.sv
   * - capture nets of the top
     - capture_nets.svh
     - capture_nets.svh
   * - capture and detection instances of the top
     - capture_units.svh
     - capture_units.svh

The top (rtl/cell_searcher.sv) is one file for both configurations. It
includes capture_nets.svh among its signals and capture_units.svh in its
capture-and-detection section, and the include folder that the design file
names (rtl/two_port or rtl/single_port) supplies both fragments. The
fragments give the instances the same names in both configurations
(u_capture, u_capture_ram_0, u_capture_ram_1 and u_detector, and in the
lower-cost block also u_capture_port), so the lower-cost block's synthesized
netlist stays release 1.7's byte for byte. Probes and bad inputs that differ
between the two designs are kept in folders named two_port and single_port
under tests/probe and tests/cases.

``make equivalence-release`` proves each configuration's netlist against its
previous release. Its bad input (``make equivalence-release-bad``) turns one
NAND2 of the release netlist into a NOR2. The table gives the results of run
30.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Reference
     - Result
     - Bad input
   * - cell_searcher
     - release 1.5's RTL (commit 8ee7ce2), synthesized at 10 ns in this
       tree
     - netlists byte-identical, EQUIVALENT, 28,122 of 28,122 compare points
     - NOT-EQUIVALENT
   * - cell_searcher_lowcost
     - release 1.7's netlist (commit 9b56ddf), built by its own Makefile
     - netlists byte-identical, EQUIVALENT, 31,148 of 31,148 compare points
     - NOT-EQUIVALENT

16.3 Drive-test block: capture and detection
--------------------------------------------

The drive-test block keeps release 1.5's capture and detector. Each capture
buffer is a two-port macro. Port A takes the capture's writes and the
detector's write-backs, and port B the detector's reads. Capture writes
keep priority over the detector's write-back on port A, so the sample stream
never waits for the detector.

The capture is that of section 4.4, with its half-frame cursor, its four
steps and its assertions, and it writes on port A. A sample in j open slots
holds TREADY low for j - 1 cycles, and the capture adds no cycle to the
search. The combiner, the candidate list and search control are shared, so
list final, PHASE 3 and capture armed come at the cycles of section 4.7 in
both configurations.

The detector takes one full slot at a time. The transform reads 1,152 words:
256 for the derotation, in which each sample is read twice and the first
read is used, and 128 for each of the seven radix-2 stages of section 3.8,
each stage a pass of its own through the butterfly (sss_butterfly). The
derotation and every stage write their 128 words back on port A, 1,024
write-backs a candidate. The even and the odd search are those of section
4.5, 496 reads each with two shifts a read. The table gives the accesses and
cycles of a candidate without stalls.

.. list-table::
   :header-rows: 1

   * - Step
     - Reads
     - Writes
     - Cycles
   * - transform
     - 1,152
     - 1,024
     - 1,160
   * - even search
     - 496
     - 0
     - 507
   * - odd search and result
     - 496
     - 0
     - 508
   * - candidate
     - 2,144
     - 1,024
     - 2,175

Counted from the cycle that takes the slot to the cycle with the result, both
included, a candidate takes 2,176 cycles. The budget is 2,200 cycles a
candidate. A capture write that meets a write-back stalls it and delays the
candidate by one cycle, and the reads restart three cycles after a stall.
The capture adds 128 writes a candidate on port A. With the budget of 2,200
cycles the bound of section 2.2 becomes

.. code-block:: text

   accumulation half-frame   128 x 44 + 9,472         15,104 cycles
   capture                   9,600 + 137 + 7 x 128    10,633 cycles
   detection after capture   8 x 2,200 + 1,024        18,624 cycles
   total                                              44,361 cycles

which is 11% below the limit of 50,000 cycles. The bench measures the
workload at 33,799 cycles, as in releases 1.1 to 1.5, and the bin update at 5
cycles (run 30).

16.4 Drive-test block: memories and read path
---------------------------------------------

The table lists the drive-test block's macros. The figures of the two-port
macro stand beside those of the single-port one in section 5.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - bin banks 0 to 4 (u_bins.u_bank_0.u_sram to u_bank_4)
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - bins, bank = p[12:10], address = p[9:0]
   * - capture buffers 0 and 1 (u_capture_ram_0.u_sram, u_capture_ram_1)
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - antenna 0 and antenna 1, 8 slots x 128 words, port A writes, port B
       reads

The seven macros take 1,848,065 um2. Bit masks are tied high, BIST inputs
low, and A_DLY and B_DLY high, and in test mode the wrappers hold MEN low.
Each capture buffer's B_DOUT goes straight into its read register (pb_data)
beside the macro, which loads only in the cycle after a read (section 8.2).

The two-port read is the longest memory path. B_DOUT comes 7.298 to
7.714 ns after the clock at the slow corner, 8.10 ns with the 5% late
derate. With the read register's setup (about 0.32 ns) and 300 ps of
uncertainty the read needs

.. code-block:: text

   8.10 + 0.32 + 0.30 = 8.72 ns

of the 10 ns period, which leaves about 1.28 ns for the wire to the read
register and the clock skew. The bin banks need 8.58 ns (section 6.2).

The flow keeps release 1.5's advance stage switched off, so every SRAM is a
sink of the core_clk tree like its read registers, as in the lower-cost
block. After the clock tree each SRAM's clock arrives between 0.006 ns after
and 0.090 ns before its read registers' (run 30). Without the advance the
SRAMs' input hold is no longer eased, so the hold cells at their inputs
(about 15,500 um2) return, and the layout keeps the 0.1 ns hold margin there
at both corners.

The memory path report (``make memory-paths``) times the read and input
paths of the routed layout with its extracted parasitics. The table gives
its worst slack in each check (run 30).

.. list-table::
   :header-rows: 1

   * - Check
     - Mode, corner
     - Slack
     - Worst path
   * - read setup
     - functional, slow
     - +1.470 ns
     - capture buffer 1 into its read register (pb_data)
   * - read hold
     - functional, fast
     - +2.474 ns
     -
   * - input setup
     - functional, slow
     - +3.197 ns
     - bin accumulator's update register to bin bank 4's A_MEN
   * - input hold
     - functional, fast
     - +0.124 ns
     - bin accumulator's write word to bin bank 2's A_DIN
   * - read setup
     - shift, slow
     - +31.470 ns
     - capture buffer 1 into its read register
   * - input setup and hold
     - shift
     - no timed path
     - the wrappers hold the SRAMs disabled

The two-port read keeps +1.470 ns after wire and skew, above the 1.28 ns
that the derivation leaves, because the derivation takes the largest entry
of the delay table. The input hold keeps the 0.1 ns margin at the fast
corner.

16.5 Drive-test block: outline and floorplan
--------------------------------------------

The outline follows the rule of section 7.1 at 52% and aspect 1.4. The core
height is rounded up to the row grid and the width to the site grid, and the
die adds 10.08 um of margin at each side and 11.34 um at the top and the
bottom, so the die area is larger than the core area at 52%. Under this rule
966,794 um2 (release 1.4 at 10 ns, run 23) to 976,588 um2 (release 1.5 at 8.0
ns, run 25) of routed cells give a die of about 5,516,000 to 5,535,000 um2.
The ceiling of 5,560,000 um2 is reached at about 989,000 um2 of routed cells,
and on a die at the ceiling the cells reach the floorplan check's 52.5% at
about 1,016,500 um2. Release 1.5's cells were routed with the SRAM clock
advance, and with the advance off the SRAMs' input hold cells (about 15,500
um2) return. The outline is therefore derived from the first routed design at
10 ns, not from release 1.5's figure. The table gives both steps.

.. list-table::
   :header-rows: 1

   * - Item
     - First layout at 10 ns
     - Derived outline, signed off
   * - routed standard cells that the outline takes (um2)
     - 976,588 (release 1.5, run 25)
     - 978,638 (first layout at 10 ns)
   * - macros (um2)
     - 1,848,065
     - 1,848,065
   * - core at 52% (um2)
     - 5,432,026
     - 5,435,967
   * - core (um)
     - 2,753.28 x 1,973.16
     - 2,755.20 x 1,973.16 (522 rows, 5,740 sites)
   * - die (um)
     - 2,773.44 x 1,995.84
     - 2,775.36 x 1,995.84 (5,539,175 um2, aspect 1.391)
   * - placed standard cells (um2)
     - 945,134
     -
   * - routed standard cells (um2)
     - 978,638, 52.03%
     - 977,385, 51.97%

The first layout's cells grew by 33,504 um2 from placement to the routed
design. Derived again from its 978,638 um2, 52% of the cells and macros needs
5,435,967 um2 of core. At 1.4:1 that is 522 rows (1,973.16 um), and 52%
needs 5,740 sites of 0.48 um on them (2,755.20 um). The planned utilization
is 52.00%, and the die of 2,775.36 x 1,995.84 um (5,539,175 um2, aspect
1.391) lies 20,825 um2 under the ceiling. It is 7.20 um narrower than release
1.5's die of 2,782.56 x 1,995.84 um (5,553,545 um2) at the same height. The
routed design on it gives 51.97% (run 30). The flow takes the core size as
given and stops if the rule gives another one. On the placed design the
floorplan check adds the growth after placement (33,504 um2) before it
compares with the target.

The macros keep release 1.5's arrangement by the rules of section 7.2. The
south row holds bin banks 0 to 2 (MX), the second row banks 3 and 4 (R0)
with 395.4 um free at each end and between them, and the capture buffers
(R0) stand flush with the core's north edge, centred on it. The table gives
the places in the DEF, in um from the die's lower-left corner (run 30),
beside release 1.5's (run 25).

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower left
     - Upper right
     - Release 1.5 lower left
   * - bin bank 0
     - MX
     - 170.88, 11.34
     - 955.36, 347.80
     - 174.72, 11.34
   * - bin bank 1
     - MX
     - 995.52, 11.34
     - 1,780.00, 347.80
     - 999.36, 11.34
   * - bin bank 2
     - MX
     - 1,820.16, 11.34
     - 2,604.64, 347.80
     - 1,824.00, 11.34
   * - bin bank 3
     - R0
     - 405.60, 548.10
     - 1,190.08, 884.56
     - 408.00, 548.10
   * - bin bank 4
     - R0
     - 1,585.44, 548.10
     - 2,369.92, 884.56
     - 1,590.24, 548.10
   * - capture buffer 0
     - R0
     - 682.08, 1,599.13
     - 1,367.57, 1,984.50
     - 685.92, 1,599.13
   * - capture buffer 1
     - R0
     - 1,407.84, 1,599.13
     - 2,093.33, 1,984.50
     - 1,411.68, 1,599.13

The pins follow section 7.3 and the same pin-order file as the lower-cost
block: 117 on the north edge on Metal4, the report bus west of the capture
buffers and the sample bus east of them, and 104 on the west edge on Metal3
above the second row. The west pins keep release 1.5's places, and 114 of
the 117 north pins moved with the narrower die. The power grid follows
section 7.4.

The spare grid of section 11.1 gives release 1.5's count, 109 clusters (91
on the grid, 8 added for reach, 2 beside units and 8 on pclk) with 1,635
instances and 30,654 um2, all free. The scan chains are stitched by
location, seven of 1,140 or 1,141 flops on core_clk and one of 504 on pclk.
The floorplan check passed on the routed design, with the pin order, the
regions, the keep-outs, the layers and the eight chains (run 30).

The table gives the project's clock report on the routed design, core_clk's
sinks in the functional mode, insertion delay without derates (run 30).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core_clk insertion, slow
     - 1.877 to 2.086 ns, skew 0.209 ns
   * - core_clk at the SRAM clock pins, slow
     - 1.908 to 1.986 ns
   * - core_clk insertion, fast
     - 0.758 to 0.843 ns, skew 0.085 ns
   * - pclk insertion, slow
     - 0.974 to 1.021 ns

16.6 Drive-test block: verification and figures
-----------------------------------------------

Sign-off of the drive-test block's layout in the working tree (run 30) gave
the figures in the table. Setup is timed at the slow corner and hold at the
fast corner, with core_clk at 10 ns in the functional mode and both clocks
at 40 ns in the shift mode.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench, twelve runs at 10 ns, the abort run included
     - 16 of 16 items, workload 33,799 cycles, bin update 5 cycles
   * - setup, slow, functional and shift
     - +1.368 ns, +18.141 ns
   * - setup, functional, typical and fast
     - +3.466 ns, +4.081 ns
   * - hold, fast, functional and shift
     - +0.040 ns in both modes (a spare flop's output into the scan input
       of a correlator flop)
   * - coverage
     - lines 100% (1,552 of 1,552), branches 99.26% (666 of 671)
   * - mutants
     - 25 of 30 against the bar of 26, control mutants 19 of 20
   * - die area and aspect
     - 5,539,175 um2 (at most 5,560,000), 1.3906 (1.36 to 1.44)
   * - static IR drop, VDD and VSS
     - 0.043%, 0.031% (at most 3%)
   * - cells at synthesis, placed, routed (spares)
     - 42,347, 50,773, 52,744 (1,635)
   * - standard cells, routed
     - 977,385 um2, 51.97%
   * - wire length, routed
     - 3,106,039 um

Release 1.5 synthesized to 42,462 cells at 8.0 ns and held 51,146 placed and
52,842 routed cells (run 25).

The mutants check draws release 1.5's mutants, the draw of releases 1.3 to
1.5. Mutant 20 holds the test pin of a lane clock gate at 1, so the gate
stays open and only the power changes. The check sets such a mutant aside by
its own rule when the analysis behind the rule finishes inside its fixed CPU
limit of 20 s. In run 30 the analysis was cut off at 16.95 s and the check
counted 25 of 30. The
drive-test block is therefore judged as release 1.3 was. The mutants check
stands in sign-off's list of pending checks with this release's counts, and
release 1.5's probes of the two-port design stand in for the survivors and
run in CI, each with its bad input. The bench stays locked. The table gives
the survivors and the probe or check that stands in for each.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Stands in
   * - 8
     - u_bins.bus_3 never reset
     - no probe (bus_2 flushes it on the first clock of any reset)
   * - 12
     - u_intake.reach[1] inverted
     - the shift probe (``make shift-probe``)
   * - 15
     - u_control.settle never reset
     - the four-state reset check (``make xcheck-rtl``)
   * - 16
     - u_capture_ram_1.read_q stuck at 1
     - the read register probe (``make gate-probe``)
   * - 20
     - test pin of the lane gate of group 1 stuck at 1
     - the clock gate probe (``make gate-probe``), whose bad input is this
       change
   * - control 107
     - u_detector.u_butterfly.pair_valid stuck at 1
     - the pair probe (``make pair-probe``)

Survivors 8, 12, 15 and 16 change nothing at the ports. The probes of the
two-port design are those of release 1.5. The timing probe prints the cycles
and the stalls of every candidate. The pair probe holds every job to 1,024
write-backs and requires a write-back stalled on a pair cycle to hold its
pair, and its bad input sets the butterfly's pair flag on every stall. The
read register probe takes a read as pb_en while test_mode is low, and its bad
input loads the capture read registers in every cycle. The transform's unit
bench and the request-hold bad input belong to the single-port design alone.

The probes of the two-port design ran on the drive-test block's RTL at 10 ns
in run 30, and each failed on its bad input. The table gives their results.

.. list-table::
   :header-rows: 1

   * - Probe
     - Result
     - Bad input
   * - timing probe (``make timing-probe``)
     - pass at LANES 12 to 24
     - the registers run, aborted before any hypothesis, fails on the
       signals that never show
   * - pair probe (``make pair-probe``)
     - every job took 1,024 write-backs; 48 and 2 stalls on a pair cycle
       in case pairs and the back-pressure run
     - pair flag set on every stall: slot 2 took 1,025 write-backs
   * - shift probe (``make shift-probe``)
     - 12 of 12 runs pass
     - the window shifted on every sample: 30,127 shifts against 510
   * - gate and read register probe (``make gate-probe``)
     - all 35 clock gates opened, all 7 SRAM wrappers read
     - lane gate SCE held at 1; read registers that always load
       (u_capture_ram_1 loads in 16,970 cycles that differ)
   * - four-state reset check (``make xcheck``)
     - every control output known after reset in the RTL, synthesized and
       final netlists
     - PSLVERR register without its reset: apb_pslverr unknown; search
       control's settle flags without their reset: the capture threshold
       unknown after reset
   * - phase probe (``make phase-probe``)
     - 12 of 12 runs pass at 10 ns
     - the snapshot view alone at 8.0 ns fails 2 of 12 runs

PHASE 3 reaches STATUS 38.1 ns after list final in every gapless run of the
phase probe at LANES 12 to 24. With the bench's read allowance of 70.0 ns
that is 108.1 ns, against a margin of 310 ns (31 core cycles at 10 ns)
before sample F can come.

Sign-off gives 21.74 mW on the workload at the typical corner at 10 ns,
against release 1.4's 22.36 mW at the same period. The project's power run on
the routed netlist gives 21.76 mW, of which the capture buffers take 8.49 mW,
the top-level clock tree 4.96 mW and the detector 2.55 mW; the spare cells
behind their clock gates take 0.16 mW against release 1.4's 0.90 mW. The
capture macros draw 8.21 mW in that run, and their access count at the
Liberty energies (17,152 reads and 9,216 writes a buffer for the workload's
eight candidates, at 48.3 pJ and 58.9 pJ) gives 8.11 mW, so no correction is
added.
Case fullwin, 5.48 ms of searching over every window position, gives 21.33
mW on the routed netlist at 10 ns (release 1.5: 25.62 mW at 8.0 ns).

16.7 Lower-cost block
---------------------

The lower-cost block is release 1.7 as sections 14 and 15 describe it,
unchanged: its function, its single-port capture buffers behind the port
register, its transform in paired passes, its limits, its outline of
3,229.92 x 1,625.40 um, its macros, pins and spares, and its figures (run
29). Its capture and detection files moved to rtl/single_port unchanged. Its
synthesized netlist is byte-identical with release 1.7's and proved equal to
it (section 16.2), and its flow gives release 1.7's final DEF, with run 29's
SHA-256 (f5356246...). Its hand-off views are release 1.7's. The abstract
and the GDS compare EQUAL with release 1.7's, the GDS in cells, instances and
shapes, and every other view is byte-identical (run 30).

The flat netlist and the DEF name instances by hierarchy path, so a change
of hierarchy changes the DEF without any change of function. The split keeps
release 1.7's instance paths, and a run record names the cause of any
difference in the DEF's SHA-256.

Release 1.7 leaves 21,798 um2 of routed cells before the floorplan check's
52.5%, on a die 88 um2 under its ceiling (section 7.1). A change to a shared
unit may therefore add at most 21,798 um2 to the lower-cost block's routed
cells, since its outline can't grow. CI places both configurations and runs
the floorplan check on each.

16.8 Sections by configuration
------------------------------

The sections of this specification hold for both configurations unless the
table names one. A figure names the release and the run that gave it.

.. list-table::
   :header-rows: 1

   * - Sections
     - Lower-cost block
     - Drive-test block
   * - 1, 2.1, 3, 4.1 to 4.3, 4.6 to 4.8, 6.1, 6.3, 8 to 11
     - as written
     - as written
   * - 2.2
     - as written
     - bound in section 16.3
   * - 4.4, 4.5
     - as written (single-port design)
     - section 16.3
   * - 5, 6.2
     - as written (single-port design)
     - section 16.4
   * - 7
     - as written (release 1.7's outline)
     - section 16.5, by the rules of section 7
   * - 12, 13
     - history of releases 1.4 and 1.5
     - releases 1.4 and 1.5, whose function and RTL it keeps
   * - 14, 15
     - the design (releases 1.6 and 1.7)
     - not this block
   * - 16
     - section 16.7
     - sections 16.3 to 16.6
   * - 17
     - section 17
     - section 17

17 Release 1.9: START after ABORT and report pins
================================================

Release 1.9 changes the register file and the report bus's pin order of both
configurations, and lays out each configuration again on its outline of
release 1.8. No other unit changes. Release 1.8's sources with this
release's register file put in synthesize to netlists byte-identical with
this release's, and the equivalence checker proves them equal (``make
equivalence-release``: 28,125 and 31,151 compare points), so no other unit
and no step of synthesis changed.

17.1 Register file
------------------

A START written after an ABORT used to wait until a status snapshot showed
BUSY = 0. An aborted search whose report packet is open stays busy until the
zero beats close the packet, and those wait on TREADY, so a stalled report
sink held the APB bus without bound. The START now waits only for the first
snapshot requested after the ABORT's handshake and ends with PSLVERR in the
register file while that snapshot shows BUSY, by the rule of *ARCATA-SRCH
Cell Searcher: Interface*, section 6.1 (section 6.3 gives the flags). The
bin and result reads and the START's own wait end on their crossings and on
the core's answer, which never depends on either stream.

The change adds one flop (abort_seen) on pclk and its gates. The drive-test
block synthesizes to 42,354 cells (release 1.8: 42,347) and the lower-cost
block to 46,745 (46,597), since the synthesis maps the whole flat design
again and its choices move by a few cells in every unit.

17.2 Report pins
----------------

The report bus now ends m_axis_report_tdata[63], m_axis_report_tlast,
m_axis_report_tvalid, m_axis_report_tready, west to east (section 7.3).
The pin script spreads the bus over the same span as before, so TLAST takes
TVALID's former place, TVALID TREADY's and TREADY TLAST's, and no other pin
moves. The table gives the three pins' centres in each configuration.

.. list-table::
   :header-rows: 1

   * - Pin
     - Drive-test block x (um)
     - Lower-cost block x (um)
   * - m_axis_report_tlast
     - 638.40
     - 1,116.48
   * - m_axis_report_tvalid
     - 648.00
     - 1,133.28
   * - m_axis_report_tready
     - 657.60
     - 1,150.08

The floorplan check holds both the pin-order file and the placed pins to the
bus order rule, so it fails the former order in either.

17.3 Layouts and figures
------------------------

Each configuration is laid out again with release 1.8's outline, macro
places, spare grid and flow settings. The table gives sign-off's figures of
run 32, with release 1.8's (run 31) in brackets. Setup is timed at the slow
corner and hold at the fast corner, in both modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Drive-test block
     - Lower-cost block
   * - setup, functional and shift
     - +1.362 ns, +17.580 ns (+1.368, +18.141)
     - +1.626 ns, +18.264 ns (+1.535, +17.734)
   * - hold, both modes
     - +0.069 ns (+0.040)
     - +0.040 ns (+0.072)
   * - power on the workload, typical
     - 21.17 mW (21.74)
     - 18.96 mW (19.18)
   * - cells at synthesis, routed
     - 42,354, 53,024 (42,347, 52,744)
     - 46,745, 57,600 (46,597, 57,307)
   * - standard cells, routed, and utilization
     - 978,118 um2, 51.99% (977,385, 51.97%)
     - 1,084,728 um2, 52.19% (1,078,890, 52.08%)
   * - spare clusters and cells
     - 108, 1,620 (109, 1,635)
     - 103, 1,545 (104, 1,560)
   * - wire length, routed
     - 3,155,778 um (3,106,039)
     - 3,447,137 um (3,454,723)
   * - static IR drop, VDD and VSS
     - 0.121%, 0.039% (0.043%, 0.031%)
     - 0.057%, 0.076% (0.098%, 0.031%)

The spare grid places a cluster where the placed logic leaves room, so its
count follows the placement, and every site stays within 150 um of a
cluster (149.3 and 149.7 um at the farthest). The lower-cost block keeps
about 16,000 um2 of routed cells below the floorplan check's 52.5%, the area
budget of any later change to a shared unit.

17.4 Verification
-----------------

The bench's abort run ends with an ABORT while beat 2 is offered and TREADY
is held low for 20 us, a START right behind it, further STARTs, reads of
other registers and STATUS and IRQ_STATUS through the stall, and the packet,
ABORTED and irq once TREADY rises. The START ends with PSLVERR 23 pclk
cycles after the ABORT's setup edge in the drive-test block and 24 in the
lower-cost block, against a bound of 40. ``make abort-stall-bad`` runs it on
the register file before the change, which fails first on that bound (1,030
cycles). The register file probe (``make start-probe``) takes four rounds,
one whose aborted search closes as slowly as a stalled sink, and fails on
both bad inputs (the old hold, and a wait that a stale snapshot ends).

The abort run's sweep of ABORT during reporting, with the sink taking beats,
still expects each START right behind an ABORT to begin a new search. That
holds at 10 ns and 20 ns because the zero beats close the packet before the
first snapshot after the handshake. At other clock periods such a START can
end with PSLVERR by the rule, and the sweep would fail without a fault.

18 Release 1.10: DONE interrupt with a START right behind
=========================================================

Release 1.10 changes the register file, search control and the width of
the command crossing's answer in both configurations, and lays out each
configuration again on its outline of release 1.9. No other unit changes.
Release 1.9's sources with this release's register file, search control and
top put in synthesize to netlists byte-identical with this release's, and
the equivalence checker proves them equal (``make equivalence-release``:
28,128 and 31,154 compare points).

18.1 Register file and search control
-------------------------------------

A START that the core takes clears DONE in the same cycle, and it can
reach the core within one status snapshot loop of the eighth report
handshake, before any snapshot has shown DONE. The command crossing returns
DONE with its answer, and the register file sets IRQ_STATUS[0] from that
answer as well as from the snapshots (section 6.3; *ARCATA-SRCH Cell
Searcher: Interface*, section 5). The START's wait states and every other
access are those of release 1.9.

The change adds one held answer bit to the command crossing and a few gates
to the register file. The drive-test block synthesizes to 42,419 cells
(release 1.9: 42,354) and the lower-cost block to 46,638 (46,745), since the
synthesis maps the whole flat design again and its choices move by a few
cells in every unit.

18.2 Layouts and figures
------------------------

Each configuration is laid out again with release 1.9's outline, macro
places, pins, spare grid and flow settings. The table gives sign-off's
figures of run 33, with release 1.9's (run 32) in brackets. Setup is timed
at the slow corner and hold at the fast corner, in both modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Drive-test block
     - Lower-cost block
   * - setup, functional and shift
     - +1.456 ns, +17.574 ns (+1.362, +17.580)
     - +1.469 ns, +18.107 ns (+1.626, +18.264)
   * - hold, both modes
     - +0.069 ns (+0.069)
     - +0.064 ns (+0.040)
   * - power on the workload, typical
     - 21.08 mW (21.17)
     - 19.51 mW (18.96)
   * - cells at synthesis, routed
     - 42,419, 52,658 (42,354, 53,024)
     - 46,638, 58,439 (46,745, 57,600)
   * - standard cells, routed, and utilization
     - 976,310 um2, 51.95% (978,118, 51.99%)
     - 1,091,563 um2, 52.32% (1,084,728, 52.19%)
   * - spare clusters and cells
     - 109, 1,635 (108, 1,620)
     - 103, 1,545 (103, 1,545)
   * - wire length, routed
     - 3,113,539 um (3,155,778)
     - 3,463,607 um (3,447,137)
   * - static IR drop, VDD and VSS
     - 0.059%, 0.039% (0.121%, 0.039%)
     - 0.065%, 0.067% (0.057%, 0.076%)

The lower-cost block's power rises by 0.55 mW, of which 0.48 mW is in its
clock tree: sign-off's instance power gives the tree builder's 1,618
buffers 5.08 mW, against 4.60 mW for release 1.9's 1,787. Its utilization leaves about 9,100 um2 of routed
cells below the floorplan check's 52.5%, the area budget of any later change
to a shared unit.

18.3 Verification
-----------------

The bench's overlap run ends with ten searches of the early case back to
back. Each ends with its eighth beat held and let go two core_clk cycles
later than in the search before, which moves the handshake over one status
snapshot loop, and the next START is set up at the first pclk edge that
allows it, two core_clk periods after the handshake. Every trial must read
IRQ_STATUS[0] set and see irq rise once for the search that ended, and the
next search must run as any. ``make done-start-bad`` runs the sweep alone on
the register file without the answer's DONE
(tests/cases/done_lost_to_start.patch), which fails first on IRQ_STATUS
after such a START, in six of the ten trials (3 to 8). The register file
probe's core model answers with the same two bits.

The drive-test block's mutants check sets mutant 20 (a lane clock gate's
test pin held at 1) aside by its rule and counts 26 of 30, with survivors 8,
12, 15 and 16 (control 19 of 20), when the analysis behind the rule
finishes inside its fixed CPU limit. It finished in run 33's ``make
signoff`` and was cut off in a ``--release`` run made under load, which
counted 25 of 30, so the item keeps its place in sign-off's pending list and
the probes of section 16.6 keep running in CI.
