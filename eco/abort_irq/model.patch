diff --git a/model/cell_searcher_model.py b/model/cell_searcher_model.py
index 91dfcfc..4c79ba5 100644
--- a/model/cell_searcher_model.py
+++ b/model/cell_searcher_model.py
@@ -641,6 +641,112 @@ def run_search(iq, config, table=None):
                         slots=slots, detections=detections, reports=reports)
 
 
+# ------------------------------------------------------------------------------
+# Register file interrupt
+# ------------------------------------------------------------------------------
+
+ID_VALUE        = 0x43530101
+
+ADDR_ID         = 0x000
+ADDR_CTRL       = 0x004
+ADDR_STATUS     = 0x008
+ADDR_IRQ_ENABLE = 0x024
+ADDR_IRQ_STATUS = 0x028
+
+CTRL_START      = 0x1
+CTRL_ABORT      = 0x2
+STATUS_BUSY     = 0x1
+STATUS_DONE     = 0x2
+STATUS_ABORTED  = 0x4
+IRQ_BITS        = 0x3
+
+
+class RegisterFile:
+    """ID, interrupt and START hold of the register file, one call per event.
+
+    A snapshot carries the core's STATUS bits (BUSY, DONE, ABORTED) into the
+    pclk view. irq is the level that its register takes one pclk cycle after
+    the bits. After an ABORT, hold steps through handshake, request and
+    response, and a START waits until it is None. starts counts the STARTs
+    passed on to the core. PHASE, CORE_RESET, PSLVERR and the START's own wait
+    are not modelled.
+    """
+
+    def __init__(self):
+        self.starts = 0
+        self.preset()
+
+    def preset(self):
+        self.irq_enable = 0
+        self.irq_status = 0
+        self.view = 0
+        self.loaded = False
+        self.requested = False
+        self.hold = None
+        self.start_held = False
+
+    def core_reset(self):
+        # A held START is decoded while the core is in reset, so it ends with
+        # PSLVERR and starts nothing.
+        self.view = 0
+        self.requested = False
+        self.hold = None
+        self.start_held = False
+
+    @property
+    def irq(self):
+        return int(self.irq_status & self.irq_enable != 0)
+
+    def read(self, address):
+        return {ADDR_ID: ID_VALUE, ADDR_CTRL: 0, ADDR_STATUS: self.view,
+                ADDR_IRQ_ENABLE: self.irq_enable, ADDR_IRQ_STATUS: self.irq_status}[address]
+
+    def write(self, address, data):
+        if address == ADDR_IRQ_ENABLE:
+            self.irq_enable = data & IRQ_BITS
+        elif address == ADDR_IRQ_STATUS:
+            self.irq_status &= ~data
+        elif address == ADDR_CTRL and data & CTRL_ABORT:
+            self.hold = "handshake"
+        elif address == ADDR_CTRL and data & CTRL_START:
+            self.start_held = self.hold is not None
+            self.starts += not self.start_held
+
+    def abort_handshake(self):
+        """The ABORT's four-phase handshake has completed."""
+        if self.hold == "handshake":
+            self.hold = "request"
+
+    def request_snapshot(self):
+        self.requested = True
+        if self.hold == "request":
+            self.hold = "response"
+
+    def snapshot(self, status, clear=0):
+        """status: the core's STATUS bits. clear: an IRQ_STATUS write in the same cycle."""
+        if status & STATUS_DONE and status & STATUS_ABORTED:
+            raise ValueError("STATUS shows DONE and ABORTED together")
+        if not self.requested:
+            self.request_snapshot()
+        self.requested = False
+
+        # The first snapshot after presetn only loads the view, because the
+        # core still holds the outcome of a search that ended before the reset.
+        shown = status & ~self.view if self.loaded else 0
+
+        # STATUS[2:1] to IRQ_STATUS[1:0], set ahead of clear
+        self.irq_status = (self.irq_status & ~clear) | (shown & (STATUS_DONE | STATUS_ABORTED)) >> 1
+        self.view = status
+        self.loaded = True
+
+        # START hold
+        if self.hold == "response":
+            self.hold = "request" if status & STATUS_BUSY else None
+        if self.hold is None and self.start_held:
+            self.start_held = False
+            self.starts += 1
+
+
 # ------------------------------------------------------------------------------
 # Case files
 # ------------------------------------------------------------------------------
diff --git a/tests/test_model.py b/tests/test_model.py
index 09abc62..5d85b63 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -293,3 +293,320 @@ def test_edge_check_fails_on_wrapped_window():
     result = model.run_search(iq, config)
     with pytest.raises(AssertionError, match="wraps"):
         gen_cases.check_intent(case, result, iq)
+
+
+# ------------------------------------------------------------------------------
+# Register file interrupt
+# ------------------------------------------------------------------------------
+
+OUTCOMES = {"done": (model.STATUS_DONE, 0x1), "aborted": (model.STATUS_ABORTED, 0x2)}
+
+
+def end_search(regs, status):
+    regs.write(model.ADDR_CTRL, model.CTRL_START)
+    regs.snapshot(model.STATUS_BUSY)
+    if status == model.STATUS_ABORTED:
+        regs.write(model.ADDR_CTRL, model.CTRL_ABORT)
+        regs.abort_handshake()
+    regs.snapshot(status)
+
+
+def irq_bits(regs):
+    return regs.read(model.ADDR_IRQ_STATUS)
+
+
+def test_register_reset_values():
+    regs = model.RegisterFile()
+    assert regs.read(model.ADDR_ID) == 0x43530101
+    assert regs.read(model.ADDR_IRQ_ENABLE) == 0
+    assert irq_bits(regs) == 0
+    assert regs.read(model.ADDR_STATUS) == 0
+    assert regs.irq == 0
+
+    regs.write(model.ADDR_ID, 0)
+    regs.write(model.ADDR_IRQ_ENABLE, 0xFFFFFFFF)
+    assert regs.read(model.ADDR_ID) == 0x43530101
+    assert regs.read(model.ADDR_IRQ_ENABLE) == 0x3
+
+
+@pytest.mark.parametrize("outcome", OUTCOMES)
+def test_outcome_sets_its_bit_once(outcome):
+    status, bit = OUTCOMES[outcome]
+    regs = model.RegisterFile()
+    regs.snapshot(0)
+    end_search(regs, status)
+    assert irq_bits(regs) == bit
+    assert regs.read(model.ADDR_STATUS) == status
+
+    regs.write(model.ADDR_IRQ_STATUS, bit)
+    regs.snapshot(status)
+    regs.snapshot(status)
+    assert irq_bits(regs) == 0
+
+    end_search(regs, status)
+    assert irq_bits(regs) == bit
+
+
+@pytest.mark.parametrize("outcome", OUTCOMES)
+def test_abort_at_eighth_handshake_sets_shown_outcome(outcome):
+    status, bit = OUTCOMES[outcome]
+    regs = model.RegisterFile()
+    regs.snapshot(0)
+    regs.write(model.ADDR_CTRL, model.CTRL_START)
+    regs.snapshot(model.STATUS_BUSY)
+    regs.write(model.ADDR_CTRL, model.CTRL_ABORT)
+    regs.abort_handshake()
+    regs.snapshot(status)
+    assert irq_bits(regs) == bit
+    assert regs.read(model.ADDR_STATUS) == status
+
+
+def test_status_check_fails_on_done_and_aborted():
+    regs = model.RegisterFile()
+    with pytest.raises(ValueError):
+        regs.snapshot(model.STATUS_DONE | model.STATUS_ABORTED)
+
+
+@pytest.mark.parametrize("outcome", OUTCOMES)
+def test_first_snapshot_after_presetn_only_loads(outcome):
+    status, bit = OUTCOMES[outcome]
+    regs = model.RegisterFile()
+    regs.snapshot(0)
+    end_search(regs, status)
+    regs.preset()
+    assert irq_bits(regs) == 0
+    regs.snapshot(status)
+    assert irq_bits(regs) == 0
+    assert regs.read(model.ADDR_STATUS) == status
+
+    # Search that ends while presetn is low
+    regs.write(model.ADDR_CTRL, model.CTRL_START)
+    regs.snapshot(model.STATUS_BUSY)
+    regs.preset()
+    regs.snapshot(status)
+    assert irq_bits(regs) == 0
+
+
+def test_release_13_presetn_fault_is_gone():
+    # Release 1.3 set IRQ_STATUS[0] here and raised irq once the enable was
+    # written again after the reset.
+    regs = model.RegisterFile()
+    regs.snapshot(0)
+    end_search(regs, model.STATUS_DONE)
+    regs.write(model.ADDR_IRQ_STATUS, 0x1)
+    regs.preset()
+    regs.write(model.ADDR_IRQ_ENABLE, 0x3)
+    for _ in range(3):
+        regs.snapshot(model.STATUS_DONE)
+    assert irq_bits(regs) == 0
+    assert regs.irq == 0
+
+
+@pytest.mark.parametrize("outcome", OUTCOMES)
+def test_search_ending_after_first_snapshot_sets_bit(outcome):
+    status, bit = OUTCOMES[outcome]
+    regs = model.RegisterFile()
+    regs.snapshot(0)
+    regs.write(model.ADDR_CTRL, model.CTRL_START)
+    regs.snapshot(model.STATUS_BUSY)
+    regs.preset()
+    regs.snapshot(model.STATUS_BUSY)
+    regs.snapshot(status)
+    assert irq_bits(regs) == bit
+
+
+def test_clear_by_writing_one():
+    regs = model.RegisterFile()
+    regs.snapshot(0)
+    end_search(regs, model.STATUS_DONE)
+    end_search(regs, model.STATUS_ABORTED)
+    assert irq_bits(regs) == 0x3
+
+    for data, left in ((0x0, 0x3), (0x1, 0x2), (0xFFFFFFFC, 0x2), (0x2, 0x0)):
+        regs.write(model.ADDR_IRQ_STATUS, data)
+        assert irq_bits(regs) == left
+
+
+def test_set_wins_over_clear():
+    regs = model.RegisterFile()
+    regs.snapshot(0)
+    end_search(regs, model.STATUS_ABORTED)
+    regs.write(model.ADDR_CTRL, model.CTRL_START)
+    regs.snapshot(model.STATUS_BUSY)
+    regs.snapshot(model.STATUS_DONE, clear=0x3)
+    assert irq_bits(regs) == 0x1
+
+    regs.write(model.ADDR_CTRL, model.CTRL_START)
+    regs.snapshot(model.STATUS_BUSY, clear=0x1)
+    assert irq_bits(regs) == 0x0
+
+
+def test_irq_is_or_of_enabled_bits():
+    for bits in range(4):
+        for enable in range(4):
+            regs = model.RegisterFile()
+            regs.snapshot(0)
+            for status, bit in OUTCOMES.values():
+                end_search(regs, status)
+                if not bits & bit:
+                    regs.write(model.ADDR_IRQ_STATUS, bit)
+            regs.write(model.ADDR_IRQ_ENABLE, enable)
+            expected = any(bits >> n & enable >> n & 1 for n in range(2))
+            assert irq_bits(regs) == bits
+            assert regs.irq == expected, f"IRQ_STATUS {bits} IRQ_ENABLE {enable}"
+
+
+def test_irq_follows_enable_and_clear():
+    regs = model.RegisterFile()
+    regs.snapshot(0)
+    end_search(regs, model.STATUS_ABORTED)
+    assert regs.irq == 0
+    regs.write(model.ADDR_IRQ_ENABLE, 0x2)
+    assert regs.irq == 1
+    regs.write(model.ADDR_IRQ_STATUS, 0x2)
+    assert regs.irq == 0
+
+
+def test_presetn_resets_interrupt_registers():
+    regs = model.RegisterFile()
+    regs.snapshot(0)
+    end_search(regs, model.STATUS_DONE)
+    regs.write(model.ADDR_IRQ_ENABLE, 0x3)
+    assert regs.irq == 1
+    regs.preset()
+    assert (regs.read(model.ADDR_IRQ_ENABLE), irq_bits(regs), regs.irq) == (0, 0, 0)
+    assert regs.read(model.ADDR_ID) == 0x43530101
+
+
+def test_presetn_drops_held_start():
+    regs = model.RegisterFile()
+    regs.snapshot(0)
+    regs.write(model.ADDR_CTRL, model.CTRL_START)
+    regs.snapshot(model.STATUS_BUSY)
+    regs.write(model.ADDR_CTRL, model.CTRL_ABORT)
+    regs.write(model.ADDR_CTRL, model.CTRL_START)
+    regs.preset()
+    assert (regs.starts, regs.start_held) == (1, False)
+
+    regs.snapshot(model.STATUS_ABORTED)
+    regs.write(model.ADDR_CTRL, model.CTRL_START)
+    assert (regs.starts, regs.start_held) == (2, False)
+
+def test_core_reset_keeps_bits_and_sets_nothing():
+    regs = model.RegisterFile()
+    regs.snapshot(0)
+    end_search(regs, model.STATUS_DONE)
+    regs.write(model.ADDR_IRQ_ENABLE, 0x3)
+    regs.write(model.ADDR_CTRL, model.CTRL_START)
+    regs.snapshot(model.STATUS_BUSY)
+
+    regs.core_reset()
+    assert regs.read(model.ADDR_STATUS) == 0
+    assert (regs.read(model.ADDR_IRQ_ENABLE), irq_bits(regs), regs.irq) == (0x3, 0x1, 1)
+
+    regs.write(model.ADDR_IRQ_STATUS, 0x1)
+    regs.snapshot(0)
+    regs.snapshot(0)
+    assert irq_bits(regs) == 0
+
+    end_search(regs, model.STATUS_DONE)
+    assert irq_bits(regs) == 0x1
+
+
+def test_abort_with_no_search_sets_nothing():
+    regs = model.RegisterFile()
+    regs.snapshot(0)
+    regs.write(model.ADDR_CTRL, model.CTRL_ABORT)
+    regs.abort_handshake()
+    regs.snapshot(0)
+    assert irq_bits(regs) == 0
+
+    end_search(regs, model.STATUS_DONE)
+    regs.write(model.ADDR_IRQ_STATUS, 0x1)
+    regs.write(model.ADDR_CTRL, model.CTRL_ABORT)
+    regs.abort_handshake()
+    regs.snapshot(model.STATUS_DONE)
+    regs.snapshot(model.STATUS_DONE)
+    assert irq_bits(regs) == 0
+    assert regs.read(model.ADDR_STATUS) == model.STATUS_DONE
+
+
+def test_start_without_abort_is_taken_at_once():
+    regs = model.RegisterFile()
+    regs.snapshot(0)
+    regs.write(model.ADDR_CTRL, model.CTRL_START)
+    assert (regs.starts, regs.start_held) == (1, False)
+
+
+def test_start_after_abort_waits_for_stopped_view():
+    regs = model.RegisterFile()
+    regs.snapshot(0)
+    regs.write(model.ADDR_CTRL, model.CTRL_START)
+    regs.snapshot(model.STATUS_BUSY)
+    regs.write(model.ADDR_CTRL, model.CTRL_ABORT)
+    regs.write(model.ADDR_CTRL, model.CTRL_START)
+    assert (regs.starts, regs.start_held) == (1, True)
+
+    # Other accesses go on during the wait
+    regs.write(model.ADDR_IRQ_ENABLE, 0x2)
+    assert regs.read(model.ADDR_IRQ_ENABLE) == 0x2
+
+    regs.snapshot(model.STATUS_ABORTED)
+    assert regs.start_held
+
+    # A snapshot requested before the handshake completed does not count
+    regs.request_snapshot()
+    regs.abort_handshake()
+    regs.snapshot(model.STATUS_ABORTED)
+    assert regs.start_held
+
+    regs.snapshot(model.STATUS_ABORTED)
+    assert (regs.starts, regs.start_held) == (2, False)
+    assert irq_bits(regs) == 0x2
+    assert regs.irq == 1
+
+
+def test_start_wait_needs_busy_low():
+    regs = model.RegisterFile()
+    regs.snapshot(model.STATUS_BUSY)
+    regs.write(model.ADDR_CTRL, model.CTRL_ABORT)
+    regs.write(model.ADDR_CTRL, model.CTRL_START)
+    regs.abort_handshake()
+    regs.snapshot(model.STATUS_BUSY)
+    assert regs.start_held
+    regs.snapshot(model.STATUS_ABORTED)
+    assert (regs.starts, regs.start_held) == (1, False)
+
+
+def test_start_after_abort_with_no_search_waits():
+    regs = model.RegisterFile()
+    regs.snapshot(0)
+    regs.write(model.ADDR_CTRL, model.CTRL_ABORT)
+    regs.write(model.ADDR_CTRL, model.CTRL_START)
+    assert regs.start_held
+    regs.abort_handshake()
+    regs.snapshot(0)
+    assert (regs.starts, regs.start_held, irq_bits(regs)) == (1, False, 0)
+
+
+def test_core_reset_ends_start_wait():
+    regs = model.RegisterFile()
+    regs.snapshot(0)
+    regs.write(model.ADDR_CTRL, model.CTRL_START)
+    regs.snapshot(model.STATUS_BUSY)
+    regs.write(model.ADDR_CTRL, model.CTRL_ABORT)
+    regs.write(model.ADDR_CTRL, model.CTRL_START)
+    regs.core_reset()
+    assert (regs.starts, regs.start_held) == (1, False)
+
+    regs.write(model.ADDR_CTRL, model.CTRL_START)
+    assert (regs.starts, regs.start_held) == (2, False)
+
+
+def test_start_and_abort_together_is_abort():
+    regs = model.RegisterFile()
+    regs.snapshot(0)
+    regs.write(model.ADDR_CTRL, model.CTRL_START | model.CTRL_ABORT)
+    assert regs.starts == 0
+    regs.write(model.ADDR_CTRL, model.CTRL_START)
+    assert regs.start_held
