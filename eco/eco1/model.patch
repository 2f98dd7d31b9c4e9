diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -14,7 +14,10 @@
 512-bit values or lists of slots), ring flushes, credit grants and ring
 register writes, and gives the messages as header and entry beats, the
 counters, and for every query the entries, the per-key row totals and the
-aggregates per destination and key. The four caches are modelled exactly
+aggregates per destination and key. Core and ring resets, the snapshot
+registers and ``STATUS`` are modelled as well: a credit return above 255
+leaves the count at 255 and sets the credit overflow flag, which a core reset
+clears. The four caches are modelled exactly
 (lowest invalid way, slice-wide rotating pointer, seal thresholds, victims,
 flush walks), so the model predicts which entries leave and where a key is
 split.
@@ -37,7 +40,8 @@
 ``test_model.py`` holds the self-checks: the CRC vectors of the interface
 specification, section 3.3, a hand-worked seal case, set overflow and walk
 order, a query boundary inside one beat, ring flushes, a full destination,
-credits, the checker and the lane credit loop. It runs with
+credits, the credit overflow flag and ``STATUS``, the checker and the lane
+credit loop. It runs with
 ``python3 model/test_model.py`` or with pytest.
 
 2. Ingress throughput
diff -ruN a/model/pagg_model.py b/model/pagg_model.py
--- a/model/pagg_model.py
+++ b/model/pagg_model.py
@@ -40,6 +40,26 @@
 REG_SUM_THRESHOLD_HI = 0x02
 REG_COUNT_THRESHOLD = 0x03
 REG_CREDIT_LIMIT = 0x04
+REG_ROWS = 0x08
+REG_HITS = 0x09
+REG_MISSES = 0x0A
+REG_EVICTIONS = 0x0B
+REG_MESSAGES = 0x0C
+REG_STALL_CYCLES = 0x0D
+REG_STATUS = 0x0E
+
+# Snapshot registers and the counter each one takes; STALL_CYCLES counts
+# cycles, which this model does not have.
+SNAPSHOT_COUNTERS = {
+    REG_ROWS:         "rows",
+    REG_HITS:         "hits",
+    REG_MISSES:       "misses",
+    REG_EVICTIONS:    "evictions",
+    REG_MESSAGES:     "messages",
+    REG_STALL_CYCLES: None,
+}
+SNAPSHOT_REGISTERS = list(SNAPSHOT_COUNTERS) + [REG_STATUS]
+STATUS_CREDIT_OVERFLOW = 0x1
 
 REGISTER_RESET = {
     REG_CONTROL:          0x00000000,
@@ -285,10 +305,18 @@
     The packer takes the four eviction streams one entry at a time in slice
     order. Any other interleaving is legal, so compare with check_messages,
     which only relies on the parts that do not depend on it.
+
+    Messages start as soon as a credit is usable, so a grant that meets a
+    waiting message meets a count of 0, and no grant shares a cycle with a
+    start.
     """
 
     def __init__(self):
         self.registers = dict(REGISTER_RESET)
+        self.snapshot_values = {index: 0 for index in SNAPSHOT_REGISTERS}
+        self._core_state()
+
+    def _core_state(self):
         self.caches = [SliceCache() for _ in range(SLICES)]
         self.slice_query = [0] * SLICES
         self.queries = [Query(0)]
@@ -301,6 +329,7 @@
         self.flush_waiting = None
         self.flush_requested = False
         self.held_credits = 0
+        self.credit_overflow = False
         self.messages = []
 
         self.counters = collections.Counter()
@@ -326,15 +355,47 @@
         if index == REG_CONTROL:
             if data & 1:
                 self.ring_flush()
+            if data & 2:
+                self.snapshot()
             return
         if index in REGISTER_MASK:
             self.registers[index] = data & REGISTER_MASK[index]
             self._pump()
 
+    def read(self, index):
+        """Value a read frame returns, or None where it passes unserved."""
+        if index == REG_CONTROL:
+            return 0
+        if index in REGISTER_MASK:
+            return self.registers[index]
+        return self.snapshot_values.get(index)
+
+    def snapshot(self):
+        for index, name in SNAPSHOT_COUNTERS.items():
+            self.snapshot_values[index] = None if name is None else self.counters[name] % 2**32
+        self.snapshot_values[REG_STATUS] = STATUS_CREDIT_OVERFLOW if self.credit_overflow else 0
+
+    # A credit return above 255 leaves the count at 255 and sets the flag,
+    # which only a core reset clears.
     def grant(self, count):
         assert 0 <= count <= 15, "credit_count is four bits"
         self.held_credits += count
-        assert self.held_credits <= CREDIT_MAX, "transport engine granted more than 255 credits"
+        if self.held_credits > CREDIT_MAX:
+            self.held_credits = CREDIT_MAX
+            self.credit_overflow = True
+        self._pump()
+
+    # -------------------------------------------------------------------------
+    # Resets
+    # -------------------------------------------------------------------------
+
+    def core_reset(self):
+        """Rows in flight and staged entries are lost; ring registers stay."""
+        self._core_state()
+
+    def ring_reset(self):
+        self.registers = dict(REGISTER_RESET)
+        self.snapshot_values = {index: 0 for index in SNAPSHOT_REGISTERS}
         self._pump()
 
     # -------------------------------------------------------------------------
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -212,6 +212,49 @@
     assert [message.eoq for message in model.messages] == [False, False, True]
 
 
+def test_credit_overflow_status():
+    model = pm.PaggModel()
+    assert model.read(pm.REG_STATUS) == 0
+    for _ in range(17):
+        model.grant(15)
+    model.grant(0)
+    model.snapshot()
+    assert model.held_credits == 255
+    assert model.read(pm.REG_STATUS) == 0
+
+    # one credit past 255 is lost and sets the flag, seen at the next snapshot
+    model.grant(1)
+    assert model.held_credits == 255
+    assert model.read(pm.REG_STATUS) == 0
+    model.write(pm.REG_CONTROL, 2)
+    assert model.read(pm.REG_STATUS) == pm.STATUS_CREDIT_OVERFLOW
+    model.write(pm.REG_STATUS, 0xFFFFFFFF)
+    assert model.read(pm.REG_STATUS) == pm.STATUS_CREDIT_OVERFLOW
+
+    # the count stays usable at 255: 256 empty queries start 255 messages
+    for _ in range(64):
+        model.beat([pm.Slot(eoq=True)] * 4)
+    assert len(model.messages) == 255
+    assert model.held_credits == 0
+    model.snapshot()
+    assert model.read(pm.REG_MESSAGES) == 255
+    assert model.read(pm.REG_STATUS) == pm.STATUS_CREDIT_OVERFLOW
+
+    # a ring reset clears the register until the next snapshot
+    model.ring_reset()
+    assert model.read(pm.REG_STATUS) == 0
+    model.snapshot()
+    assert model.read(pm.REG_STATUS) == pm.STATUS_CREDIT_OVERFLOW
+
+    # a core reset clears the flag and the credits, not the register
+    model.core_reset()
+    assert model.read(pm.REG_STATUS) == pm.STATUS_CREDIT_OVERFLOW
+    assert model.held_credits == 0
+    model.snapshot()
+    assert model.read(pm.REG_STATUS) == 0
+    assert model.read(pm.REG_MESSAGES) == 0
+
+
 def test_checker_catches_faults():
     model = open_model()
     model.beat([row(1, 5, dest=1), row(2, 6, dest=2), row(1, 7, dest=1, eoq=True)])
