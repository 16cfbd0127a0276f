.. ============================================================================
.. r12_release.rst        Release 1.0 from a clean checkout
.. ============================================================================

=================================
Run 12: Release 1.0, Clean Clone
=================================

1 Run
=====

A clean clone of commit 6a765d3, the release commit, ran four steps in a row
on eight threads, without the locked limits beside the checkout:

#. ``make signoff``, which rebuilt the layout from the committed files, ran
   the whole sign-off with runs/signoff.csv compared, and then the project's
   own checks (27 minutes);
#. ``signoff run signoff/cell_searcher.toml --release --out
   build/signoff_release`` (26 minutes);
#. ``make handoff``;
#. ``make integration-read``.

The layout came out as in run 11: the DEF, database, netlist, SPEF, timing
models and constraints have the same checksums as the views built from run 11,
and the GDS differs only in its stream dates (same cells and shapes, as
KLayout's layout comparison found).

2 Verdicts
==========

Both sign-off runs passed with the record check comparing all 17 items. The
lock check printed N/A in the clone, because there is no locked copy beside
it to compare with; it passed in runs 10 and 11 in the project's own
checkout. As the sign-off command sets for a release of over 10,000 cells,
the kit's extra DRC rules were left out; section 4 gives their run.

.. code-block:: text

   make signoff:
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cell_searcher: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   signoff run ... --release:
   PASS  slack        39 of 39 items passed, 272 s
   PASS  gatesim      22 of 22 items passed, 934 s
   PASS  drc          3 of 3 items passed, 1529 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cell_searcher: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The project's own checks passed after ``make signoff``: all eight scan chains
shift their pattern in exactly their length, every control output is known
after reset on the RTL, the synthesized and the layout netlists, the clock
report reads 51.92% utilization (limit 51.5 to 52.5%), and the floorplan and
pin-order check of the routed design passes.

3 Hand-off
==========

``make handoff`` checked both constraint files as standalone and wrote the
manifest below. ``make integration-read`` then read the LEF and each Liberty
view with the block as a macro, and every interface met its budget at every
corner, with the figures given in *ARCATA-SRCH Cell Searcher: Integration
Notes*, section 6.

.. code-block:: text

   commit  6a765d33310e5cd8099bfff9018ed567f4543d01
   tree    clean
   views   15 files, 649300289 bytes

   =======================  =========  ================================================================
   File                         Bytes  SHA-256
   =======================  =========  ================================================================
   bank_map.rst                  6708  32b55e1c131820a2c256018f624ec61ff70dd792027de689abf33c285e57b6f2
   cell_searcher.def         94265816  c781496e8cc2f1c2657c5dfcad3fd841908f6c3f8eb3f91e4aed2731e2f87e6b
   cell_searcher.fast.spef   95643905  ef123aff34516fc202d17f90e6dd64ce9758907a96e9641cc97c95040afa1e0f
   cell_searcher.func.sdc      104875  8a7cea97aa019c16c59257d17161bf194bc4be13f158a36dee4e8dc6b7dab62d
   cell_searcher.gds         92777162  cd6185803e5ac108a3ca399bd0de38f2df6e60f249d17cc5735d114808a422b3
   cell_searcher.lef            87850  c2788f86a0172a2cdd88fb90039a61f93979bc0e477446d9cedc9be6b360218a
   cell_searcher.odb        160061696  e0089861553a47ea72384d7b2557e731fb35ccc2e98b4bf0c4e279fdfd81054d
   cell_searcher.shift.sdc      99732  f557e4a2d0004b03a619a1fe236acea4d6a2b794049200fdb779a80973be4f7b
   cell_searcher.slow.spef   95600138  1669d2fc98f90090ea2cb91f1eebe19d87188797d71c24e85a4c8c670472ea6b
   cell_searcher.typ.spef    95632918  909ab952c8b8218cf976f196f874217a884dae31c9a1ef5f3a69d3b97b3e87d5
   cell_searcher.v           13219611  45791d43a554f70d599e59dca12a8cd549611a476eaf8310ef2d5e4559045495
   cell_searcher_fast.lib      601696  b0bdb4078d81d3fa3ade8e3f4f4b87b2f362c0aa77b75fe559a965bdf9cb3270
   cell_searcher_slow.lib      596127  17b9d5f72e78d8e39d65957a03909f3a2fbf591da40751b3ca1ba649d8adbd4d
   cell_searcher_typ.lib       596190  35441d822328956c8f5886bbda2e83662b42f6989d459a1d4f628135be034ffa
   pin_order.txt                 5865  c850257b57089ac78b241301f0e914d04769bc1f0db72a9fd576ff2a6abeeb58
   =======================  =========  ================================================================

4 Extra DRC rules
=================

``make drc-full`` ran the DRC check alone with the kit's extra rules on the
same layout, built in a clean clone of commit 91d7ccc (the same DEF checksum,
and a GDS with the same cells and shapes), on four threads. It ran 862 KLayout
rules, against 590 without the extra ones, in 74 minutes, and passed with no
marker in any of its nine result databases.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4428 s
   deck: ran 862 KLayout rules; markers in build/drc_full/out/drc
   Number of DRC errors for maximum rule set: 0

5 Not checked
=============

The lock was not compared in the clone (see section 2). The GDS of the DRC
run in section 4 was streamed in another clone; its checksum differs from the
hand-off's only through the stream dates.
