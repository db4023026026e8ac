diff -ruN -x __pycache__ a/model/mdc_model.py b/model/mdc_model.py
--- a/model/mdc_model.py
+++ b/model/mdc_model.py
@@ -14,10 +14,11 @@
 THRESHOLD_MASK = 0xFFF
 
 ID, THRESHOLD, BANK_DISABLE, CONTROL, STATUS, OCCUPANCY = range(6)
-STALL_THRESHOLD, STALL_BANKS, BAD_HANDLE, DOUBLE_FREE = range(6, 10)
+STALL_THRESHOLD, STALL_BANKS, BAD_HANDLE, DOUBLE_FREE, PEAK_OCCUPANCY = range(6, 11)
 COUNTERS = (STALL_THRESHOLD, STALL_BANKS, BAD_HANDLE, DOUBLE_FREE)
 
 REQUEST, DONE, FAILED = 0, 1, 2
+VERSION = 0x02
 
 CORE_PERIOD_PS = 943
 RING_PERIOD_PS = 4000
@@ -201,6 +202,8 @@
         self.threshold = bcap(self.banks)
         self.bank_disable = 0
         self.counters = dict.fromkeys(COUNTERS, 0)
+        self.occupancy_copy = 0
+        self.peak = 0
         self.stall_flags = (False, False)
         self.enabled_history = [self.enabled_mask()] * IN_FLIGHT
         self.enqueue_stages = [None] * 4
@@ -240,7 +243,7 @@
 
     def _read_register(self, address):
         if address == ID:
-            return 0x4D44 << 16 | 0x01 << 8 | self.banks
+            return 0x4D44 << 16 | VERSION << 8 | self.banks
         if address == THRESHOLD:
             return self.threshold
         if address == BANK_DISABLE:
@@ -252,12 +255,14 @@
             return self.teff() | few_banks << 16 | self.clearing << 17 | self.generation << 20
         if address == OCCUPANCY:
             return self.occupancy()
+        if address == PEAK_OCCUPANCY:
+            return self.peak
         return self.counters[address]
 
     def _access_now(self):
         write, address, data = self.pending_access
         self.pending_access = None
-        if address > DOUBLE_FREE or (write and address in (ID, STATUS, OCCUPANCY)):
+        if address > PEAK_OCCUPANCY or (write and address in (ID, STATUS, OCCUPANCY)):
             self.access_result = (FAILED, data)
             return None
         self.access_result = (DONE, data if write else self._read_register(address))
@@ -271,7 +276,7 @@
         elif address == CONTROL:
             if data & 1 and not clearing_before:
                 self.clearing = True
-        else:
+        elif address in COUNTERS:
             self.counters[address] = 0
 
     # One core_clk cycle
@@ -413,6 +418,13 @@
         if register_write:
             self._write_register(*register_write, clearing_before)
 
+        # Compare the registered occupancy; a write restarts from it and ignores its data
+        if register_write and register_write[0] == PEAK_OCCUPANCY:
+            self.peak = self.occupancy_copy
+        else:
+            self.peak = max(self.peak, self.occupancy_copy)
+        self.occupancy_copy = occupancy
+
         # Advance the pipelines
         self.enabled_history = self.enabled_history[1:] + [enabled]
         self.ready = ready_next
diff -ruN -x __pycache__ a/model/test_mdc_model.py b/model/test_mdc_model.py
--- a/model/test_mdc_model.py
+++ b/model/test_mdc_model.py
@@ -18,7 +18,7 @@
 BANKS = int(os.environ.get("MDC_BANKS", "8"))
 ALL_BANKS = (1 << BANKS) - 1
 CAPACITY = bcap(BANKS)
-IDENTITY = 0x4D44_0100 | BANKS
+IDENTITY = 0x4D44_0200 | BANKS
 ZERO = [0] * CONTAINERS
 
 
@@ -109,7 +109,7 @@
     for banks, capacity in ((8, 753), (9, 1004), (10, 1255)):
         core = MdcCore(banks)
         assert core.access(False, THRESHOLD) == (DONE, capacity)
-        assert core.access(False, ID) == (DONE, 0x4D44_0100 | banks)
+        assert core.access(False, ID) == (DONE, 0x4D44_0200 | banks)
 
 
 def test_handle_layout():
diff -ruN -x __pycache__ a/model/test_mdc_model_peak.py b/model/test_mdc_model_peak.py
--- a/model/test_mdc_model_peak.py
+++ b/model/test_mdc_model_peak.py
@@ -0,0 +1,193 @@
+# Peak occupancy register tests
+
+import random
+
+from mdc_model import (
+    CONTROL, DONE, FAILED, ID, LATENCY, OCCUPANCY, PEAK_OCCUPANCY, Mdc, command_word,
+)
+from test_mdc_model import BANKS, IDENTITY, Harness, random_vector
+
+
+class PeakHarness(Harness):
+    """Keeps OCC of every cycle and places a register access in a chosen cycle."""
+
+    def __init__(self, core=None):
+        super().__init__(core)
+        self.occupancy = {-1: 0}
+        self.restart = 0
+
+    def step(self, vector=None, handle=None, last=0, rst_n=1, access=None):
+        self.occupancy[self.cycle] = self.core.occupancy()
+        if access:
+            self.core.post_access(*access)
+        return super().step(vector, handle, last, rst_n)
+
+    def peak_access(self, write=False, data=0, **inputs):
+        cycle = self.cycle
+        self.step(access=(write, PEAK_OCCUPANCY, data), **inputs)
+        status, value = self.core.access_result
+        assert status == DONE
+        if write:
+            self.restart = cycle
+        return value
+
+    def expected(self, read_cycle):
+        return max((self.occupancy[c] for c in range(self.restart - 1, read_cycle - 1)), default=0)
+
+    def check_read(self, **inputs):
+        cycle = self.cycle
+        value = self.peak_access(**inputs)
+        assert value == self.expected(cycle), f"read in cycle {cycle}, restart in {self.restart}"
+        return value
+
+
+def test_peak_random_traffic():
+    rng = random.Random(11)
+    harness = PeakHarness()
+    held = []
+    reads = writes_on_change = 0
+    for cycle in range(6000):
+        vector = random_vector(rng) if rng.random() < 0.6 else None
+        handle, last = None, 0
+        if held and rng.random() < 0.5:
+            handle = held.pop(rng.randrange(len(held)))
+            last = 1
+        pick = rng.random()
+        if pick < 0.04:
+            harness.check_read(vector=vector, handle=handle, last=last)
+            reads += 1
+        elif pick < 0.06:
+            harness.peak_access(True, rng.getrandbits(32), vector=vector, handle=handle, last=last)
+            write = harness.cycle - 1
+            writes_on_change += harness.occupancy[write] != harness.occupancy[write - 1]
+        else:
+            harness.step(vector, handle, last)
+        if harness.cycle - 1 in harness.handles:
+            held.append(harness.handles[harness.cycle - 1])
+    print(f"{reads} reads against the highest OCC since the restart, "
+          f"{writes_on_change} writes in a cycle in which OCC changed")
+    assert reads > 150 and writes_on_change > 20
+
+
+def test_peak_follows_and_holds():
+    rng = random.Random(12)
+    harness = PeakHarness()
+    core = harness.core
+    assert harness.check_read() == 0
+    held = [harness.enqueue(random_vector(rng)) for _ in range(20)]
+    harness.run(2)
+    high = core.occupancy()
+    assert harness.check_read() == high
+    for handle in held[:15]:
+        harness.step(handle=handle, last=1)
+    harness.run(LATENCY)
+    assert core.occupancy() < high
+    assert harness.check_read() == high
+    print(f"peak {high} held with OCC at {core.occupancy()}")
+
+
+def test_peak_write_in_cycle_of_change():
+    rng = random.Random(13)
+    harness = PeakHarness()
+    core = harness.core
+    held = [harness.enqueue(random_vector(rng, 3)) for _ in range(6)]
+    harness.run(2)
+    base = core.occupancy()
+
+    # a handle appears in the cycle of the write
+    harness.step(random_vector(rng, 3))
+    harness.run(LATENCY - 1)
+    write = harness.cycle
+    harness.peak_access(True, 0xFFFF_FFFF)
+    assert harness.occupancy[write] == base + 3 and harness.occupancy[write - 1] == base
+    assert harness.check_read() == base
+    assert harness.check_read() == base + 3
+    print(f"rise in the write's cycle: {base}, then {base + 3}")
+
+    # rows stop counting in the cycle of the write
+    top = core.occupancy()
+    harness.step(handle=held[0], last=1)
+    harness.run(2)
+    write = harness.cycle
+    harness.peak_access(True, 0)
+    assert harness.occupancy[write] == top - 3 and harness.occupancy[write - 1] == top
+    for _ in range(4):
+        assert harness.check_read() == top
+    print(f"fall in the write's cycle: {top} kept")
+
+    # a repeated write acts as the last one
+    harness.peak_access(True, 1)
+    harness.run(3)
+    harness.peak_access(True, 2)
+    assert harness.check_read() == core.occupancy()
+
+
+def test_peak_store_clear():
+    rng = random.Random(14)
+    harness = PeakHarness()
+    core = harness.core
+    for _ in range(10):
+        harness.enqueue(random_vector(rng))
+    high = core.occupancy()
+    harness.write(CONTROL, 1)
+    while core.clearing:
+        harness.step()
+    assert core.occupancy() == 0 and core.generation == 1
+    assert harness.check_read() == high
+    print(f"store clear: OCC 0, peak {high}")
+
+
+def test_peak_core_reset():
+    rng = random.Random(15)
+    harness = PeakHarness()
+    core = harness.core
+    for _ in range(10):
+        harness.enqueue(random_vector(rng))
+    assert harness.check_read() > 0
+    for _ in range(64):
+        harness.step(random_vector(rng), rst_n=0)
+    assert core.peak == 0
+    harness.step(random_vector(rng))
+    harness.step(random_vector(rng))
+    harness.restart = harness.cycle
+    assert harness.peak_access() == 0
+    for _ in range(40):
+        harness.step(random_vector(rng))
+    value = harness.peak_access()
+    assert 0 < value <= core.occupancy()
+    print(f"core reset: peak 0, then {value} with traffic")
+
+
+def test_peak_over_the_ring():
+    rng = random.Random(16)
+    mdc = Mdc(BANKS)
+    core = mdc.core
+    read = command_word(PEAK_OCCUPANCY)
+    write = command_word(PEAK_OCCUPANCY, True)
+    assert mdc.ring_request(command_word(ID)) == [command_word(ID, status=DONE), IDENTITY]
+    assert mdc.ring_request(command_word(0x0B), 5) == [command_word(0x0B, status=FAILED), 5]
+    done_write = command_word(PEAK_OCCUPANCY, True, status=DONE)
+    assert mdc.ring_request(write, 0xFFFF_FFFF) == [done_write, 0xFFFF_FFFF]
+    assert mdc.ring_request(read) == [command_word(PEAK_OCCUPANCY, status=DONE), 0]
+
+    # fill through the core, then a ring reset alone
+    harness = PeakHarness(core)
+    for _ in range(8):
+        harness.enqueue(random_vector(rng))
+    high = core.occupancy()
+    for _ in range(10):
+        mdc.ring_cycle(ring_rst_n=0)
+    for _ in range(3):
+        mdc.ring_cycle()
+    assert mdc.ring_request(read)[1] == high
+    print(f"ring reset alone: peak {high} kept")
+
+    # a core reset: failed while it lasts, 0 after it
+    for _ in range(20):
+        mdc.ring_cycle(core_rst_n=0)
+    assert mdc.ring_request(read, core_rst_n=0)[0] == command_word(PEAK_OCCUPANCY, status=FAILED)
+    for _ in range(4):
+        mdc.ring_cycle()
+    assert mdc.ring_request(read) == [command_word(PEAK_OCCUPANCY, status=DONE), 0]
+    assert mdc.ring_request(command_word(OCCUPANCY))[1] == 0
+    print("core reset: access failed during it, peak 0 after it")
