# ECO list of the abort interrupt on release 1.3's routed database, written by
# eco/abort_irq/assign_spares.py from eco/abort_irq/gates.txt
# instance                       pin   net                                  function

spare_pclk_07_flop_b             D     u_regs.eco.view_valid_next           view_valid register
spare_pclk_07_flop_b             Q     u_regs.view_valid                    view_valid register

spare_pclk_03_flop_b             D     u_regs.eco.irq_enable_1_next         IRQ_ENABLE[1] register
spare_pclk_03_flop_b             Q     u_regs.irq_enable_1                  IRQ_ENABLE[1] register

spare_pclk_04_flop_a             D     u_regs.eco.irq_status_1_next         IRQ_STATUS[1] register
spare_pclk_04_flop_a             Q     u_regs.irq_status_1                  IRQ_STATUS[1] register

spare_pclk_03_flop_a             D     u_regs.eco.abort_wait_next           abort_wait register
spare_pclk_03_flop_a             Q     u_regs.abort_wait                    abort_wait register

spare_pclk_01_flop_b             D     u_regs.eco.abort_fresh_next          abort_fresh register
spare_pclk_01_flop_b             Q     u_regs.abort_fresh                   abort_fresh register

spare_pclk_07_mux2               A0    _5774_                               view_valid set
spare_pclk_07_mux2               A1    u_regs.view_valid                    view_valid set
spare_pclk_07_mux2               S     u_regs.view_valid                    view_valid set
spare_pclk_07_mux2               X     u_regs.eco.view_valid_next           view_valid set

spare_pclk_07_o21ai              A1    u_regs._0558_                        snapshot after reset (low) (NAND2 with A2 tied low)
spare_pclk_07_o21ai              B1    u_regs.view_valid                    snapshot after reset (low) (NAND2 with A2 tied low)
spare_pclk_07_o21ai              Y     u_regs.eco.snapshot_valid_n          snapshot after reset (low) (NAND2 with A2 tied low)

spare_pclk_07_inv_b              A     u_regs.eco.snapshot_valid_n          snapshot after reset
spare_pclk_07_inv_b              Y     u_regs.eco.snapshot_valid            snapshot after reset

spare_pclk_07_nor2_b             A     u_regs.view_aborted                  ABORTED newly seen
spare_pclk_07_nor2_b             B     u_regs.eco.snapshot_valid_n          ABORTED newly seen
spare_pclk_07_nor2_b             Y     u_regs.eco.aborted_new               ABORTED newly seen

spare_pclk_06_a21oi              A1    u_regs.eco.aborted_new               IRQ_STATUS[1] set (low) (NAND2 with B1 tied low)
spare_pclk_06_a21oi              A2    _0045_                               IRQ_STATUS[1] set (low) (NAND2 with B1 tied low)
spare_pclk_06_a21oi              Y     u_regs.eco.irq_status_1_set_n        IRQ_STATUS[1] set (low) (NAND2 with B1 tied low)

spare_pclk_03_nand2_a            A     u_regs._0527_                        IRQ_STATUS write (low)
spare_pclk_03_nand2_a            B     u_regs._0127_                        IRQ_STATUS write (low)
spare_pclk_03_nand2_a            Y     u_regs.eco.irq_status_write_n        IRQ_STATUS write (low)

spare_pclk_03_nor2_a             A     net7843                              PWDATA[1] (low) (INV with B tied low)
spare_pclk_03_nor2_a             Y     u_regs.eco.pwdata_1_n                PWDATA[1] (low) (INV with B tied low)

spare_pclk_04_o21ai              A1    u_regs.eco.irq_status_write_n        IRQ_STATUS[1] hold (low)
spare_pclk_04_o21ai              A2    u_regs.eco.pwdata_1_n                IRQ_STATUS[1] hold (low)
spare_pclk_04_o21ai              B1    u_regs.irq_status_1                  IRQ_STATUS[1] hold (low)
spare_pclk_04_o21ai              Y     u_regs.eco.irq_status_1_hold_n       IRQ_STATUS[1] hold (low)

spare_pclk_04_nand2_a            A     u_regs.eco.irq_status_1_set_n        IRQ_STATUS[1] next
spare_pclk_04_nand2_a            B     u_regs.eco.irq_status_1_hold_n       IRQ_STATUS[1] next
spare_pclk_04_nand2_a            Y     u_regs.eco.irq_status_1_next         IRQ_STATUS[1] next

spare_pclk_03_mux2               A0    net7843                              IRQ_ENABLE[1] next
spare_pclk_03_mux2               A1    u_regs.irq_enable_1                  IRQ_ENABLE[1] next
spare_pclk_03_mux2               S     u_regs._0642_                        IRQ_ENABLE[1] next
spare_pclk_03_mux2               X     u_regs.eco.irq_enable_1_next         IRQ_ENABLE[1] next

spare_pclk_04_a21oi              A1    u_regs.irq_status_1                  irq term of bit 1
spare_pclk_04_a21oi              A2    u_regs.irq_enable_1                  irq term of bit 1
spare_pclk_04_a21oi              B1    u_regs._0669_                        irq term of bit 1
spare_pclk_04_a21oi              Y     u_regs.eco.irq_next_n                irq term of bit 1

spare_pclk_04_inv_b              A     u_regs.eco.irq_next_n                irq next
spare_pclk_04_inv_b              Y     u_regs.eco.irq_next                  irq next

spare_pclk_07_a21oi              A1    u_regs.abort_fresh                   fresh snapshot done (low) (NAND2 with B1 tied low)
spare_pclk_07_a21oi              A2    _5774_                               fresh snapshot done (low) (NAND2 with B1 tied low)
spare_pclk_07_a21oi              Y     u_regs.eco.abort_snapshot_n          fresh snapshot done (low) (NAND2 with B1 tied low)

spare_pclk_03_o21ai              A1    u_regs.eco.abort_snapshot_n          abort_wait hold (low)
spare_pclk_03_o21ai              A2    _0043_                               abort_wait hold (low)
spare_pclk_03_o21ai              B1    u_regs.abort_wait                    abort_wait hold (low)
spare_pclk_03_o21ai              Y     u_regs.eco.abort_wait_hold_n         abort_wait hold (low)

spare_pclk_07_inv_a              A     u_regs._0658_                        abort_pending next (low)
spare_pclk_07_inv_a              Y     u_regs.eco.abort_pending_next_n      abort_pending next (low)

spare_pclk_06_o21ai              A1    _5685_                               abort_wait next
spare_pclk_06_o21ai              A2    u_regs.eco.abort_wait_hold_n         abort_wait next
spare_pclk_06_o21ai              B1    u_regs.eco.abort_pending_next_n      abort_wait next
spare_pclk_06_o21ai              Y     u_regs.eco.abort_wait_next           abort_wait next

spare_pclk_07_nand2_b            A     _5708_                               both crossings ready (low)
spare_pclk_07_nand2_b            B     _5893_                               both crossings ready (low)
spare_pclk_07_nand2_b            Y     u_regs.eco.crossings_ready_n         both crossings ready (low)

spare_pclk_07_nor2_a             A     u_regs.eco.crossings_ready_n         fresh snapshot request
spare_pclk_07_nor2_a             B     _4196_                               fresh snapshot request
spare_pclk_07_nor2_a             Y     u_regs.eco.abort_fresh_request       fresh snapshot request

spare_pclk_01_o21ai              A1    u_regs.abort_fresh                   abort_fresh next (low)
spare_pclk_01_o21ai              A2    u_regs.eco.abort_fresh_request       abort_fresh next (low)
spare_pclk_01_o21ai              B1    u_regs.abort_wait                    abort_fresh next (low)
spare_pclk_01_o21ai              Y     u_regs.eco.abort_fresh_next_n        abort_fresh next (low)

spare_pclk_01_inv_b              A     u_regs.eco.abort_fresh_next_n        abort_fresh next
spare_pclk_01_inv_b              Y     u_regs.eco.abort_fresh_next          abort_fresh next

spare_pclk_03_nand2_b            A     u_regs.abort_wait                    START held (low)
spare_pclk_03_nand2_b            B     u_regs._0610_                        START held (low)
spare_pclk_03_nand2_b            Y     u_regs.eco.start_held_n              START held (low)

spare_pclk_06_mux2               A0    u_regs.eco.start_held_n              PSEL masked
spare_pclk_06_mux2               A1    net7838                              PSEL masked
spare_pclk_06_mux2               S     u_regs.eco.start_held_n              PSEL masked
spare_pclk_06_mux2               X     u_regs.eco.psel_masked               PSEL masked

spare_pclk_06_nor2_a             A     u_regs._0167_                        PRDATA[0] next, old (low) (INV with B tied low)
spare_pclk_06_nor2_a             Y     u_regs.eco.prdata_0_base_n           PRDATA[0] next, old (low) (INV with B tied low)

spare_pclk_06_nand2_b            A     u_regs.eco.prdata_0_base_n           PRDATA[0] next with ID bit 0
spare_pclk_06_nand2_b            B     u_regs._0395_                        PRDATA[0] next with ID bit 0
spare_pclk_06_nand2_b            Y     u_regs.eco.prdata_0_next             PRDATA[0] next with ID bit 0

spare_pclk_07_nand2_a            A     u_regs._0045_                        idle read (low)
spare_pclk_07_nand2_a            B     u_regs._0113_                        idle read (low)
spare_pclk_07_nand2_a            Y     u_regs.eco.idle_read_n               idle read (low)

spare_pclk_06_nor2_b             A     u_regs.eco.idle_read_n               idle read access
spare_pclk_06_nor2_b             B     net3786                              idle read access
spare_pclk_06_nor2_b             Y     u_regs.eco.idle_read                 idle read access

spare_pclk_03_a21oi              A1    u_regs._0138_                        IRQ_ENABLE[1] read (low) (NAND2 with B1 tied low)
spare_pclk_03_a21oi              A2    u_regs.irq_enable_1                  IRQ_ENABLE[1] read (low) (NAND2 with B1 tied low)
spare_pclk_03_a21oi              Y     u_regs.eco.irq_enable_1_read_n       IRQ_ENABLE[1] read (low) (NAND2 with B1 tied low)

spare_pclk_04_nand2_b            A     u_regs._0127_                        IRQ_STATUS[1] read (low)
spare_pclk_04_nand2_b            B     u_regs.irq_status_1                  IRQ_STATUS[1] read (low)
spare_pclk_04_nand2_b            Y     u_regs.eco.irq_status_1_read_n       IRQ_STATUS[1] read (low)

spare_pclk_05_o21ai              A1    u_regs.eco.irq_enable_1_read_n       bit 1 read value (NAND2 with A2 tied low)
spare_pclk_05_o21ai              B1    u_regs.eco.irq_status_1_read_n       bit 1 read value (NAND2 with A2 tied low)
spare_pclk_05_o21ai              Y     u_regs.eco.read_bit_1                bit 1 read value (NAND2 with A2 tied low)

spare_pclk_05_a21oi              A1    u_regs.eco.read_bit_1                PRDATA[1] next (low)
spare_pclk_05_a21oi              A2    u_regs.eco.idle_read                 PRDATA[1] next (low)
spare_pclk_05_a21oi              B1    u_regs._0184_                        PRDATA[1] next (low)
spare_pclk_05_a21oi              Y     u_regs.eco.prdata_1_next_n           PRDATA[1] next (low)

spare_pclk_05_inv_b              A     u_regs.eco.prdata_1_next_n           PRDATA[1] next
spare_pclk_05_inv_b              Y     u_regs.eco.prdata_1_next             PRDATA[1] next

# Loads moved to a new net
u_regs._1361_                    B_N   u_regs.eco.snapshot_valid            reconnect
u_regs.irq$_DFF_PP0_             D     u_regs.eco.irq_next                  reconnect
u_regs._0758_                    B     u_regs.eco.psel_masked               reconnect
u_regs.prdata[0]$_DFF_PP0_       D     u_regs.eco.prdata_0_next             reconnect
u_regs.prdata[1]$_DFF_PP0_       D     u_regs.eco.prdata_1_next             reconnect
