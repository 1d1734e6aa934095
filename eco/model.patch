diff -ruN a/model/ortler_model.py b/model/ortler_model.py
--- a/model/ortler_model.py
+++ b/model/ortler_model.py
@@ -214,6 +214,11 @@
 SYNCHRONIZER_SPREAD = 2
 WATCHDOG_LIMIT = 7
 
+# The limit is six quiet cycles plus the WATCHDOG field of CTRL, so 6 to 13. The field resets to
+# 0, the value for 128 MHz, and 160 MHz takes 1, which gives WATCHDOG_LIMIT at CORE_PERIOD_NS.
+WATCHDOG_BASE = 6
+WATCHDOG_FIELD_MAX = 7
+
 
 def seen_spacings(spacing_ns, core_period_ns=CORE_PERIOD_NS):
     cycles = spacing_ns / core_period_ns
@@ -256,6 +261,41 @@
     return lost_edge_ratio_bound(limit) * sample_mhz, running_ratio_bound(limit) * sample_mhz
 
 
+def watchdog_limit(field):
+    if not 0 <= field <= WATCHDOG_FIELD_MAX:
+        raise ValueError(f"WATCHDOG field {field} is not 0 to {WATCHDOG_FIELD_MAX}")
+    return WATCHDOG_BASE + field
+
+
+# the values of the WATCHDOG field whose limit holds at a core period
+def watchdog_fields(core_period_ns, sample_period_ns=SAMPLE_PERIOD_NS):
+    return [
+        field
+        for field in range(WATCHDOG_FIELD_MAX + 1)
+        if watchdog_holds(watchdog_limit(field), core_period_ns, sample_period_ns)
+    ]
+
+
+# The scheduler's quiet count, one core cycle a step. A seen heartbeat change restarts it, it
+# stops at the limit, and the watchdog trips while the count reaches or passes the limit. A limit
+# lowered below the count therefore trips at once instead of waiting for the count to wrap.
+class QuietCount:
+    WIDTH = 4
+
+    def __init__(self):
+        self.count = 0
+
+    def lost(self, limit):
+        return self.count >= limit
+
+    def step(self, changed, limit):
+        if changed:
+            self.count = 0
+        elif not self.lost(limit):
+            self.count = (self.count + 1) % (1 << self.WIDTH)
+        return self.lost(limit)
+
+
 # history filters and rank
 
 def filter_step(state, measurement, count, filter_shift):
@@ -328,10 +368,13 @@
 REVISION = 0x1C
 
 ID_BASE = 0x4E42_4D00
+# releases 2.1 to 4.0 read 0x0000_0201
 REVISION_2_1 = 0x0000_0201
+REVISION_4_1 = 0x0000_0401
 CTRL_RESET = 0x0000_0030
 CTRL_ENABLE = 1 << 0
 CTRL_CLEAR_WITHDRAWN = 1 << 8
+CTRL_WATCHDOG_SHIFT = 9
 FILTER_SHIFT_RESET = 3
 STATUS_WITHDRAWN = 1 << 14
 
@@ -340,7 +383,7 @@
 
 
 class Registers:
-    def __init__(self, lanes=8, revision=REVISION_2_1):
+    def __init__(self, lanes=8, revision=REVISION_4_1):
         self.lanes = lanes
         self.revision = revision
         self.block_reset()
@@ -348,6 +391,7 @@
     def block_reset(self):
         self.enable = 0
         self.filter_shift = FILTER_SHIFT_RESET
+        self.watchdog = 0
         self.withdrawn = False
         self.dropped_count = 0
         self.dropped_last = 0
@@ -358,8 +402,15 @@
         last = ID if self.revision is None else REVISION
         return offset % 4 == 0 and 0 <= offset <= last
 
+    # the WATCHDOG field came with release 4.1
+    def has_watchdog_field(self):
+        return self.revision is not None and self.revision >= REVISION_4_1
+
+    def watchdog_limit(self):
+        return watchdog_limit(self.watchdog) if self.has_watchdog_field() else None
+
     def ctrl(self):
-        return self.enable | (self.filter_shift << 4)
+        return self.enable | (self.filter_shift << 4) | (self.watchdog << CTRL_WATCHDOG_SHIFT)
 
     def status(self, fields=0):
         return (fields & STATUS_FIELDS) | (STATUS_WITHDRAWN if self.withdrawn else 0)
@@ -391,6 +442,8 @@
             if accepted and offset == CTRL:
                 self.enable = data & CTRL_ENABLE
                 self.filter_shift = (data >> 4) & 7
+                if self.has_watchdog_field():
+                    self.watchdog = (data >> CTRL_WATCHDOG_SHIFT) & WATCHDOG_FIELD_MAX
                 clear = self.revision is not None and bool(data & CTRL_CLEAR_WITHDRAWN)
         if dropped is not None:
             self.dropped_count = (self.dropped_count + 1) & MASK16
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -526,7 +526,7 @@
     assert registers.read(model.STATUS) == 0
     assert registers.read(model.DROPPED) == 0
     assert registers.read(model.ID) == 0x4E42_4D08
-    assert registers.read(model.REVISION) == 0x0000_0201
+    assert registers.read(model.REVISION) == 0x0000_0401
     assert registers.read(0x20) is None
 
 
@@ -534,7 +534,7 @@
     registers = model.Registers()
     for offset in (model.STATUS, model.NEXT_SEARCH, model.DROPPED, model.REPORTED, model.ID, model.REVISION):
         assert not registers.cycle(write=(offset, 0xFFFF_FFFF))
-    assert registers.read(model.REVISION) == 0x0000_0201
+    assert registers.read(model.REVISION) == 0x0000_0401
     assert registers.read(model.CTRL) == model.CTRL_RESET
 
 
@@ -627,6 +627,7 @@
 @pytest.mark.parametrize(
     "revision, answering, release",
     [
+        (model.REVISION_4_1, (True, True, True), "4.1"),
         (model.REVISION_2_1, (True, True, True), "2.1"),
         (model.REVISION_2_1, (False, True, False), "2.1"),
         # a core stop that fits between two answered reads of ID is taken for an older release
@@ -642,3 +643,68 @@
 def test_release_identification(revision, answering, release):
     registers = model.Registers(revision=revision)
     assert model.identify_release(*release_answers(registers, answering)) == release
+
+
+# WATCHDOG field, CTRL bits 11:9
+
+def test_watchdog_field_after_block_reset():
+    registers = model.Registers()
+    assert registers.read(model.CTRL) == model.CTRL_RESET == 0x0000_0030
+    assert registers.watchdog == 0
+    assert registers.watchdog_limit() == 6
+
+
+def test_old_start_sequence_keeps_limit_6():
+    registers = model.Registers()
+    assert registers.cycle(write=(model.CTRL, 0x0000_0031))
+    assert registers.read(model.CTRL) == 0x0000_0031
+    assert registers.watchdog_limit() == 6
+
+
+@pytest.mark.parametrize("field", range(8))
+def test_watchdog_field_read_back(field):
+    registers = model.Registers()
+    assert registers.cycle(write=(model.CTRL, (field << 9) | 0x31))
+    assert registers.read(model.CTRL) == (field << 9) | 0x31
+    assert registers.watchdog_limit() == 6 + field
+
+
+def test_read_modify_write_keeps_watchdog_field():
+    registers = model.Registers()
+    registers.cycle(write=(model.CTRL, 0x0000_0231))
+    ctrl = registers.read(model.CTRL)
+    assert registers.cycle(write=(model.CTRL, ctrl & ~model.CTRL_ENABLE))
+    assert registers.read(model.CTRL) == 0x0000_0230
+    ctrl = registers.read(model.CTRL)
+    assert registers.cycle(write=(model.CTRL, (ctrl & ~0x70) | 0x50 | model.CTRL_ENABLE))
+    assert registers.read(model.CTRL) == 0x0000_0251
+    assert registers.watchdog_limit() == 7
+
+
+def test_clear_withdrawn_reads_0_beside_watchdog_field():
+    registers = model.Registers()
+    registers.cycle(discard=True)
+    assert registers.cycle(write=(model.CTRL, 0xFFFF_FFFF))
+    assert registers.read(model.CTRL) == 0x0000_0E71
+    assert not registers.read(model.CTRL) & model.CTRL_CLEAR_WITHDRAWN
+    assert not registers.withdrawn
+    assert registers.watchdog_limit() == 13
+
+
+def test_watchdog_field_kept_by_refused_writes_and_cleared_by_block_reset():
+    registers = model.Registers()
+    registers.cycle(write=(model.CTRL, 0x0000_0831))
+    assert not registers.cycle(write=(model.CTRL + 2, 0x0000_0E00))
+    assert not registers.cycle(write=(model.STATUS, 0x0000_0E00))
+    assert registers.cycle(write=(model.REQUEST, 0x0000_0E05))
+    assert registers.watchdog == 4
+    registers.block_reset()
+    assert registers.read(model.CTRL) == model.CTRL_RESET
+    assert registers.watchdog_limit() == 6
+
+
+def test_release_2_1_to_4_0_registers_have_no_watchdog_field():
+    registers = model.Registers(revision=model.REVISION_2_1)
+    assert registers.cycle(write=(model.CTRL, 0x0000_0E31))
+    assert registers.read(model.CTRL) == 0x0000_0031
+    assert registers.watchdog_limit() is None
diff -ruN a/model/test_watchdog.py b/model/test_watchdog.py
--- a/model/test_watchdog.py
+++ b/model/test_watchdog.py
@@ -76,3 +76,96 @@
     assert not model.watchdog_holds(8, 6.52)
     assert model.watchdog_holds(8, 6.51)
     assert model.watchdog_holds(8, 6.25)
+
+
+# limit by the WATCHDOG field of CTRL
+
+def test_watchdog_field_limits():
+    assert [model.watchdog_limit(field) for field in range(8)] == list(range(6, 14))
+    for field in (-1, 8):
+        with pytest.raises(ValueError):
+            model.watchdog_limit(field)
+    assert model.watchdog_limit(1) == model.WATCHDOG_LIMIT
+
+
+@pytest.mark.parametrize("field, low_mhz, high_mhz", [(0, 122.9, 153.6), (1, 138.2, 184.3)])
+def test_watchdog_field_core_ranges(field, low_mhz, high_mhz):
+    low, high = model.watchdog_core_range_mhz(model.watchdog_limit(field))
+    assert (round(low, 1), round(high, 1)) == (low_mhz, high_mhz)
+
+
+# 184.3 MHz as 5.4259 ns, just inside the top of the range of field 1
+@pytest.mark.parametrize(
+    "core_period_ns, fields",
+    [(7.8125, [0]), (7.23, [0, 1]), (7.0, [0, 1]), (6.6, [0, 1]), (6.25, [1, 2]), (5.43, [1, 2, 3]),
+     (5.4259, [1, 2, 3]), (5.42, [2, 3, 4])],
+)
+def test_watchdog_fields_by_core_period(core_period_ns, fields):
+    assert model.watchdog_fields(core_period_ns) == fields
+
+
+def test_watchdog_field_one_off_at_the_ends():
+    # 128 MHz with field 1: a lost edge can be seen 7 cycles apart and pass a limit of seven
+    assert model.watchdog_withdraws(2 * SAMPLE, model.watchdog_limit(1), 7.8125) is None
+    # 160 and 184.3 MHz with field 0: a running clock can be seen 7 cycles apart and trip six
+    for core in (6.25, 5.4259):
+        assert model.watchdog_withdraws(SAMPLE, model.watchdog_limit(0), core) is None
+    # field 2 misses a lost edge from 6.6 to 7.8125 ns
+    for core in (6.6, 7.0, 7.23, 7.8125):
+        assert model.watchdog_withdraws(2 * SAMPLE, model.watchdog_limit(2), core) is None
+    assert model.watchdog_withdraws(2 * SAMPLE, model.watchdog_limit(2), 6.25) is True
+
+
+def quiet_trips(spacings, limit):
+    count = model.QuietCount()
+    tripped = []
+    for spacing in spacings:
+        lost = False
+        for cycle in range(1, spacing + 1):
+            lost |= count.step(cycle == spacing, limit)
+        tripped.append(lost)
+    return tripped
+
+
+@pytest.mark.parametrize("field", range(8))
+def test_quiet_count_trips_at_limit_plus_one(field):
+    limit = model.watchdog_limit(field)
+    assert quiet_trips([limit, limit + 1, limit, limit + 5], limit) == [False, True, False, True]
+
+
+def test_quiet_count_stops_at_limit():
+    count = model.QuietCount()
+    for _ in range(40):
+        assert count.count <= 13
+        count.step(False, 13)
+    assert count.count == 13 and count.lost(13)
+
+
+def test_lowered_limit_trips_at_once():
+    count = model.QuietCount()
+    for _ in range(9):
+        count.step(False, model.watchdog_limit(4))
+    assert count.count == 9 and not count.lost(10)
+    assert count.lost(model.watchdog_limit(0))
+    assert count.step(False, model.watchdog_limit(0))
+    assert count.count == 9
+
+
+def test_equal_compare_would_wait_for_the_wrap():
+    # what an equality compare would do with the count above a lowered limit: blind until the
+    # 4-bit count wraps and comes up to the limit again
+    count, limit, blind = 9, 6, 0
+    while count != limit:
+        count = (count + 1) % 16
+        blind += 1
+    assert blind == 13
+
+
+def test_raised_limit_counts_on():
+    count = model.QuietCount()
+    for _ in range(10):
+        count.step(False, 6)
+    assert count.count == 6 and count.lost(6)
+    assert not count.lost(7)
+    assert count.step(False, 7)
+    assert count.count == 7
