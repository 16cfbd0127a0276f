# Abort interrupt: the fix's logic as gates, before spare cells are chosen
# Each gate row: name, type, the pins' nets (output last) and its function.
# A net of the release netlist is named as it is there; a register's
# output takes its RTL name, and a new net is prefixed u_regs.eco.
# Rows 'move' give a release cell's pin that takes a new net.

r_view_valid    flop   D=u_regs.eco.view_valid_next Q=u_regs.view_valid  # view_valid register
r_irq_enable_1  flop   D=u_regs.eco.irq_enable_1_next Q=u_regs.irq_enable_1  # IRQ_ENABLE[1] register
r_irq_status_1  flop   D=u_regs.eco.irq_status_1_next Q=u_regs.irq_status_1  # IRQ_STATUS[1] register
r_abort_wait    flop   D=u_regs.eco.abort_wait_next Q=u_regs.abort_wait  # abort_wait register
r_abort_fresh   flop   D=u_regs.eco.abort_fresh_next Q=u_regs.abort_fresh  # abort_fresh register
vv              mux2   A0=_5774_ A1=u_regs.view_valid S=u_regs.view_valid X=u_regs.eco.view_valid_next  # view_valid set
gvn             nand2  A=u_regs._0558_ B=u_regs.view_valid Y=u_regs.eco.snapshot_valid_n  # snapshot after reset (low)
gv              inv    A=u_regs.eco.snapshot_valid_n Y=u_regs.eco.snapshot_valid  # snapshot after reset
ta              nor2   A=u_regs.view_aborted B=u_regs.eco.snapshot_valid_n Y=u_regs.eco.aborted_new  # ABORTED newly seen
s1n             nand2  A=u_regs.eco.aborted_new B=_0045_ Y=u_regs.eco.irq_status_1_set_n  # IRQ_STATUS[1] set (low)
c1              nand2  A=u_regs._0527_ B=u_regs._0127_ Y=u_regs.eco.irq_status_write_n  # IRQ_STATUS write (low)
pd1n            inv    A=net7843 Y=u_regs.eco.pwdata_1_n  # PWDATA[1] (low)
h1n             o21ai  A1=u_regs.eco.irq_status_write_n A2=u_regs.eco.pwdata_1_n B1=u_regs.irq_status_1 Y=u_regs.eco.irq_status_1_hold_n  # IRQ_STATUS[1] hold (low)
st1             nand2  A=u_regs.eco.irq_status_1_set_n B=u_regs.eco.irq_status_1_hold_n Y=u_regs.eco.irq_status_1_next  # IRQ_STATUS[1] next
en1             mux2   A0=net7843 A1=u_regs.irq_enable_1 S=u_regs._0642_ X=u_regs.eco.irq_enable_1_next  # IRQ_ENABLE[1] next
irqn            a21oi  A1=u_regs.irq_status_1 A2=u_regs.irq_enable_1 B1=u_regs._0669_ Y=u_regs.eco.irq_next_n  # irq term of bit 1
irq             inv    A=u_regs.eco.irq_next_n Y=u_regs.eco.irq_next  # irq next
p               nand2  A=u_regs.abort_fresh B=_5774_ Y=u_regs.eco.abort_snapshot_n  # fresh snapshot done (low)
rn              o21ai  A1=u_regs.eco.abort_snapshot_n A2=_0043_ B1=u_regs.abort_wait Y=u_regs.eco.abort_wait_hold_n  # abort_wait hold (low)
apn             inv    A=u_regs._0658_ Y=u_regs.eco.abort_pending_next_n  # abort_pending next (low)
aw              o21ai  A1=_5685_ A2=u_regs.eco.abort_wait_hold_n B1=u_regs.eco.abort_pending_next_n Y=u_regs.eco.abort_wait_next  # abort_wait next
q               nand2  A=_5708_ B=_5893_ Y=u_regs.eco.crossings_ready_n  # both crossings ready (low)
u               nor2   A=u_regs.eco.crossings_ready_n B=_4196_ Y=u_regs.eco.abort_fresh_request  # fresh snapshot request
afn             o21ai  A1=u_regs.abort_fresh A2=u_regs.eco.abort_fresh_request B1=u_regs.abort_wait Y=u_regs.eco.abort_fresh_next_n  # abort_fresh next (low)
af              inv    A=u_regs.eco.abort_fresh_next_n Y=u_regs.eco.abort_fresh_next  # abort_fresh next
hn              nand2  A=u_regs.abort_wait B=u_regs._0610_ Y=u_regs.eco.start_held_n  # START held (low)
psel            mux2   A0=u_regs.eco.start_held_n A1=net7838 S=u_regs.eco.start_held_n X=u_regs.eco.psel_masked  # PSEL masked
d0n             inv    A=u_regs._0167_ Y=u_regs.eco.prdata_0_base_n  # PRDATA[0] next, old (low)
d0              nand2  A=u_regs.eco.prdata_0_base_n B=u_regs._0395_ Y=u_regs.eco.prdata_0_next  # PRDATA[0] next with ID bit 0
ra              nand2  A=u_regs._0045_ B=u_regs._0113_ Y=u_regs.eco.idle_read_n  # idle read (low)
rb              nor2   A=u_regs.eco.idle_read_n B=net3786 Y=u_regs.eco.idle_read  # idle read access
nen             nand2  A=u_regs._0138_ B=u_regs.irq_enable_1 Y=u_regs.eco.irq_enable_1_read_n  # IRQ_ENABLE[1] read (low)
nst             nand2  A=u_regs._0127_ B=u_regs.irq_status_1 Y=u_regs.eco.irq_status_1_read_n  # IRQ_STATUS[1] read (low)
y               nand2  A=u_regs.eco.irq_enable_1_read_n B=u_regs.eco.irq_status_1_read_n Y=u_regs.eco.read_bit_1  # bit 1 read value
t1              a21oi  A1=u_regs.eco.read_bit_1 A2=u_regs.eco.idle_read B1=u_regs._0184_ Y=u_regs.eco.prdata_1_next_n  # PRDATA[1] next (low)
d1              inv    A=u_regs.eco.prdata_1_next_n Y=u_regs.eco.prdata_1_next  # PRDATA[1] next
move u_regs._1361_                B_N  u_regs.eco.snapshot_valid
move u_regs.irq$_DFF_PP0_         D    u_regs.eco.irq_next
move u_regs._0758_                B    u_regs.eco.psel_masked
move u_regs.prdata[0]$_DFF_PP0_   D    u_regs.eco.prdata_0_next
move u_regs.prdata[1]$_DFF_PP0_   D    u_regs.eco.prdata_1_next
