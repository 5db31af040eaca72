diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -128,3 +128,11 @@
 cleared from the third. The ``saturation_reset`` case has a clip at each of
 those three edges, each in its own reset, and one reset with no clip while
 both toggles of the pair stand at 1.
+
+From ECO 2 a write to ID, GAIN or COUPLING answers with ``err`` 1 and
+changes nothing, and ID reads 0x5244_0102. The ``registers``, ``apb_reset``
+and ``saturation`` cases write ones to each of the three: in traffic with
+every register read before and after each write, in the first cycle after a
+``presetn`` release at the two ``pclk`` phases that give one and two wait
+states there, and on the edge where a clip sets SATURATED
+(``tests/test_readonly.py``).
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -173,6 +173,22 @@
     return None
 
 
+def release_pulse(case, earliest, wait):
+    """A presetn pulse from `earliest` on, 40 cycles low, after which an
+    access in the first cycle gets exactly `wait` wait states on every kit,
+    with pclk moved a little either way too."""
+    for low in range(earliest, earliest + 20):
+        probe = model.Access(low + 40, "W", model.ADDRESS_ID)
+        events = sorted(case.events + [model.Access(low, "L"), model.Access(low + 40, "H"), probe],
+                        key=lambda event: event.cycle)
+        index = events.index(probe)
+        waits = {model.PclkModel(kit, shift).plan(events)[0][index].wait
+                 for kit in model.KITS for shift in (-0.02, 0.0, 0.02)}
+        if waits == {wait}:
+            return low
+    raise model.ModelError(f"{case.name}: no presetn pulse after {earliest} gives {wait} wait states")
+
+
 def configure_in_reset(case, settings, cycle=24):
     """Writes during the first clk_adc reset, so they apply from word 0."""
     for address, data in settings:
@@ -300,7 +316,7 @@
 
 
 def registers():
-    case = Case("registers", 3000, 5)
+    case = Case("registers", 4500, 5)
     case.start()
     case.set_signal(0, case.cycles, tone(case.cycles, 60.0, 0.02, noise=1.0, seed=15))
     all_addresses = [0x00, 0x04, 0x08, 0x0C, 0x10, 0x14, 0x18, 0x1C]
@@ -324,7 +340,7 @@
         case.read(cycle, address)
         cycle += 40
 
-    # read-only registers ignore writes
+    # writes to read-only registers answer with an error and change nothing
     case.write(900, model.ADDRESS_ID, 0)
     case.read(900, model.ADDRESS_ID)
     case.write(900, model.ADDRESS_GAIN, 0x3FFFF)
@@ -348,6 +364,34 @@
     case.write(2000, model.ADDRESS_FREEZE, 0)
     for address in all_addresses:
         case.read(2200, address)
+
+    # Read-only writes in traffic, with OVERFLOW set by a stall. They carry
+    # ones in every bit, so a write that reached the bank or STATUS would
+    # show in the reads that follow each of them.
+    for cycle in range(2400, 2500):
+        case.ready[cycle] = 0
+    for address in all_addresses:
+        case.read(2700, address)
+    for read_only in model.READ_ONLY_ADDRESSES:
+        case.write(2700, read_only, 0xFFFF_FFFF)
+        for address in all_addresses:
+            case.read(2700, address)
+    case.write(2700, model.ADDRESS_STATUS, model.STATUS_OVERFLOW)
+    case.read(2700, model.ADDRESS_STATUS)
+    case.write(2700, model.ADDRESS_STEP, 6)
+    case.read(2700, model.ADDRESS_STEP)
+
+    # The holding register keeps the c of the last GAIN read through writes
+    # to GAIN and COUPLING, after the first window has moved c
+    (_, _, coupling), (change, _, moved) = case.run().coefficients[:2]
+    if moved == coupling:
+        raise model.ModelError("registers: the first window leaves c where it was")
+    case.gain_pair(change - 200)
+    case.write(change + 150, model.ADDRESS_GAIN, 0xFFFF_FFFF)
+    case.read(change + 150, model.ADDRESS_COUPLING)
+    case.write(change + 150, model.ADDRESS_COUPLING, 0xFFFF_FFFF)
+    case.read(change + 150, model.ADDRESS_COUPLING)
+    case.gain_pair(change + 150)
     return case
 
 
@@ -457,6 +501,23 @@
     case.presetn(low + 40, 1)
     case.read(low + 60, model.ADDRESS_STEP)
 
+    # A read-only write set up in reset, then read-only writes from the first
+    # cycle after a release, at the two phases of pclk that give one and two
+    # wait states there. Every register then reads its reset value, COUPLING
+    # before and after a GAIN read.
+    for earliest, wait in ((boundary + 1000, None), (boundary + 1230, 1), (boundary + 1500, 2)):
+        low = earliest if wait is None else release_pulse(case, earliest, wait)
+        case.presetn(low, 0)
+        case.presetn(low + 40, 1)
+        if wait is None:
+            case.write(low + 20, model.ADDRESS_ID, 0xFFFF_FFFF)
+        else:
+            for offset, address in zip((0, 3, 6), model.READ_ONLY_ADDRESSES):
+                case.write(low + 40 + offset, address, 0xFFFF_FFFF)
+        for address in (0x18, 0x00, 0x04, 0x08, 0x0C, 0x10, 0x1C):
+            case.read(low + 100, address)
+        case.gain_pair(low + 100)
+
     # bus idle in reset, then accesses from the release on
     low = boundary + 1800
     case.presetn(low, 0)
@@ -952,7 +1013,7 @@
 
 
 def saturation():
-    case = LevelCase("saturation", 5200, 11, HIGH_LEVEL)
+    case = LevelCase("saturation", 5800, 11, HIGH_LEVEL)
     case.start(reset_cycles=160)
     configure_in_reset(case, [(model.ADDRESS_DUMP, 0xFFFF)])
     zero = case.first_word()
@@ -1048,6 +1109,20 @@
     case.read(start + 100, model.ADDRESS_STATUS)
     earliest = clips[-1] + 120
 
+    # A read-only write of ones on the set edge of each clip, and another
+    # after it, leave SATURATED set: the set takes effect and the writes
+    # clear nothing
+    for address in model.READ_ONLY_ADDRESSES:
+        clip, start = case.exact_clip(earliest, HIGH_LEVEL, HIGH_BUMP, 0)
+        case.read(start, model.ADDRESS_STATUS)
+        case.write(start, address, 0xFFFF_FFFF)
+        case.read(start, model.ADDRESS_STATUS)
+        case.write(start, address, 0xFFFF_FFFF)
+        case.read(start, model.ADDRESS_STATUS)
+        case.write(start + 60, model.ADDRESS_STATUS, model.STATUS_SATURATED)
+        case.read(start + 60, model.ADDRESS_STATUS)
+        earliest = clip + 80
+
     # an output that rounds to exactly 32767 clips nothing
     place = next(cycle for cycle in range(earliest + 40, earliest + 44)
                  if case.words_before(cycle) % 4 == LIMIT_PHASE)
diff -ruN a/model/raisin_model.py b/model/raisin_model.py
--- a/model/raisin_model.py
+++ b/model/raisin_model.py
@@ -25,7 +25,7 @@
 K_MAX = (1 << 46) - 1
 
 # register map
-ID_VALUE = 0x5244_0101
+ID_VALUE = 0x5244_0102
 ADDRESS_ID = 0x00
 ADDRESS_STEP = 0x04
 ADDRESS_DUMP = 0x08
@@ -35,6 +35,7 @@
 ADDRESS_COUPLING = 0x18
 ADDRESS_STATUS = 0x1C
 CONFIG_ADDRESSES = (ADDRESS_STEP, ADDRESS_DUMP, ADDRESS_DELAY, ADDRESS_FREEZE)
+READ_ONLY_ADDRESSES = (ADDRESS_ID, ADDRESS_GAIN, ADDRESS_COUPLING)
 STATUS_OVERFLOW = 1
 STATUS_SATURATED = 2
 
@@ -660,7 +661,8 @@
                     bank = bank.write(event.address, event.data)
                 elif event.address == ADDRESS_STATUS and event.data & 1:
                     clears.append((now, now))
-                expectations[index] = ReadExpectation("W", event.data, 0, wait)
+                error = int(event.address in READ_ONLY_ADDRESSES)
+                expectations[index] = ReadExpectation("W", event.data, error, wait)
                 continue
             if event.address == ADDRESS_ID:
                 expectations[index] = ReadExpectation("R", ID_VALUE, 0, wait)
diff -ruN a/model/tests/test_cases.py b/model/tests/test_cases.py
--- a/model/tests/test_cases.py
+++ b/model/tests/test_cases.py
@@ -34,7 +34,7 @@
     path = tmp_path / "registers.apb"
     lines = path.read_text().splitlines()
     index = next(i for i, line in enumerate(lines) if " R 00 " in line)
-    lines[index] = lines[index].replace("52440101", "52440100")
+    lines[index] = lines[index].replace("52440102", "52440101")
     path.write_text("\n".join(lines) + "\n")
     run = generator("--check", "--output", tmp_path, "registers")
     assert run.returncode == 1
diff -ruN a/model/tests/test_readonly.py b/model/tests/test_readonly.py
--- a/model/tests/test_readonly.py
+++ b/model/tests/test_readonly.py
@@ -0,0 +1,186 @@
+import pytest
+
+import gen_cases
+import raisin_model as model
+
+KIT_IDS = [kit.name for kit in model.KITS]
+ALL_ADDRESSES = (0x00, 0x04, 0x08, 0x0C, 0x10, 0x14, 0x18, 0x1C)
+ONES = 0xFFFF_FFFF
+
+
+def data_lines(path):
+    return [line.split() for line in path.read_text().splitlines() if not line.startswith("#")]
+
+
+def accesses(result):
+    return [(event, expectation) for event, expectation in zip(result.events, result.expectations)
+            if expectation is not None]
+
+
+def powered_up(kit):
+    timeline = model.PclkTimeline(kit)
+    timeline.drive_presetn(0, 0)
+    timeline.drive_presetn(gen_cases.POWER_UP_PRESETN, 1)
+    return timeline
+
+
+def idle_adc(cycles):
+    return model.AdcResult([0] * cycles, [], [(0, 1 << 16, 0)], [], [], [], [], [])
+
+
+@pytest.fixture(scope="module")
+def registers():
+    case = gen_cases.registers()
+    return case, case.run()
+
+
+@pytest.fixture(scope="module")
+def apb_reset():
+    case = gen_cases.apb_reset()
+    return case, case.run()
+
+
+@pytest.fixture(scope="module")
+def saturation():
+    case = gen_cases.saturation()
+    return case, case.run()
+
+
+# register bus
+
+@pytest.mark.parametrize("kit", model.KITS, ids=KIT_IDS)
+def test_write_errors_by_address(kit):
+    events = [model.Access(0, "L"), model.Access(gen_cases.POWER_UP_PRESETN, "H")]
+    addresses = list(range(0x00, 0x24)) + [0x40, 0x80, 0xFC]
+    for address in addresses:
+        events.append(model.Access(100, "W", address, ONES))
+    for address in ALL_ADDRESSES:
+        events.append(model.Access(100, "R", address))
+    pclk = model.PclkModel(kit)
+    timings, _, changes = pclk.plan(events)
+    expectations = pclk.expect(events, timings, changes, idle_adc(2000))
+
+    errors = {events[index].address: expectation.err for index, expectation in expectations.items()
+              if events[index].op == "W"}
+    assert [address for address, error in errors.items() if not error] == [0x04, 0x08, 0x0C, 0x10, 0x1C]
+    assert {errors[address] for address in model.READ_ONLY_ADDRESSES} == {1}
+
+    # the writes of ones to the read-write registers land; the others change nothing
+    reads = {events[index].address: expectation.data for index, expectation in expectations.items()
+             if events[index].op == "R"}
+    assert reads[model.ADDRESS_ID] == 0x5244_0102
+    assert [reads[address] for address in model.CONFIG_ADDRESSES] == [31, 0xFFFF, 15, 1]
+    assert reads[model.ADDRESS_COUPLING] == 0 and reads[model.ADDRESS_STATUS] == 0
+
+
+@pytest.mark.parametrize("kit", model.KITS, ids=KIT_IDS)
+def test_read_only_writes_leave_the_bank_and_the_loads(kit):
+    base = [model.Access(0, "L"), model.Access(gen_cases.POWER_UP_PRESETN, "H")]
+    writes = [model.Access(100, "W", address, ONES) for address in model.READ_ONLY_ADDRESSES]
+    _, loads, _ = model.PclkModel(kit).plan(base + writes)
+    assert [load.bank for load in loads] == [model.RESET_BANK]
+
+
+# cases on disk
+
+@pytest.mark.parametrize("name", list(gen_cases.SCENARIOS))
+def test_every_write_error_in_the_cases(name):
+    for row in data_lines(gen_cases.CASES / f"{name}.apb"):
+        if row[1] == "W":
+            address = int(row[2], 16)
+            expected = int(address in model.READ_ONLY_ADDRESSES or not model.address_valid(address))
+            assert int(row[4]) == expected, row
+
+
+def test_id_reads_in_the_cases():
+    reads = {}
+    for name in gen_cases.SCENARIOS:
+        for row in data_lines(gen_cases.CASES / f"{name}.apb"):
+            if row[1] == "R" and row[2] == "00":
+                reads.setdefault(name, set()).add(row[3])
+    assert set(reads) == {"workload", "registers", "apb_reset"}
+    assert set().union(*reads.values()) == {"52440102"}
+
+
+def test_read_only_writes_in_every_run_of_the_plan():
+    writes = {}
+    for name in ("registers", "apb_reset", "saturation", "lms"):
+        for row in data_lines(gen_cases.CASES / f"{name}.apb"):
+            if row[1] == "W" and int(row[2], 16) in model.READ_ONLY_ADDRESSES:
+                writes.setdefault(name, set()).add(int(row[2], 16))
+    assert writes == {"registers": set(model.READ_ONLY_ADDRESSES), "apb_reset": set(model.READ_ONLY_ADDRESSES),
+                      "saturation": set(model.READ_ONLY_ADDRESSES), "lms": {model.ADDRESS_GAIN}}
+
+
+# registers: read-only writes in traffic
+
+def test_registers_read_only_writes_in_traffic(registers):
+    _, result = registers
+    section = [(event, expectation) for event, expectation in accesses(result) if event.cycle == 2700]
+    assert result.adc.drops and max(result.adc.drops) < 2700 and result.adc.transfers[-1][0] > 4000
+
+    # eight reads, then each read-only write followed by eight reads
+    groups = [section[8 * index + index:8 * index + index + 8] for index in range(4)]
+    writes = [section[8 * index + index - 1] for index in range(1, 4)]
+    assert [event.address for event, _ in writes] == list(model.READ_ONLY_ADDRESSES)
+    assert all(event.data == ONES and expectation.err == 1 for event, expectation in writes)
+    values = [[(event.address, expectation.data) for event, expectation in group] for group in groups]
+    assert all(group == values[0] for group in values)
+    assert dict(values[0]) == {0x00: 0x5244_0102, 0x04: 9, 0x08: 0x1234, 0x0C: 4, 0x10: 0,
+                               0x14: 1 << 16, 0x18: 0, 0x1C: model.STATUS_OVERFLOW}
+
+    # STATUS still clears, and STEP still takes a write
+    tail = [(event.op, event.address, expectation.data, expectation.err) for event, expectation in section[35:]]
+    assert tail == [("W", 0x1C, 1, 0), ("R", 0x1C, 0, 0), ("W", 0x04, 6, 0), ("R", 0x04, 6, 0)]
+
+
+def test_registers_holding_register_through_read_only_writes(registers):
+    _, result = registers
+    (_, _, before), (change, _, after) = result.coefficients[:2]
+    assert before != after
+    late = [(event, expectation) for event, expectation in accesses(result) if event.cycle > 3000]
+    ops = [(expectation.op, event.address, expectation.err) for event, expectation in late]
+    assert ops == [("G", 0x14, 0), ("C", 0x18, 0), ("W", 0x14, 1), ("C", 0x18, 0),
+                   ("W", 0x18, 1), ("C", 0x18, 0), ("G", 0x14, 0), ("C", 0x18, 0)]
+    assert late[0][0].cycle < change < late[2][0].cycle - 100
+    couplings = [model.to_signed(expectation.data, 32) for _, expectation in late if expectation.op == "C"]
+    assert couplings == [before, before, before, after]
+
+
+# apb_reset: read-only writes at a release
+
+def test_apb_reset_read_only_writes_at_a_release(apb_reset):
+    case, result = apb_reset
+    rises = {event.cycle for event in result.events if event.op == "H"}
+    writes = [(event, expectation) for event, expectation in accesses(result)
+              if event.op == "W" and event.address in model.READ_ONLY_ADDRESSES]
+    assert [(event.address, expectation.err, expectation.wait) for event, expectation in writes] == [
+        (0x00, 1, 4),
+        (0x00, 1, 1), (0x14, 1, 0), (0x18, 1, 0),
+        (0x00, 1, 2), (0x14, 1, 0), (0x18, 1, 0),
+    ]
+    assert writes[1][0].cycle in rises and writes[4][0].cycle in rises
+
+    # every register at its reset value after each of the three pulses,
+    # COUPLING first, before any GAIN read
+    reset_values = [(0x18, 0), (0x00, 0x5244_0102), (0x04, 10), (0x08, 4095), (0x0C, 4), (0x10, 0), (0x1C, 0)]
+    for write, _ in (writes[0], writes[1], writes[4]):
+        reads = [(event.address, expectation.data) for event, expectation in accesses(result)
+                 if expectation.op == "R" and write.cycle < event.cycle < write.cycle + 120]
+        assert reads == reset_values
+
+
+# saturation: read-only writes meeting a set
+
+@pytest.mark.parametrize("kit", model.KITS, ids=KIT_IDS)
+def test_saturation_read_only_writes_on_the_set_edge(saturation, kit):
+    case, result = saturation
+    timings, _, _ = model.PclkModel(kit).plan(result.events)
+    timeline = powered_up(kit)
+    found = []
+    for index, (event, expectation) in enumerate(zip(result.events, result.expectations)):
+        if event.op == "W" and event.address in model.READ_ONLY_ADDRESSES:
+            clip = max(placed for placed in case.placed if placed < event.cycle)
+            _, (edge,) = model.status_history([clip], timeline, [], clip + 200)
+            found.append((event.address, timings[index].respond - edge, expectation.err))
+    assert found == [(address, offset, 1) for address in model.READ_ONLY_ADDRESSES for offset in (0, 4)]
diff -ruN a/model/tests/test_saturation.py b/model/tests/test_saturation.py
--- a/model/tests/test_saturation.py
+++ b/model/tests/test_saturation.py
@@ -259,6 +259,9 @@
         0, 0, 0, 0, 0,          # 2 after
         0, 2, 0, 0,             # a clip behind the first: cleared, set again, cleared for good
         0, 2, 0, 0,             # two clips behind the first: set once more, then 0 for good
+        0, 2, 2, 0,             # read-only writes to ID on the set edge and after it
+        0, 2, 2, 0,             # to GAIN
+        0, 2, 2, 0,             # to COUPLING
         0,                      # a peak of exactly 32767
         0, 0,                   # a level of exactly -32768
     ]
