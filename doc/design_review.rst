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
     - bench run ``offsets`` (one cell at each of the seven offsets)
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
       both searches, at most 2,000 cycles a candidate.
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
     - model cases with odd PSS starts; bench runs ``workload`` and
       ``offsets``
   * - R13
     - After a first search, a STATUS poll right after a new START still
       showed DONE from the previous search, because the request had not
       reached the core.
     - medium
     - The START write holds PREADY low until the core has acknowledged it
       and BUSY has reached the pclk side (*Interface*, section 6.1).
     - bench run ``resets`` (second search, STATUS read right after START)
