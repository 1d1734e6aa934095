diff --git a/model/ortler_model.py b/model/ortler_model.py
index 4f68a26..f286484 100644
--- a/model/ortler_model.py
+++ b/model/ortler_model.py
@@ -290,3 +290,99 @@ class History:
             for beam in range(BEAMS)
             for k in range(2)
         ]
+
+
+# registers
+
+CTRL = 0x00
+STATUS = 0x04
+REQUEST = 0x08
+NEXT_SEARCH = 0x0C
+DROPPED = 0x10
+REPORTED = 0x14
+ID = 0x18
+REVISION = 0x1C
+
+ID_BASE = 0x4E42_4D00
+REVISION_2_1 = 0x0000_0201
+CTRL_RESET = 0x0000_0030
+CTRL_ENABLE = 1 << 0
+CTRL_CLEAR_WITHDRAWN = 1 << 8
+FILTER_SHIFT_RESET = 3
+STATUS_WITHDRAWN = 1 << 14
+
+# STATUS bits 13:0 come from the queue, the scheduler and the sweep, outside this model
+STATUS_FIELDS = (1 << 14) - 1
+
+
+class Registers:
+    def __init__(self, lanes=8, revision=REVISION_2_1):
+        self.lanes = lanes
+        self.revision = revision
+        self.block_reset()
+
+    def block_reset(self):
+        self.enable = 0
+        self.filter_shift = FILTER_SHIFT_RESET
+        self.withdrawn = False
+        self.dropped_count = 0
+        self.dropped_last = 0
+        self.next_search = 0
+        self.reported = 0
+
+    def known(self, offset):
+        last = ID if self.revision is None else REVISION
+        return offset % 4 == 0 and 0 <= offset <= last
+
+    def ctrl(self):
+        return self.enable | (self.filter_shift << 4)
+
+    def status(self, fields=0):
+        return (fields & STATUS_FIELDS) | (STATUS_WITHDRAWN if self.withdrawn else 0)
+
+    # None stands for an ERROR answer
+    def read(self, offset, fields=0, answering=True):
+        if not answering or not self.known(offset):
+            return None
+        words = {
+            CTRL: self.ctrl(),
+            STATUS: self.status(fields),
+            REQUEST: 0,
+            NEXT_SEARCH: self.next_search & MASK16,
+            DROPPED: (self.dropped_last << 16) | self.dropped_count,
+            REPORTED: self.reported & MASK32,
+            ID: ID_BASE | self.lanes,
+            REVISION: self.revision,
+        }
+        return words[offset]
+
+    # One core cycle: a register write that the core executes, a discarded capture, and the
+    # number of a search that a core reset drops. Returns False when the write ends in ERROR.
+    def cycle(self, write=None, discard=False, dropped=None):
+        accepted = True
+        clear = False
+        if write is not None:
+            offset, data = write
+            accepted = self.known(offset) and offset in (CTRL, REQUEST)
+            if accepted and offset == CTRL:
+                self.enable = data & CTRL_ENABLE
+                self.filter_shift = (data >> 4) & 7
+                clear = self.revision is not None and bool(data & CTRL_CLEAR_WITHDRAWN)
+        if dropped is not None:
+            self.dropped_count = (self.dropped_count + 1) & MASK16
+            self.dropped_last = dropped & MASK16
+        if discard and self.revision is not None:
+            self.withdrawn = True
+        elif clear:
+            self.withdrawn = False
+        return accepted
+
+
+# The release from the answers to reads of ID, REVISION and ID again, one right after the
+# other (None for ERROR): a string such as "2.1", "2.0 or earlier", or None when not known.
+def identify_release(id_first, revision, id_again):
+    if revision is not None:
+        return f"{(revision >> 8) & 0xFF}.{revision & 0xFF}"
+    if id_first is not None and id_again is not None:
+        return "2.0 or earlier"
+    return None
diff --git a/model/test_model.py b/model/test_model.py
index b2b2269..18cfa9e 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -544,3 +544,129 @@ def test_watchdog_clock_tolerance():
     # core_clk 3.9% slow, then 4.1% slow
     assert model.watchdog_withdraws(2 * model.SAMPLE_PERIOD_NS, core_period_ns=core / 0.961) is True
     assert model.watchdog_withdraws(2 * model.SAMPLE_PERIOD_NS, core_period_ns=core / 0.959) is None
+
+
+# registers
+
+def test_register_reset_values():
+    registers = model.Registers()
+    assert registers.read(model.CTRL) == model.CTRL_RESET
+    assert registers.read(model.STATUS) == 0
+    assert registers.read(model.DROPPED) == 0
+    assert registers.read(model.ID) == 0x4E42_4D08
+    assert registers.read(model.REVISION) == 0x0000_0201
+    assert registers.read(0x20) is None
+
+
+def test_read_only_registers_refuse_writes():
+    registers = model.Registers()
+    for offset in (model.STATUS, model.NEXT_SEARCH, model.DROPPED, model.REPORTED, model.ID, model.REVISION):
+        assert not registers.cycle(write=(offset, 0xFFFF_FFFF))
+    assert registers.read(model.REVISION) == 0x0000_0201
+    assert registers.read(model.CTRL) == model.CTRL_RESET
+
+
+def test_status_fields_kept_apart_from_withdrawn():
+    registers = model.Registers()
+    assert registers.read(model.STATUS, fields=0xFFFF_FFFF) == 0x3FFF
+    registers.cycle(discard=True)
+    assert registers.read(model.STATUS, fields=0x0A48) == 0x4A48
+
+
+def test_withdrawn_set_by_discard():
+    registers = model.Registers()
+    registers.cycle()
+    assert not registers.withdrawn
+    registers.cycle(discard=True)
+    assert registers.read(model.STATUS) == model.STATUS_WITHDRAWN
+    registers.cycle()
+    assert registers.withdrawn
+
+
+def test_withdrawn_kept_by_read_modify_write():
+    registers = model.Registers()
+    registers.cycle(write=(model.CTRL, 0x51))
+    registers.cycle(discard=True)
+    ctrl = registers.read(model.CTRL)
+    assert ctrl == 0x51
+    assert not ctrl & model.CTRL_CLEAR_WITHDRAWN
+    assert registers.cycle(write=(model.CTRL, ctrl & ~model.CTRL_ENABLE))
+    assert registers.cycle(write=(model.CTRL, ctrl))
+    assert registers.read(model.STATUS) == model.STATUS_WITHDRAWN
+
+
+def test_withdrawn_cleared_by_write_of_one():
+    registers = model.Registers()
+    registers.cycle(discard=True)
+    assert registers.cycle(write=(model.CTRL, 0x171))
+    assert registers.read(model.STATUS) == 0
+    assert registers.read(model.CTRL) == 0x71
+    assert registers.cycle(write=(model.CTRL, 0x100))
+    assert registers.read(model.CTRL) == 0x00
+    assert not registers.withdrawn
+
+
+def test_withdrawn_discard_wins_over_clear():
+    registers = model.Registers()
+    registers.cycle(discard=True)
+    assert registers.cycle(write=(model.CTRL, 0x131), discard=True)
+    assert registers.withdrawn
+    assert registers.read(model.CTRL) == 0x31
+    registers.cycle(write=(model.CTRL, 0x131))
+    assert not registers.withdrawn
+    registers.cycle(write=(model.CTRL, 0x131), discard=True)
+    assert registers.withdrawn
+
+
+def test_withdrawn_not_set_by_drop():
+    registers = model.Registers()
+    registers.cycle(dropped=7)
+    registers.cycle(dropped=9)
+    assert registers.read(model.DROPPED) == 0x0009_0002
+    assert registers.read(model.STATUS) == 0
+
+
+def test_withdrawn_cleared_by_block_reset_only():
+    registers = model.Registers()
+    registers.cycle(discard=True)
+    registers.cycle(write=(model.REQUEST, 5))
+    registers.cycle(write=(model.STATUS, 0xFFFF_FFFF))
+    registers.cycle(write=(model.CTRL + 2, 0x100))
+    assert registers.withdrawn
+    registers.block_reset()
+    assert registers.read(model.STATUS) == 0
+    assert registers.read(model.CTRL) == model.CTRL_RESET
+
+
+def test_release_2_0_registers():
+    registers = model.Registers(revision=None)
+    assert registers.read(model.REVISION) is None
+    assert not registers.cycle(write=(model.REVISION, 0))
+    registers.cycle(discard=True)
+    assert registers.read(model.STATUS) == 0
+    assert registers.cycle(write=(model.CTRL, 0x131))
+    assert registers.read(model.CTRL) == 0x31
+
+
+def release_answers(registers, answering):
+    return [registers.read(offset, answering=up) for offset, up in zip((model.ID, model.REVISION, model.ID), answering)]
+
+
+@pytest.mark.parametrize(
+    "revision, answering, release",
+    [
+        (model.REVISION_2_1, (True, True, True), "2.1"),
+        (model.REVISION_2_1, (False, True, False), "2.1"),
+        # a core stop that fits between two answered reads of ID is taken for an older release
+        (model.REVISION_2_1, (True, False, True), "2.0 or earlier"),
+        (model.REVISION_2_1, (False, False, False), None),
+        (model.REVISION_2_1, (True, False, False), None),
+        (model.REVISION_2_1, (False, False, True), None),
+        (None, (True, True, True), "2.0 or earlier"),
+        (None, (True, True, False), None),
+        (None, (False, False, False), None),
+    ],
+)
+def test_release_identification(revision, answering, release):
+    registers = model.Registers(revision=revision)
+    assert model.identify_release(*release_answers(registers, answering)) == release
