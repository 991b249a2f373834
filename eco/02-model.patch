--- a/model/publisher_model.py
+++ b/model/publisher_model.py
@@ -53,6 +53,7 @@
 REG_STAMP_LO = 0x001
 REG_STAMP_HI = 0x002
 REG_DROPPED = 0x003
+REG_REPLAY_ENABLE = 0x007
 REG_INSTRUMENT = 0x010
 REG_BAND_BASE = 0x000
 REG_WALKER_ENABLE = 0x001
@@ -68,6 +69,10 @@
     return ring_address(TOP_NODE, REG_INSTRUMENT + shard)
 
 
+def replay_enable_address():
+    return ring_address(TOP_NODE, REG_REPLAY_ENABLE)
+
+
 def band_base_address(shard):
     return ring_address(1 + shard, REG_BAND_BASE)
 
@@ -326,6 +331,7 @@
         self.instruments = list(range(SHARDS))
         self.next_stamp = 1
         self.dropped = 0
+        self.replay_enable = 1
         for shard in self.shards:
             shard.band_base = 0
             shard.walker_enable = 1
@@ -339,6 +345,9 @@
             if REG_INSTRUMENT <= register < REG_INSTRUMENT + SHARDS:
                 self.instruments[register - REG_INSTRUMENT] = data & MASK16
                 return True
+            if register == REG_REPLAY_ENABLE:
+                self.replay_enable = data & 1
+                return True
             return False
         if 1 <= node <= SHARDS:
             shard = self.shards[node - 1]
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -9,8 +9,8 @@
 
 from publisher_model import (ADD, ASK, BID, DELETE, EXECUTE, HANDLES, REDUCE, Event,
                              Publisher, band_base_address, book_line, config_line,
-                             delta_line, event_line, instrument_address,
-                             walker_enable_address, write_line)
+                             delta_line, event_line, instrument_address, replay_enable_address,
+                             ring_address, walker_enable_address, write_line)
 
 REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 CASES = os.path.join(REPOSITORY, "tests", "cases")
@@ -670,6 +670,29 @@
     return case
 
 
+def case_replay_enable():
+    """Traffic with REPLAY_ENABLE cleared and set between events, and writes to its refused neighbours."""
+    case = Case("replay_enable", 114)
+    case.write(replay_enable_address(), 1)
+    levels = side_levels(40, 52, 10)
+
+    # Bit 0 alone counts, so each write sets the other bits to the opposite of bit 0
+    writes = {
+        100: [(replay_enable_address(), 0xFFFFFFFE), (ring_address(0, 0x008), 1)],
+        200: [(replay_enable_address(), 0x80000001), (ring_address(0, 0x00F), 0)],
+        260: [(replay_enable_address(), 0x00000002), (ring_address(0, 0x006), 1)],
+        340: [(replay_enable_address(), 0x7FFFFFFF)],
+    }
+    for count in range(400):
+        for address, data in writes.get(count, []):
+            case.write_between(address, data)
+        gap = case.rng.randint(1, 20) if case.rng.random() < 0.05 else 0
+        case.random_event(case.rng.randrange(4), levels, gap)
+    if case.model.replay_enable != 1:
+        raise RuntimeError("the replay_enable case must end with REPLAY_ENABLE set")
+    return case
+
+
 GENERATORS = {
     "workload": case_workload,
     "latency": case_latency,
@@ -686,6 +709,7 @@
     "held_delta": case_held_delta,
     "quiet_stamp": case_quiet_stamp,
     "stamp_placement": case_stamp_placement,
+    "replay_enable": case_replay_enable,
 }
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -23,7 +23,7 @@
                              instrument_address, message_add, message_delete,
                              message_level, message_level_end, message_order, message_pass,
                              message_reduce, message_reject, message_stamp, pack_beats,
-                             pass_stamp_item, MSG_EMPTY)
+                             pass_stamp_item, replay_enable_address, MSG_EMPTY)
 
 CASES = os.path.join(os.path.dirname(HERE), "tests", "cases")
 
@@ -133,6 +133,21 @@
     assert publisher.shards[3].band_base == 0x80000000
 
 
+def test_replay_enable_takes_bit_0_and_returns_to_1_at_reset():
+    publisher = Publisher()
+    assert publisher.replay_enable == 1
+    assert publisher.ring_write(replay_enable_address(), 0xFFFFFFFE)
+    assert publisher.replay_enable == 0
+    for register in (0x006, 0x008, 0x00F, 0x1007):
+        assert not publisher.ring_write(register, 1)
+    assert publisher.replay_enable == 0
+    assert publisher.ring_write(replay_enable_address(), 0x80000001)
+    assert publisher.replay_enable == 1
+    assert publisher.ring_write(replay_enable_address(), 2)
+    publisher.reset()
+    assert publisher.replay_enable == 1
+
+
 # Book rules
 
 def test_add_joins_tail_in_order():
@@ -651,6 +666,12 @@
     writes = read_case(os.path.join(CASES, "band_base"))["writes"]
     assert sorted(int(line[8:10], 16) for line in writes) == [0, 0, 1, 1, 1]
 
+    # The replay case clears and sets REPLAY_ENABLE, and its neighbours refuse their writes
+    writes = read_case(os.path.join(CASES, "replay_enable"))["writes"]
+    taken = [int(line[14:], 16) & 1 for line in writes if int(line[10:14], 16) == 0x007]
+    refused = [int(line[10:14], 16) for line in writes if int(line[8:10], 16) == 1]
+    assert taken == [0, 1, 0, 1] and sorted(refused) == [0x006, 0x008, 0x00F]
+
 
 if __name__ == "__main__":
     sys.exit(pytest.main(["-v", __file__]))
