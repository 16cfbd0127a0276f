.. ============================================================================
.. design_review.rst        Faults found in the plan and their fixes
.. ============================================================================

===========================================
ARCATA-SRCH Cell Searcher: Design Review
===========================================

1 Findings
==========

The plan was read against the requirements by readers who had no part in it,
each working concrete cases through it. Every finding below was shown with a
failing case, and the plan was fixed before the RTL was written. The table
gives the case, its severity, the fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With WL = 64 all eight SSS symbols share samples, and one position
       ranked under two roots needs the same 128 samples twice. Port A takes
       one write a cycle and also carried the FFT write-back, so up to seven
       copies were lost.
     - high
     - A shared sample is written to one slot a cycle while the intake holds
       TREADY low, and capture has priority over write-back on port A. The
       workload budget grows by 896 + 1,024 cycles.
     - bench run ``overlap`` (eight candidates on three neighbouring
       positions, bins and reports bit-identical) and the workload's cycles
       figure
   * - R2
     - A cell at +15 kHz is found by the combiner with k = +2, but the raw
       symbol puts every SSS subcarrier one bin up, which swaps even and odd
       sequences and gives a wrong N_ID_1.
     - high
     - Each captured sample n is turned by exp(-j pi k n / 128) before the
       FFT, in the RTL and the model (*Block Specification*, section 3.8).
     - case offsets (one cell at each of the seven offsets), run with
       back-pressure and TVALID gaps
   * - R3
     - With W0 = 0, WL = 4,800 and A = 1 the SSS of a candidate at position
       135 starts at sample 9,733, before or after the list is final
       depending on source gaps.
     - medium
     - An occurrence is eligible from sample F, and the intake holds sample F
       until the list is final (*Block Specification*, section 3.7).
     - bench runs ``fullwin`` with and without TVALID gaps, identical reports
   * - R4
     - presetn alone during reporting dropped TVALID before its handshake or
       left a packet without TLAST.
     - medium
     - presetn no longer aborts the core. ABORT keeps an offered beat until
       accepted and closes the packet with zero beats, TLAST on the eighth.
     - bench run ``abort`` with stream protocol assertions
   * - R5
     - core_rst_n during an APB bin read cleared the data register while the
       pclk side still saw the acknowledge, so a cleared word came back with
       OKAY.
     - medium
     - Four-phase handshakes; a reset clears only a crossing's control, and
       the access ends with the data or with PSLVERR.
     - bench run ``resets`` (core_rst_n swept over a bin read and a result
       read)
   * - R6
     - A setup phase in the first pclk cycle after presetn rose fell inside
       the synchronized reset, so PREADY hung the bus or completed a lost
       transfer.
     - medium
     - PREADY resets low, and an access whose setup phase fell in reset gets
       one wait state.
     - bench run ``resets`` (write and read in the first cycle after each
       reset)
   * - R7
     - The cell estimate of 650 cells a lane and the tied macro pins were
       too low, so the plan came to about 37,900 cells at 16 lanes.
     - medium
     - Estimates corrected; LANES is set from the first synthesis to come
       nearest 31,000 and the outline is derived from that synthesis.
     - first synthesis, cell count by unit, recorded in runs/
   * - R8
     - One m-sequence term a cycle made 961 cycles for each search and about
       2,860 cycles a candidate.
     - low
     - At least four shifts are tested per subcarrier read, 496 reads for
       both searches, at most 2,000 cycles a candidate. Release 1.1 tests two
       shifts a read, 992 reads for both searches, at most 2,200 cycles a
       candidate (A3).
     - workload cycles figure
   * - R9
     - The plan understated SRAM input hold: the slow tables give up to
       1.38 ns on addresses and 1.22 ns on data.
     - low
     - About 950 delay cells are budgeted in the bin channel and under the
       capture buffers.
     - routed hold report of the SRAM inputs at the slow and fast corners
   * - R10
     - W0 = 0, WL = 4,800, A = 1: two frame-aligned cells at positions 100
       and 200 are captured at occurrences 2 and 1. Decoding each symbol's
       own subframe reports the two cells 5 ms apart.
     - high
     - The reported subframe refers to the PSS of half-frame 0; the decided
       subframe is swapped when the captured occurrence is odd
       (*Block Specification*, section 3.8, step 7).
     - bench runs ``fullwin``: frame-aligned cells at positions 135 and
       1,500 are captured at occurrences 2 and 1 and both report subframe 0
   * - R11
     - presetn falling while the core takes START cleared the configuration
       registers before the core captured them, so a search could start with
       reset values or a torn mix.
     - medium
     - START copies the configuration into a start register that presetn
       does not clear, and the core captures only from it (*Interface*,
       section 6.1).
     - bench run ``resets`` (presetn right after a START write)
   * - R12
     - A position covers samples 2p and 2p + 1, but capture used a fixed
       2p. A cell starting at 2p + 1 has its SSS taken one sample early,
       which costs about 3.9 dB of SSS correlation.
     - medium
     - The combiner records which sample won for each root, the candidate
       list carries that bit, and the capture starts at 2p + w exactly
       (*Block Specification*, sections 3.4 and 3.7).
     - model cases with odd PSS starts; bench runs of cases workload and
       offsets
   * - R13
     - After a first search, a STATUS poll right after a new START still
       showed DONE from the previous search, because the request had not
       reached the core.
     - medium
     - The START write holds PREADY low until the core has acknowledged it
       and BUSY has reached the pclk side (*Interface*, section 6.1).
     - bench run ``resets`` (second search, STATUS read right after START)

2 Release 1.1 review
====================

The plan of release 1.1 (*Block Specification*, sections 2.2 and 4.1 to 4.8)
was read against the requirements and the released specification, hunting
faults between the units in ordinary operation, at limits and mode changes,
and against the budgets. A1 to A4 were found in the architecture plan before
the specification was written. A5 to A12 were found by a second reading of
the written plan, given only the requirements, the specification and the
interface, which worked concrete cases and a cycle model of the combiner
through it. Each was a fault of the plan's text; the RTL already followed the
fixed text, as the tests named in the last column show. The table gives each
fault with its failing case.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - Two squarers at LANES 12 move the last hypothesis's list final from
       cycle 75 to 89 and PHASE 3 to 90. The bench sees PHASE 3 12 to 31
       cycles late, so with sample F at 107 most snapshot phases fail its
       sample-F check in every gapless run.
     - high
     - The list is final no later than in release 1.0 at every legal LANES,
       so the combiner keeps four squares a cycle at LANES 12 and the cell
       target is 50,000 with unit budgets (sections 4.3 and 4.7).
     - the locked bench's gapless runs, and ``make timing-probe`` at every
       legal LANES
   * - A2
     - Three squarers at LANES 20: roots 29 and 34 need 2 + ceil(56/3) = 21
       cycles, but the next hypothesis replaces their antenna 0 sums 21
       cycles after they arrive, so root 34 of the next position reads
       replaced sums.
     - high
     - Any sharing is derived from LANES by both throughput conditions of
       section 4.3; N = 4 meets them at every legal LANES.
     - ``make lanes-bench`` (workload and fullwin at LANES 12, 16, 20 and
       24) and the combiner's sum-overwrite assertions
   * - A3
     - The named cuts could not reach 47,000 cells: the report stream and
       the capture give about 300 cells each, the detector about 1,100 and
       the combiner with its squarers kept a few thousand.
     - high
     - The lanes are named as the largest lever, each unit gets a budget,
       and the target is 50,000 (section 4.8).
     - the synthesis unit report of release 1.1 against the budget table
   * - A4
     - The coverage exclusion on sss_capture gave 107 cycles to sample F at
       every legal LANES, but it is 95, 91 and 87 at LANES 16, 20 and 24,
       and the hold depends on the armed time. Removing the exclusion would
       fail branch coverage, because no case reaches the branch.
     - medium
     - The exclusion stays, with its reason derived for each LANES from the
       armed time (section 4.7).
     - ``make timing-probe`` at every legal LANES, and the derivation in the
       specification
   * - A5
     - The plan said offsets 1, 3 and 5 read the pi/4 turns and that the
       multipliers wrote them in the four cycles after the launch. Built so,
       the root 34 run rewrites the slots while offset 6 of root 29 still
       reads them, which changes E_29,6 at every legal LANES.
     - high
     - Offsets 0, 2, 4 and 6 read the slots, in L + 6 to L + 9; the products
       land in L + 2 to L + 5 and the next run's first product at the end of
       L + 9 (section 4.3).
     - the combiner's slots_held assertion in every bench run; bench run
       of case offsets (a cell at each offset) and ``make lanes-bench``
   * - A6
     - A slot holding "the pi/4 turn" cannot give every odd rotation exactly:
       for S = 100 + 50j at offset 0 section 3.4 gives -107 + 35j, and j times
       the floored turn gives -106 + 35j.
     - medium
     - The slot holds both floored products with a bit each for a non-zero
       remainder, and the negated terms use
       floor(-A / 256) = -floor(A / 256) - [A mod 256 != 0] (section 4.3).
     - bench runs of cases offsets and workload, bins and reports
       bit-identical
   * - A7
     - With offsets visited 1, 3, 5, 0, 2, 4, 6, a plain compare keeps offset
       1 where section 3.4 gives offset 0 on a tie, for example with every
       energy saturated at ESHIFT = 0.
     - medium
     - The replace rule states the tie order: greater, or equal from the same
       sample with a lower offset index (section 4.3), as in release 1.0.
     - bench run of case ties (ESHIFT 0, W0 4,520), which fails with the
       rule's offset or sample clause dropped
   * - A8
     - ABORT outside reporting had no stated outcome: the plan sent zero beats
       after any ABORT, the interface a packet only for a completed search,
       and beats leave from PHASE 4 with no closing rule there.
     - medium
     - One rule in the interface's table of requests that meet, followed by
       the plan: no packet before the first beat, a closed packet after it,
       DONE and ABORTED never both, the eighth handshake against ABORT in
       free order.
     - bench run ``abort``; the case of ABORT in the eighth handshake is
       settled by reading the RTL only
   * - A9
     - The plan gave two squares as the smallest N at LANES 12, but its
       second condition gives 28 + 14 + 3 = 45 > 44.
     - low
     - Three at LANES 12 and 16 (section 4.3); the choice of four is
       unchanged.
     - the table of section 4.3
   * - A10
     - One shift a read was quoted as 51,609 cycles with 2,176 cycles a
       candidate, where the bound uses the 2,200 budget.
     - low
     - 51,801 cycles (section 4.5).
     - the bound of section 2.2
   * - A11
     - The workload left W0 free. With a wrapping window (W0 = 4,790) a
       capture runs to sample 19,296, past the two half-frames.
     - low
     - The workload has W0 = 200 (section 10), as its case does.
     - the workload case and its cycles figure
   * - A12
     - The cursor steps did not toggle the parity bit at the wrap. With
       W0 = 0 every candidate opens after the wrap at m = 1, so every beat
       would carry an uninverted subframe.
     - low
     - The parity bit toggles at the wrap, and an assertion holds it against
       the offered index (section 4.4).
     - the capture's cursor assertion, bench runs ``fullwin`` (W0 = 0)

3 Release 1.2 review
====================

The plan of release 1.2 (*Block Specification*, sections 8.2 and 8.3) was
read against the requirements, the released specification and RTL, and the
per-instance power table of release 1.1, hunting faults between the units in
ordinary operation, at limits and mode changes, and against the budgets. The
per-unit split, the budget sum, the window shift rule at every edge of
section 8.3, the enable timing of the gates and the cell bound were
recomputed and found right. The table gives each fault with its failing case.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A unit-level gate whose enable names a busy period misses loads. The
       bin accumulator gated between updates stops at the edges where the
       candidate offers step their root and list final is set, so the root-29
       offer fills the list and capture never arms; the report stream gated
       between results sends the last beat again, the detector gated between
       jobs never starts, and the capture gated on armed or written misses
       its arming edge.
     - high
     - Every gate's enable is its own bank's load condition (section 8.2),
       and no gate serves a whole unit. Where one bank has several loads,
       the enable is their OR, START, ABORT and the sequence ends included.
     - bench runs workload, backpressure and registers (bin reads over APB
       after accumulation and in test mode), ``make timing-probe``
   * - P2
     - The fixed die leaves little room below release 1.1's cells. The
       floorplan check holds the routed design to 52% within half a point,
       which on release 1.1's core is 937,579 to 991,669 um2 of routed
       cells, and removing the hold multiplexers of the gated flops can take
       out 23,000 to 30,000 um2.
     - medium
     - The band and the cell window are stated in the plan. If the routed
       cells leave the band, the outline is derived again at 52% inside the
       die-area goal, with pin order and edges kept, and the integration
       notes list the change. No register is left ungated and no cell is
       added to keep an area.
     - the floorplan check of the routed design and the die-area goal; the
       gated RTL gave 51.46% on release 1.1's outline, and the outline
       derived again gives 51.86% (*Block Specification*, section 7.1)
   * - P3
     - A mutant that widens an enable (the shift test stuck at 1, a bound
       moved outward, a read register loaded in every cycle) keeps every
       output bit-identical, so no bench run catches it, and the mutation
       check's proof may not finish on it.
     - low
     - Such survivors are listed with their reason. A shift probe counts the
       window shifts of each search against the rule of section 8.3 and
       fails on any other count; it fails on release 1.1's intake.
     - ``make shift-probe`` and ``make shift-probe-bad`` in CI, and the
       mutants check

4 Release 1.3 review
====================

The plan of release 1.3 (*Block Specification*, section 11) was read against
the requirements, the released design of release 1.2 and the kit's Liberty,
LEF and layer map, hunting faults in ordinary operation, at limits and mode
changes, and against the budgets. The cluster count and area, the utilization
with the spares, a spare flop's clock power, the chains' growth, the drop-in
abstract and the kit's front-end layers were recomputed and found right. The
table gives each fault with its failing case.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The kit's decap cells keep their Metal1 0.13 um or more inside their
       edges, so two abutted cells stand at least 0.26 um apart against the
       0.18 um of M1.b. A fix that spaces decap from its neighbours leaves
       the markers, which come from decap placed after routing beside the
       router's own Metal1.
     - medium
     - Decap goes in after detailed placement, the clock tree and global
       routing, before detailed routing, and plain fill after routing. The
       timing ECO stage removes fill only and keeps the decap in place.
     - DRC, routing and LVS of the release layout with 35,437 decap cells;
       release 1.2's routing filled with decap after routing showed no M1.b
       marker, the nearest approach being 0.260 um (run 21, section 7)
   * - S2
     - Dont_touch on the spare flops' nets stops hold repair on their scan
       hops, which run between a tree sink and neighbours behind gates, and
       release 1.2 closes hold at +0.084 ns with hold buffers on such hops.
     - medium
     - Dont_touch covers the spare gates, tie cells and tie nets only. The
       spare flops carry none, since the router also refuses to reconnect a
       kept instance's pins, and their scan hops and clock pins are repaired
       like every flop's. The spare count is by instance.
     - hold slack in both modes at the fast corner (+0.069 ns), and the
       spare count at every saved stage (``make spare-count``)
   * - S3
     - A spare flop with its reset tied high starts unknown, so a fix that
       rewires only D and Q fails the four-state check of control outputs
       after reset unless it also reaches the reset net.
     - medium
     - The spare flops' resets are on their domain's synchronized reset,
       taken from the nearest register whose reset leads back to the
       domain's reset bridge.
     - the four-state reset check of the final netlist (``make
       xcheck-layout``) and sign-off's recovery and removal timing with the
       added reset loads
   * - S4
     - A base-layer comparison of the project's own, with a test that it
       fails, would copy and test sign-off's frozen check, which compares
       base layers, pins and outline with named spares excepted.
     - medium
     - The later metal-only fix is judged by the frozen check against this
       release's database, DEF and GDS, which the hand-off keeps. No own
       comparison is written.
     - the frozen check in the sign-off of the later fix

Left to the layout, as the plan names it: the structure check's constant
outputs of the spare gates. The check finds none, because the gates' outputs
drive no net, and an allowance that matches no finding fails the check, so
none is listed.

5 Release 1.4 review
====================

The plan of release 1.4 (*Block Specification*, section 12) was read against
the requirements, the plan of release 1.3, the released register file and
status crossing, interface sections 5 to 7, specification section 11, the
sign-off configuration and run 22, hunting faults in ordinary operation, at
limits and mode changes, and against the budgets. The set term of the new
bit from the crossing's held response and the view (no new crossing), ABORT
with no search, core_rst_n alone, both resets, a clearing write in the set
cycle, the pclk spare flops' clock, reset and chain, the frozen keep items
and figures, the base DEF rebuilt byte for byte, and the lock with the same
limits and an unchanged bench were recomputed and found right. The table
gives each fault with its failing case.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Mutant 20 lies in the lane clock gate, which the fix leaves alone, so
       the fix's configuration draws it too. Its set-aside analysis was cut
       off in every ``make signoff`` run of release 1.3, and a pending row
       covers only its own configuration's name, so the fix's mutants check
       fails at 25 of 30 with no row over it.
     - high
     - Release 1.4 is judged as release 1.3 was: ``--release`` SIGNOFF PASS
       on the fix's configuration, and ``make signoff`` PASS or OPEN only on
       the mutants check's 'tool:' row, which the fix's configuration lists
       under its own name where the same cut-off is seen in its runs.
     - the verdicts of both configurations in run 23: ``make signoff``
       PASS and OPEN on the fix's 'tool:' row in two clones, as planned;
       ``--release`` on the fix's configuration FAIL in all three runs on
       the same cut-off, so that half stays open (runs/r23_release_1_4.rst,
       section 2)
   * - E2
     - An ABORT followed at once by START can end the search and start the
       next one between two snapshots of the status loop (8 to 9 pclk
       cycles apart), in about 4 of 9 phases, so no snapshot shows ABORTED
       and IRQ_STATUS[1] is never set.
     - medium
     - A START that follows an ABORT waits, with PREADY low, until a
       snapshot requested after the ABORT's handshake shows BUSY = 0
       (*Interface*, section 6.1).
     - the abort run, whose ABORT sweeps the pclk offset against the status
       loop with a START right after it; the patched bench fails on release
       1.3's RTL (``make fix-bench-bad``)
   * - E3
     - After presetn alone the core still holds DONE or ABORTED of a search
       that ended before the reset, while the view is cleared, so the first
       snapshot sets IRQ_STATUS with no search since. Bit 0 of release 1.3
       does this already.
     - medium
     - The first snapshot after presetn only loads the view, and a search
       that ends while presetn is low sets nothing. Bit 0 is fixed with bit
       1, as a change from release 1.3 (*Interface*, section 7.3).
     - the resets run, presetn alone after a completed and after an aborted
       search
   * - E4
     - Specification section 11.3 kept base layers, pins and outline with the
       used spares excepted by name, while an exception that matches nothing
       fails, and a rewired spare changes no base layer.
     - low
     - The keep list of the plan stands with no exception, and section 11.3
       says so.
     - the frozen check of the fix's configuration (11 of 11 items, run 23)
   * - E5
     - irq read as IRQ_STATUS OR IRQ_ENABLE would rise with IRQ_ENABLE = 2
       and no event.
     - low
     - irq is the OR over the bits of IRQ_STATUS[n] AND IRQ_ENABLE[n]
       (*Interface*, section 5).
     - the registers run, each enable alone with no event

Left to the designers, as the plan names them: the bench's twelve runs are all
used, so the new cases sit inside the abort, resets and registers runs; and
the router's functional ECOs, untried before, were tried on the base
database with the draft gate list and with one trial connection, before one
tap was changed for a fanout limit; both routed with no marker (run 23).

6 Release 1.5 review
====================

The plan of release 1.5, the 125 MHz speed grade (*Block Specification*,
section 13), was read against the requirements, the whole plan, the earlier
findings, the locked limits and bench, the released specification, RTL and
run records, the sign-off command's help on timing, layout and function, and
the kit's SRAM Liberty files, hunting faults in ordinary operation, at limits,
resets and mode changes, and against the budgets. Clock to DOUT at slow and
its derate, the read registers' hold under a 0.6 ns advance, the port budgets
at 8.0 ns, the crossing and reset bounds, the 2.5:1 clock ratio and the power
scaling were recomputed and found right. The table gives each fault with its
failing case.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A two-cycle bin read issued one cycle earlier makes the locked bench
       count six cycles of bin update, against five.
     - high
     - The bank still samples its address at edge 1. The bin banks take the
       clock advance (useful skew), as the capture buffers do, so no
       two-cycle read and no multicycle path was added, and the bin update
       keeps its five edges (*Block Specification*, sections 4.2 and 6.2).
     - the bench's bin-update figure, 5 cycles in every run at 8.0 ns (sign-off
       bench check, run 25); the memory read paths at slow and fast
       (``make memory-paths``, run 25)
   * - F2
     - Two-cycle capture-buffer reads add at least 17,152 cycles and take the
       workload past 50,000.
     - high
     - The capture buffers are clocked about 0.8 ns ahead of their read
       registers, from upper nets of their own branch of the tree through
       repeaters and trimming buffers; the flow stops on an advance outside
       0.6 to 1.2 ns.
     - setup of the read paths at slow (+0.146 ns) and their hold at fast
       (+2.163 ns in both modes), the SRAM inputs' setup at slow (+2.172 ns)
       and hold at fast (+0.187 ns) in the functional mode, with no timed
       input path in the shift mode (``make memory-paths``, run 25); the
       workload's 33,799 cycles
   * - F3
     - The bench can see PHASE 3 after sample F at 8.0 ns: the status loop
       shows it 115 to 300 ns after it is set, against a margin of 248 ns at
       the port.
     - high
     - PHASE 3 reaches STATUS through a level of its own, a register of
       search control that holds from list final to the next START, through
       a two-flop synchronizer (*Block Specification*, section 4.7). The
       coverage exclusion of the capture's hold branch is restated for
       PHASE 3 at 4T + 31.
     - the gapless runs at +period_ns=8 (wrap failed in run 24 and passes
       since); the phase probe, 91.1 to 107.1 ns against 248 ns in twelve
       runs, and its bad input, the view alone, failing two
       (``make phase-probe``, ``make phase-probe-bad``)
   * - F4
     - The plan's first power lever was already in the RTL, which left
       2.05 mW for closure at 8.0 ns.
     - medium
     - The spare flops sit behind a clock gate of their own whose enable a
       metal-only fix rewires; the derotation's second read was not removed
       (see the release's run record for the power that this leaves).
     - power at 8.0 ns with its split by unit beside release 1.4's
       (runs/r25_speed_grade.rst); the spare list's header, which names each
       gate's enable

Two findings of the plan's hazards were met in the runs and are not faults of
the plan: the spare gates' enable on a tie cell, which the sign-off timer
takes as a closed clock in every mode (the enable is now the cluster's first
flop), and the locked bench's irq latency loop, whose last step can no longer
measure at 8.0 ns (pending in sign-off's list, runs/r25_speed_grade.rst).

7 Release 1.6 review
====================

The plan of release 1.6, the single-port capture derivative at 100 MHz
(*Block Specification*, section 14), was read against the requirements, the
whole plan, the earlier findings, the released specification, the detector,
capture and wrapper RTL, the locked bench, the run records and the kit's SRAM
Liberty files. The access count of 2,272 an antenna and candidate, the
closure of a group under both stages of a pair, the multiplier's rate, the
schedule that interleaves one group's reads with the previous group's
writes, the cycle bound, clock to DOUT at slow and the access energies were
recomputed and found right. One fault was shown.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Sign-off judges mutants with the locked bench alone and strips
       assertions, and a report carries only m0, m1, N_ID_1, the subframe
       and the saturated metric, so a mutant that moves a low bit of a pass
       survives all twelve runs. The bar of 26 of 30 leaves no slack, and
       two survivors of release 1.5 (the capture read register, the
       butterfly's pair_valid) were answered by probes of code that changes.
     - high
     - The transform's unit bench compares every word after every pass with
       the model's radix-2 stages; it is the project's own check, not the
       mutant judge. Sign-off's mutants check runs on the first RTL of the
       release, and the read-register and pair probes are rewritten for the
       single port and the passes (640 write-backs a job), each with its bad
       input.
     - sign-off's mutants check on the first release 1.6 RTL (02eb60e) and
       again after the operand change (253e0cd): 27 of 30 against 26, the
       survivors 9, 12 and 15 known from earlier releases, none in the new
       passes, control 20 of 20; ``make transform-bench`` (76 jobs, every
       word) and ``make transform-bench-bad`` (one rounding constant
       changed, failing on a word); ``make gate-probe-bad`` and ``make
       pair-probe-bad`` failing on their bad inputs (run 27)

8 Release 1.7 review
====================

The plan of release 1.7, release 1.6 on a 2:1 outline under the DSP block
(*Block Specification*, section 15), was read against the requirements, the
whole plan, the earlier findings, the locked limits with the die-height and
aspect goals, the specification's sections 7 and 8, run 27's record and the
floorplan, pin, spare and power-grid scripts. The row and site pitches, the
die's height and aspect as sign-off evaluates them, the macro area, the bin
channel, the free room around the second row, the north pin spans, the strap
pitches, power and IR margins, the length of the clock and scan-enable trees
and the shift setup were recomputed and found right. No limit is broken. One
medium and three low faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Release 1.6's routed cells and macros (2,676,638 um2) need 425 rows
       at 52% and 2:1, whose die (5,267,595 um2) passes the ceiling. The
       outline rule then took 424 rows at an unchanged site count, 52.10%,
       with 20,509 um2 of growth before 52.5%.
     - medium
     - The rule takes the most rows whose 2:1 die fits, then the most sites
       under the ceiling and inside the aspect band: 424 rows, 6,687 sites,
       die 3,229.92 x 1,625.40 um (5,249,912 um2), 52.03% planned. The first
       placement may hold about 1,071,000 um2 of cells.
     - the floorplan stage's rule and its stop on another core size; the
       floorplan check on the first placement (1,044,615 um2, 51.41%,
       51.99% with the growth after placement, run 28) and on the routed
       design (52.08%, run 29); sign-off's die-area, die-height and aspect
       goals (run 29)
   * - H2
     - The pin script and the floorplan check keep the 104 west pins above
       the second row, 689.5 um of edge (6.6 um a pin) against 1,003 um in
       release 1.6.
     - low
     - The plan states 689.5 um. The span may start at the core's bottom,
       since the nearest macros stand 388 um and 547 um in from the west
       edge. The span stays above the second row, so core_clk keeps entering
       near the middle of the edge's height and the APB pins stay beside the
       registers.
     - the pin-order check of the floorplan check and the pin-order file
       compared with the pin script's at every placement (runs 28 and 29);
       the hand-off's integration read (run 29)
   * - H3
     - The 260 um triangular spare grid gives 104 places on the new core
       against 110, so release 1.6's 1,620 spares is not the expected count.
     - low
     - The count and area come from the spares report, count against H1's
       headroom and are stated in the documents.
     - the spares report (104 clusters, 1,560 instances, 29,248 um2, run 28)
       and the spare count check at every stage from the spare stage on
       (run 29)
   * - H4
     - The plan gave the flow's 40 um gap as the reason for three banks in
       the south row; four banks 20 um apart take 3,197.92 um of the
       3,209.76 um core and fit, but leave under 6 um at each end, so no
       route passes the row at either end.
     - low
     - The plan gives that reason, and the second arrangement is judged on
       it.
     - the placement and global-route trial of both second-row arrangements
       (run 28)

9 Release 1.8 review
====================

The review of the plan of release 1.8, two configurations of the block from
one source tree (*Block Specification*, section 16), found one high, two
medium and two low faults, in the drive-test block at 10 ns, in the
lower-cost block kept as release 1.7 and in the checks that hold both. The
table gives each fault with its failing case, the fix taken and the run and
checks that cover it. Run 30 is the work in the working tree, and run 31 the
release runs from a clean clone.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - The default configuration cannot be counted on to pass the mutants
       bar. Its RTL is release 1.5's, so sign-off's mutants check draws the
       mutants of releases 1.3 to 1.5. Survivors 8, 12, 15 and 16 change
       nothing at the ports, and mutant 20 is set aside only when the
       check's analysis finishes inside its fixed CPU limit of 20 s.
     - high
     - The drive-test block is judged as release 1.3 was. The mutants
       check's 'tool:' row in sign-off's list of pending checks carries this
       release's counts, release 1.5's probes of the two-port design stand
       in and run in CI, and the release runs are reported in the README
       and the run record as they come. The bench stays locked
       (*Block Specification*, section 16.6).
     - the sign-off of the drive-test block in run 30 (25 of 30 against 26,
       control 19 of 20, mutant 20's analysis cut off at 16.95 s) and the
       release runs of run 31 (``make signoff`` OPEN under the row,
       ``--release`` FAIL on mutants alone, the lower-cost block PASS in
       both); the probes' bad inputs in CI
       (``make gate-probe-bad``, ``make pair-probe-bad``, ``make
       timing-probe-bad``, ``make shift-probe-bad``, ``make
       xcheck-settle-bad``)
   * - J2
     - The plan's expected die was the core area. Under release 1.7's
       outline rule at 52% and 1.4:1, 966,794 to 976,588 um2 of routed
       cells give a die of about 5,516,000 to 5,535,000 um2. The ceiling of
       5,560,000 um2 is reached at about 989,000 um2 of cells, and 52.5% on
       a die at the ceiling at about 1,016,500 um2. With the advance off,
       the SRAMs' input hold cells (about 15,500 um2) return.
     - medium
     - The outline is derived from the first routed design at 10 ns
       (978,638 um2 of cells). The core is 2,755.20 x 1,973.16 um and the
       die 2,775.36 x 1,995.84 um (5,539,175 um2, aspect 1.391), with
       52.00% planned (*Block Specification*, section 16.5).
     - the outline derivation from the first routed design (run 30); the
       floorplan check on the routed design (51.97%, run 30); sign-off's
       die-area and aspect goals (run 30)
   * - J3
     - The plan gave the two-port read as 8.5 ns. B_DOUT reaches 7.71 ns at
       the slow corner and 8.10 ns with the 5% derate, so with the read
       register's setup and 300 ps of uncertainty the read needs about
       8.72 ns, which leaves about 1.28 ns for wire and skew.
     - low
     - The specification derives 8.72 ns and the margin of 1.28 ns. The
       advance stage stays off, and every SRAM is a sink of the core_clk
       tree like its read registers (*Block Specification*, section 16.4).
     - the memory path report at 10 ns (``make memory-paths``, run 30): read
       setup +1.470 ns at slow on capture buffer 1, read hold +2.474 ns at
       fast
   * - J4
     - A shared unit's growth can break the lower-cost outline unseen.
       Release 1.7 leaves 21,798 um2 of cells before 52.5% on a die at its
       ceiling, and a change to a shared unit that is laid out only in the
       default configuration leaves the lower-cost layout untried.
     - medium
     - CI places both configurations and runs the floorplan check on each,
       and 21,798 um2 of routed cells is the area budget of a change to a
       shared unit (*Block Specification*, section 16.7).
     - CI (``make ci``, the layout flow through detailed placement with the
       floorplan check and its bad input, in each configuration)
   * - J5
     - The DEF hash assumes that only flow commands change the lower-cost
       DEF, but the flat netlist names instances by hierarchy path, so a
       capture-and-detection unit one level down would change every name
       under it, and with them the DEF, the path groups and the power
       split, without any change of function.
     - low
     - Release 1.7's instance paths are kept where the split allows, since
       the fragments give the units release 1.7's instance names, and the
       run record names the cause of any difference (*Block Specification*,
       section 16.2).
     - the lower-cost final DEF's SHA-256 against run 29's (f5356246...,
       the same in run 30), with its netlist byte-identical with release
       1.7's and proved equal (31,148 of 31,148 compare points, run 30);
       the sign-off of the lower-cost configuration (run 31, ``make
       signoff`` and ``--release`` SIGNOFF PASS)

One finding of the runs is not a fault of the plan. Sign-off's record check
still held release 1.7's figures under the name cell_searcher, so it failed
on the drive-test block in run 30. Release 1.7's rows were renamed
cell_searcher_lowcost, whose layout is unchanged, and the drive-test block's
figures were written under cell_searcher.

10 Release 1.9 findings
=======================

Two faults were found in release 1.8, one in the register file and one in
the pin placement, each shown with a failing input on both configurations.
The table gives each with its fix and the runs and checks that cover it.
Run 32 is the work in the working tree and the release runs from a clean
clone.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - A START written right after an ABORT, while the sink holds TREADY
       low with the third beat offered, held PREADY low for the whole
       stall (9,615 to 9,840 wait states over 200 us), because the wait
       ended only on a snapshot showing BUSY = 0 and the aborted search
       stays busy until its zero beats are taken. A CPU that drains the
       reports could never recover.
     - high
     - The START waits only for the first snapshot requested after the
       ABORT's handshake (at most 24 core_clk plus 26 pclk periods), and
       ends with PSLVERR in the register file if that snapshot shows BUSY,
       so no START reaches the core before the view has seen ABORTED
       (*ARCATA-SRCH Cell Searcher: Interface*, section 6.1). The bin and
       result reads were checked for the same dependence and have none.
     - the bench's abort run with the sink stalled for 20 us (START with
       PSLVERR 23 and 24 pclk cycles after the ABORT, bound 40); ``make
       abort-stall-bad`` (the former register file fails on the bound at
       1,030 cycles); ``make start-probe`` and its two bad inputs; sign-off
       of both configurations (run 32)
   * - K2
     - The report bus ended tdata[63], tvalid, tready, tlast, so TLAST lay
       east of the handshake against the pin rule. The floorplan check
       compared the pins with the generated pin-order file alone, so it
       could not see a wrong rule.
     - medium
     - The pin script places tdata, tlast, tvalid, tready, and the
       floorplan check holds the pin-order file and the placed pins to the
       bus order rule (*Block Specification*, section 7.3).
     - ``make check-floorplan-bad`` (the former pin-order file and a layout
       with the three pins moved back fail on the rule); the floorplan
       check on both routed layouts (run 32); the abstracts against release
       1.8's (three pins differ)

11 Release 1.10 findings
========================

One fault was found in release 1.9, in the register file and search
control, and shown with a failing input on both configurations. The table
gives it with its fix and the runs and checks that cover it. Run 33 is the
work in the working tree and the release runs from a clean clone.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A START set up 8 to 19 core_clk periods after the eighth report
       handshake, before a status snapshot had shown the end, was taken by
       the core, which cleared DONE in the same cycle. IRQ_STATUS[0] was set
       only by a snapshot that showed DONE, so the completed search set no
       interrupt, irq stayed low with IRQ_ENABLE[0] = 1, and no STATUS read
       ever showed its DONE.
     - high
     - The command crossing returns the core's DONE as it stood before the
       request beside the taken flag, and the register file sets
       IRQ_STATUS[0] from it while the view shows DONE = 0 (*ARCATA-SRCH
       Cell Searcher: Interface*, section 5; *Block Specification*, section
       6.3). ABORTED was checked for the same loss and has none, since a
       START written after an ABORT reaches the core only after a snapshot
       has shown BUSY = 0.
     - the bench's overlap run, which ends with ten searches back to back,
       each START set up right after the eighth handshake at ten phases of
       the snapshot loop; ``make done-start-bad`` (the former register file
       fails first on IRQ_STATUS after such a START, in six of the ten
       trials); ``make start-probe`` and its two bad inputs; sign-off of both
       configurations (run 33)
