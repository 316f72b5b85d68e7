diff -Naru a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -6,6 +6,7 @@
     BUY,
     CLASSES,
     COUNTER_ADDRESSES,
+    COUNTER_CONTROL_ADDRESS,
     CUSTOMER,
     GUARANTEE_ADDRESS,
     ID_ADDRESS,
@@ -187,7 +188,7 @@
     case.read(tick_address(0, 31))
     case.read(tick_address(3, 17))
 
-    # read-only and unmapped
+    # read-only, unmapped, and a clear of counters that are still zero
     for address in (ID_ADDRESS, STATUS_ADDRESS, COUNTER_ADDRESSES["REJECT_TICK"], 0x010, 0x068, 0x140, 0x600):
         case.write(address, 0xFFFF_FFFF)
     case.read(ID_ADDRESS)
@@ -461,6 +462,17 @@
     case.close(4)
     case.response(4, CUSTOMER, 6, 10, 0xC122)
 
+    # counters cleared between sessions, and counting again
+    case.write(COUNTER_CONTROL_ADDRESS, 0xFFFF_FFFE)
+    case.write(COUNTER_CONTROL_ADDRESS, 0x1, strobe=0xE)
+    case.read(COUNTER_ADDRESSES["RESPONSES_ACCEPTED"])
+    case.write(COUNTER_CONTROL_ADDRESS, 0x1)
+    case.read(COUNTER_CONTROL_ADDRESS)
+    case.start(5, BUY, 0, 1, 100, 0xC005)
+    case.response(5, CUSTOMER, 3, 40, 0xC131)
+    case.response(5, CUSTOMER, 3, 501, 0xC132)
+    case.close(5)
+
 
 def full_store(case):
     case.set_class(1)
diff -Naru a/model/pia_model.py b/model/pia_model.py
--- a/model/pia_model.py
+++ b/model/pia_model.py
@@ -42,6 +42,7 @@
 GUARANTEE_ADDRESS = 0x004
 STATUS_ADDRESS = 0x008
 CONFIG_INFO_ADDRESS = 0x00C
+COUNTER_CONTROL_ADDRESS = 0x010
 COUNTER_BASE = 0x040
 CLASS_BASE = 0x100
 TICK_BASE = 0x400
@@ -190,7 +191,7 @@
         self.totals = {}
         self.blocks_in_use = 0
         self.sequence = 0
-        self.counters = {name: 0 for name in COUNTER_NAMES}
+        self.clear_counters()
 
     def axi_reset(self):
         self.guarantee = GUARANTEE_RESET
@@ -217,6 +218,10 @@
     def free_blocks(self):
         return BLOCKS - self.blocks_in_use
 
+    # COUNTERS
+    def clear_counters(self):
+        self.counters = {name: 0 for name in COUNTER_NAMES}
+
     def _count(self, name, amount=1):
         self.counters[name] = (self.counters[name] + amount) % COUNTER_MODULUS
 
@@ -377,6 +382,8 @@
             return self.status(), OKAY
         if address == CONFIG_INFO_ADDRESS:
             return self.lanes, OKAY
+        if address == COUNTER_CONTROL_ADDRESS:
+            return 0, OKAY
         for name, counter_address in COUNTER_ADDRESSES.items():
             if address == counter_address:
                 return self.counters[name], OKAY
@@ -395,6 +402,10 @@
                 return SLVERR
             self.guarantee = value
             return OKAY
+        if address == COUNTER_CONTROL_ADDRESS:
+            if strobe & 1 and data & 1:
+                self.clear_counters()
+            return OKAY
         if CLASS_BASE <= address < CLASS_BASE + 4 * CLASSES:
             number = (address - CLASS_BASE) // 4
             self.classes[number] = merge_strobes(self.classes[number], data, strobe) & CLASS_MASK
diff -Naru a/tests/model/test_model.py b/tests/model/test_model.py
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -6,6 +6,8 @@
 from pia_model import (
     BUY,
     COUNTER_ADDRESSES,
+    COUNTER_CONTROL_ADDRESS,
+    COUNTER_NAMES,
     CUSTOMER,
     GUARANTEE_ADDRESS,
     ID_ADDRESS,
@@ -373,7 +375,7 @@
     assert model.axi_read(ID_ADDRESS) == (ID_VALUE, OKAY)
     assert model.axi_read(GUARANTEE_ADDRESS) == (40, OKAY)
     assert model.axi_read(tick_address(3, 17)) == (17, OKAY)
-    assert model.axi_read(0x010) == (0, SLVERR)
+    assert model.axi_read(0x014) == (0, SLVERR)
     assert model.axi_read(0x600) == (0, SLVERR)
     assert model.axi_write(ID_ADDRESS, 0) == SLVERR
     assert model.axi_write(STATUS_ADDRESS, 0) == SLVERR
@@ -425,6 +427,115 @@
     assert model.axi_read(COUNTER_ADDRESSES["COMMANDS_REJECTED"]) == (0, OKAY)
 
 
+# COUNTER CLEAR
+# all ten counters above zero, auction 0 open
+def busy_model():
+    model = model_with_class(1, maximum=500)
+    for auction in range(8):
+        model.command(start_command(auction, BUY, 0, 1, 1000, 0x10 + auction))
+        for tick in range(32):
+            respond(model, auction, PROFESSIONAL, tick, 1, tick)
+    assert respond(model, 0, CUSTOMER, 0, 1, 1) == REJECT_FULL
+    for auction in range(1, 8):
+        model.command(close_command(auction))
+    assert respond(model, 0, CUSTOMER, 3, 499, 2) == INSERTED
+    assert respond(model, 9, CUSTOMER, 3, 10, 3) == REJECT_CLOSED
+    assert respond(model, 0, CUSTOMER, 999, 10, 4) == REJECT_TICK
+    assert respond(model, 0, CUSTOMER, 3, 501, 5) == REJECT_SIZE
+    model.axi_write(class_address(1), class_value())
+    assert respond(model, 0, CUSTOMER, 9, TOTAL_LIMIT, 6) == INSERTED
+    assert respond(model, 0, CUSTOMER, 9, 1, 7) == REJECT_TOTAL
+    model.command(0)
+    assert all(model.counters[name] != 0 for name in COUNTER_NAMES)
+    return model
+
+
+def counter_reads(model):
+    return [model.axi_read(COUNTER_ADDRESSES[name]) for name in COUNTER_NAMES]
+
+
+@pytest.mark.parametrize("data, strobe", [(0x1, 0xF), (0xFFFF_FFFF, 0xF), (0xFFFF_FFFF, 0x1), (0x0000_0101, 0x1)])
+def test_counter_control_clears_the_ten_counters(data, strobe):
+    model = busy_model()
+    assert model.axi_write(COUNTER_CONTROL_ADDRESS, data, strobe) == OKAY
+    assert counter_reads(model) == [(0, OKAY)] * 10
+
+
+@pytest.mark.parametrize(
+    "data, strobe",
+    [(0x0, 0xF), (0xFFFF_FFFE, 0xF), (0x1, 0xE), (0xFFFF_FFFF, 0x0), (0x0000_0100, 0x2)],
+)
+def test_counter_control_writes_that_clear_nothing(data, strobe):
+    model = busy_model()
+    before = counter_reads(model)
+    assert model.axi_write(COUNTER_CONTROL_ADDRESS, data, strobe) == OKAY
+    assert counter_reads(model) == before
+
+
+def test_counter_control_reads_zero():
+    model = busy_model()
+    assert model.axi_read(COUNTER_CONTROL_ADDRESS) == (0, OKAY)
+    assert model.axi_read(COUNTER_CONTROL_ADDRESS | 0x3) == (0, OKAY)
+    assert model.axi_write(COUNTER_CONTROL_ADDRESS | 0x2, 0x1) == OKAY
+    assert model.axi_read(COUNTER_CONTROL_ADDRESS) == (0, OKAY)
+    assert counter_reads(model) == [(0, OKAY)] * 10
+
+
+def test_counter_clear_keeps_everything_else():
+    model = busy_model()
+    twin = busy_model()
+    assert model.axi_write(COUNTER_CONTROL_ADDRESS, 0x1) == OKAY
+
+    # sequence numbers, STATUS, configuration and the open auction are those of a model never cleared
+    assert model.sequence == twin.sequence
+    assert model.axi_read(STATUS_ADDRESS) == twin.axi_read(STATUS_ADDRESS)
+    assert model.axi_read(class_address(1)) == twin.axi_read(class_address(1))
+    assert respond(model, 0, CUSTOMER, 3, 7, 8) == respond(twin, 0, CUSTOMER, 3, 7, 8)
+    assert model.command(close_command(0)) == twin.command(close_command(0))
+
+
+def test_counters_count_from_zero_after_a_clear():
+    model = busy_model()
+    model.axi_write(COUNTER_CONTROL_ADDRESS, 0x1)
+    respond(model, 0, CUSTOMER, 4, 20, 1)
+    respond(model, 0, CUSTOMER, 4, 0, 2)
+    respond(model, 12, CUSTOMER, 4, 20, 3)
+    records = model.command(close_command(0))
+    model.command(close_command(0))
+
+    counters = model.counters
+    assert counters["RESPONSES_ACCEPTED"] == 3
+    assert counters["RESPONSES_INSERTED"] == 1
+    assert counters["REJECT_SIZE"] == 1
+    assert counters["REJECT_CLOSED"] == 1
+    assert counters["COMMANDS_REJECTED"] == 1
+    assert counters["SWEEPS"] == 1
+    assert counters["FILL_RECORDS"] == len(records)
+
+    # with the pipeline empty the accepted responses are those inserted or rejected
+    outcomes = sum(counters[name] for name in COUNTER_NAMES[1:7])
+    assert outcomes == counters["RESPONSES_ACCEPTED"]
+
+
+def test_counter_read_and_clear_in_one_cycle():
+    model = busy_model()
+    accepted = model.counters["RESPONSES_ACCEPTED"]
+    write_response, data, read_response = model.axi_write_and_read(
+        COUNTER_CONTROL_ADDRESS, 0x1, 0xF, COUNTER_ADDRESSES["RESPONSES_ACCEPTED"]
+    )
+    assert (write_response, data, read_response) == (OKAY, accepted, OKAY)
+    assert model.axi_read(COUNTER_ADDRESSES["RESPONSES_ACCEPTED"]) == (0, OKAY)
+
+
+def test_axi_reset_keeps_counters_and_clear_still_works():
+    model = busy_model()
+    before = counter_reads(model)
+    model.axi_reset()
+    assert counter_reads(model) == before
+    assert model.axi_write(COUNTER_CONTROL_ADDRESS, 0x1) == OKAY
+    assert counter_reads(model) == [(0, OKAY)] * 10
+
+
 # RESETS
 def test_core_reset_keeps_configuration():
     model = model_with_class(1, guarantee=True)
diff -Naru a/tests/cases/case_00.stim.hex b/tests/cases/case_00.stim.hex
--- a/tests/cases/case_00.stim.hex
+++ b/tests/cases/case_00.stim.hex
@@ -9,13 +9,13 @@
 0300000000000000000000000000000000000000000000000000020fffffffff
 0300080000000000000000000000000000000000000000000000020fffffffff
 03004c0000000000000000000000000000000000000000000000020fffffffff
-0300100000000000000000000000000000000000000000000000020fffffffff
+0300100000000000000000000000000000000000000000000000000fffffffff
 0300680000000000000000000000000000000000000000000000020fffffffff
 0301400000000000000000000000000000000000000000000000020fffffffff
 0306000000000000000000000000000000000000000000000000020fffffffff
 0400000000000000000000000000000000000000000000000000000050494101
 04004c0000000000000000000000000000000000000000000000000000000000
-0400100000000000000000000000000000000000000000000000020000000000
+0400100000000000000000000000000000000000000000000000000000000000
 04003c0000000000000000000000000000000000000000000000020000000000
 0400680000000000000000000000000000000000000000000000020000000000
 0400fc0000000000000000000000000000000000000000000000020000000000
diff -Naru a/tests/cases/case_09.fills.hex b/tests/cases/case_09.fills.hex
--- a/tests/cases/case_09.fills.hex
+++ b/tests/cases/case_09.fills.hex
@@ -4,4 +4,6 @@
 e0000000c0000000
 886f4240c1130008
 e8000000c0040000
+8a300028c131000b
+ea00003cc0050000
 0000000000000000
diff -Naru a/tests/cases/case_09.stim.hex b/tests/cases/case_09.stim.hex
--- a/tests/cases/case_09.stim.hex
+++ b/tests/cases/case_09.stim.hex
@@ -24,15 +24,25 @@
 0100000000000000000000000000000000000000000000009000000000000000
 0200000000000000000000000000000040003000056091000000000000000000
 0500000000000000000000000000000000000000000000000000000000000000
+0300100000000000000000000000000000000000000000000000000ffffffffe
+0300100000000000000000000000000000000000000000000000000e00000001
 040040000000000000000000000000000000000000000000000000000000000b
-0400440000000000000000000000000000000000000000000000000000000004
-0400480000000000000000000000000000000000000000000000000000000003
-04004c0000000000000000000000000000000000000000000000000000000001
-0400500000000000000000000000000000000000000000000000000000000002
+0300100000000000000000000000000000000000000000000000000f00000001
+0400100000000000000000000000000000000000000000000000000000000000
+010000000000000000000000000000000000000000000000540100064c005000
+0200000000000000000000000000000050001800146098800000000000000000
+0200000000000000000000000000000050001800fae099000000000000000000
+0100000000000000000000000000000000000000000000009400000000000000
+0500000000000000000000000000000000000000000000000000000000000000
+0400400000000000000000000000000000000000000000000000000000000002
+0400440000000000000000000000000000000000000000000000000000000001
+0400480000000000000000000000000000000000000000000000000000000000
+04004c0000000000000000000000000000000000000000000000000000000000
+0400500000000000000000000000000000000000000000000000000000000001
 0400540000000000000000000000000000000000000000000000000000000000
-0400580000000000000000000000000000000000000000000000000000000001
-04005c0000000000000000000000000000000000000000000000000000000007
-0400600000000000000000000000000000000000000000000000000000000002
-0400640000000000000000000000000000000000000000000000000000000005
+0400580000000000000000000000000000000000000000000000000000000000
+04005c0000000000000000000000000000000000000000000000000000000000
+0400600000000000000000000000000000000000000000000000000000000001
+0400640000000000000000000000000000000000000000000000000000000002
 0400080000000000000000000000000000000000000000000000000002000000
 ff00000000000000000000000000000000000000000000000000000000000000
