.. ============================================================================
.. r26_bench_10ns.rst        Release 1.5 RTL on the bench at 10 ns
.. ============================================================================

=============================================
Run 26: Release 1.5 RTL on the Bench at 10 ns
=============================================

1 Set-up
========

Release 1.6 clocks core_clk at 10 ns in the functional mode. Before any RTL
change the functional constraints and the design file were set to 10 ns
(every bench run takes ``+period_ns=10``), the limits file was replaced by
the one locked for this release (core_clk at 10 ns, a die-area ceiling of
5,250,000 um2), and ``signoff lock`` gave ``LOCK PASS`` (0 of 5 locked files
missing or changed, no pending row off the locked list).

2 Bench
=======

``signoff run signoff/cell_searcher.toml --only bench -j 12`` then ran the
twelve runs of the design file on release 1.5's RTL (sources of 99e432f).
All twelve passed, the abort run included, in 29 s.

.. code-block:: text

   PASS  bench        16 of 17 items passed, 29 s
           pass run/test=abort,period_ns=10: BENCH PASS
           pass clock/core_clk: period_ns is 10; the runs applied 10.0 ns
           fail pending/run/test=abort,period_ns=8: nothing fails under the
                pending row cell_searcher:bench:run/test=abort,period_ns=8
   figures: bench_cycles=33799 bench_bin_update_cycles=5

At 10 ns the abort run's irq latency loop measures every step, as it did in
release 1.4, so release 1.6 has no listed miss from the bench. The item that
failed is the pending row of the 8.0 ns run, which no longer matches a
failure. That row and the four rows that followed from it (coverage and
mutants stopping on the run, and the netlists' runs of the abort case) were
removed. The mutants check's 'tool:' row stays until this release's runs show
whether mutant 20's set-aside analysis finishes.

Release 1.5 keeps its listed miss at 8.0 ns. It is built from its commit,
8ee7ce2, against the limits that commit holds.
