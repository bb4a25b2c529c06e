diff --git a/model/mrc_model.py b/model/mrc_model.py
index 0ca274e..1848f21 100644
--- a/model/mrc_model.py
+++ b/model/mrc_model.py
@@ -8,6 +8,7 @@ MAX_ACTIVE_EDGES = 32
 OPEN_COUNT = 127
 SQRT2_Q16 = 0x16A0A
 VERSION = 0x0001
+METAL_REVISION = 0x01
 
 # Register offsets
 ID = 0x000
@@ -26,6 +27,16 @@ FRAMES = 0x090
 RECORDS = 0x094
 STALL_CYCLES = 0x098
 
+COUNTERS = (FIGURES_ACCEPTED, FIGURES_REJECTED, FIGURES_DROPPED, ROWS, FRAMES, RECORDS,
+            STALL_CYCLES)
+WRITABLE = (CONTROL, STATUS, FRAME_ROWS, PIXEL_SCALE) + RULE_WIDTH + RULE_SPACE
+READ_ONLY = (ID,) + THRESHOLD + COUNTERS
+
+# AHB-Lite responses, as on ahb_hresp
+OKAY = 0
+ERROR = 1
+WORD = 2
+
 # CONTROL and STATUS bits
 CONTROL_ENABLE = 0x01
 CONTROL_APPLY = 0x02
@@ -52,6 +63,16 @@ class StimulusError(Exception):
     """The stimulus would stall the figure stream forever."""
 
 
+def response(offset, write):
+    """ERROR for an unmapped offset or a write to a read-only register, else OKAY."""
+    offset &= 0xFFC
+    if offset in WRITABLE:
+        return OKAY
+    if offset in READ_ONLY and not write:
+        return OKAY
+    return ERROR
+
+
 class Record(NamedTuple):
     row: int
     col: int
@@ -247,7 +268,22 @@ class MrcModel:
             values.append(width | (space << 8))
         return values
 
-    def write(self, offset, value):
+    def access(self, offset, write, value=0, size=WORD):
+        """One bus transfer: (response, read data). A transfer that ends in ERROR
+        changes nothing and reads 0, and a write of another size than a word is ignored."""
+        if response(offset, write) == ERROR:
+            return ERROR, 0
+        if not write:
+            return OKAY, self.read(offset)
+        if size == WORD:
+            self.store(offset, value)
+        return OKAY, 0
+
+    def write(self, offset, value, size=WORD):
+        """Register write; returns the bus response."""
+        return self.access(offset, True, value, size)[0]
+
+    def store(self, offset, value):
         offset &= 0xFFC
         value &= MASK32
         if offset == CONTROL:
@@ -271,9 +307,10 @@ class MrcModel:
             self.rule_space[RULE_SPACE.index(offset)] = value & 0xFFFF
 
     def read(self, offset):
+        """Register read data; an unmapped offset reads 0 (and answers ERROR)."""
         offset &= 0xFFC
         if offset == ID:
-            return (VERSION << 16) | self.lanes
+            return (VERSION << 16) | (METAL_REVISION << 8) | self.lanes
         if offset == CONTROL:
             return self.control
         if offset == STATUS:
diff --git a/tests/model/test_model.py b/tests/model/test_model.py
index 1290617..80b1a77 100644
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -459,6 +459,88 @@ def test_lanes_change_only_the_order():
         assert order == sorted(order)
 
 
+# Register access
+
+MAPPED = (mrc.ID, mrc.CONTROL, mrc.STATUS, mrc.FRAME_ROWS, mrc.PIXEL_SCALE) \
+    + mrc.RULE_WIDTH + mrc.RULE_SPACE + mrc.THRESHOLD + mrc.COUNTERS
+UNMAPPED_EDGES = (0x014, 0x01C, 0x050, 0x07C, 0x09C, 0xFFC)
+
+
+def register_state(model):
+    """Every mapped register as read, with what the core holds."""
+    reads = {offset: model.read(offset) for offset in MAPPED}
+    return reads, model.waiting, model.active, model.counters(), len(model.records)
+
+
+def busy_model():
+    # Leave sticky bits, counters and rules that an erroring write could disturb
+    model = configured(4, width=(3, 0, 0, 0))
+    model.figure(rectangle(1, 1, 100, 102))
+    model.figure(mrc.trapezoid_word(0, 0, 0, 16, opcode=2))
+    model.figure(mrc.eof_word())
+    model.write(mrc.PIXEL_SCALE, 0x0180)
+    model.write(mrc.RULE_SPACE[2], 9)
+    model.write(mrc.CONTROL, mrc.CONTROL_ENABLE | mrc.CONTROL_DISCARD)
+    return model
+
+
+def test_id_shows_metal_revision():
+    assert mrc.MrcModel(16).access(mrc.ID, False) == (mrc.OKAY, 0x0001_0110)
+    assert mrc.MrcModel(32).read(mrc.ID) == 0x0001_0120
+
+
+def test_error_table():
+    # Count the listed offsets, then the edges of each unmapped range
+    words = range(0, 0x1000, 4)
+    assert sum(mrc.response(offset, False) for offset in words) == 1000
+    assert sum(mrc.response(offset, True) for offset in words) == 1012
+    for offset in UNMAPPED_EDGES:
+        assert mrc.response(offset, False) == mrc.response(offset, True) == mrc.ERROR
+    for offset in (0x010, 0x020, 0x04C, 0x080, 0x098):
+        assert mrc.response(offset, False) == mrc.OKAY
+    for offset in mrc.READ_ONLY:
+        assert (mrc.response(offset, False), mrc.response(offset, True)) == (mrc.OKAY, mrc.ERROR)
+    for offset in mrc.WRITABLE:
+        assert mrc.response(offset + 3, True) == mrc.OKAY
+
+
+def test_mapped_accesses_end_okay():
+    model = busy_model()
+    for size in (0, 1, 2):
+        for offset in MAPPED:
+            assert model.access(offset + (3 if size == 0 else 0), False, size=size) \
+                == (mrc.OKAY, model.read(offset))
+    assert model.write(mrc.FRAME_ROWS, 0) == mrc.OKAY
+    assert model.read(mrc.FRAME_ROWS) == 1
+
+
+def test_erroring_accesses_change_nothing():
+    model = busy_model()
+    before = register_state(model)
+    assert before[0][mrc.STATUS] & (mrc.STATUS_APPLIED | mrc.STATUS_REJECTED)
+    assert before[0][mrc.THRESHOLD[2]] != 0
+    for size in (0, 1, 2):
+        for offset in mrc.READ_ONLY + tuple(range(0x014, 0x020, 4)) + tuple(range(0x050, 0x080, 4)) \
+                + tuple(range(0x09C, 0x1000, 4)):
+            assert model.write(offset, 0xFFFFFFFF, size) == mrc.ERROR
+            if offset not in mrc.READ_ONLY:
+                assert model.access(offset, False, size=size) == (mrc.ERROR, 0)
+    assert register_state(model) == before
+
+
+def test_narrow_writes_are_ignored():
+    model = busy_model()
+    before = register_state(model)
+    for size in (0, 1):
+        for offset in mrc.WRITABLE:
+            assert model.write(offset, 0xFFFFFFFF, size) == mrc.OKAY
+    assert register_state(model) == before
+
+    # The comparison sees a word write that goes through
+    assert model.write(mrc.STATUS, mrc.STATUS_REJECTED) == mrc.OKAY
+    assert register_state(model) != before
+
+
 # Generated cases
 
 def test_generated_cases_are_current():
