.. ============================================================================
.. README.rst        Metal-only fixes of earlier releases
.. ============================================================================

===================
Earlier Fixes (ECO)
===================

Each folder holds the scripts and patches of a metal-only fix of an earlier
release. The present layouts are built from the sources alone and need none
of them, so no folder here is part of the build or of CI. A fix runs at the
commit named below, where the Makefile includes its eco.mk and signoff/
holds its sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Folder
     - Fix
     - Runs at
   * - abort_irq
     - release 1.4: the ABORTED interrupt (IRQ_ENABLE[1], IRQ_STATUS[1], ID
       0x43530101) rewired from spare cells on release 1.3's routed layout
     - e030f53 (release 1.4)
