diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -128,3 +128,18 @@
 cleared from the third. The ``saturation_reset`` case has a clip at each of
 those three edges, each in its own reset, and one reset with no clip while
 both toggles of the pair stand at 1.
+
+From ECO 2 a write to ID, GAIN or COUPLING answers with ``err`` 1 and
+changes nothing, and ID reads 0x5244_0102. Each such write in the cases is
+followed by reads of the register written and of STEP, DUMP, DELAY, FREEZE
+and STATUS, before any other register is written and before a reset could
+clear what the write changed. The ``registers``, ``apb_reset`` and
+``saturation`` cases write ones to each of the three: in traffic with
+OVERFLOW set, in the first cycle after a ``presetn`` release at the two
+``pclk`` phases that give one and two wait states there, and on the edges
+where a clip sets SATURATED and where a sample dropped alone sets OVERFLOW.
+One more write in ``apb_reset`` has ``presetn`` fall in its setup phase.
+``apb_pready`` falls only at the second ``pclk`` edge after ``presetn``, so
+the write is answered at the first, with ``err`` 1 and no wait state, on
+every kit and with ``pclk`` moved a little either way. Every register then
+reads its reset value after the release (``tests/test_readonly.py``).
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -29,6 +29,11 @@
 PRESETN_CLEARANCE = 200
 POWER_UP_PRESETN = 20
 
+# reads after a read-only write: COUPLING first, so that it shows the holding
+# register before a GAIN read moves it
+READ_BACK = (model.ADDRESS_COUPLING, model.ADDRESS_ID, model.ADDRESS_STEP, model.ADDRESS_DUMP,
+             model.ADDRESS_DELAY, model.ADDRESS_FREEZE, model.ADDRESS_STATUS, model.ADDRESS_GAIN)
+
 
 class Case:
     def __init__(self, name, cycles, seed):
@@ -173,6 +178,52 @@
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
+def read_back(case, cycle, addresses=READ_BACK):
+    """Reads after a read-only write of every register that it could reach."""
+    for address in addresses:
+        case.read(cycle, address)
+
+
+def reset_in_setup(case, earliest):
+    """A cycle from `earliest` on at which a write queued on an idle bus and a
+    presetn fall from the same cycle put the fall in the write's setup phase,
+    on every kit and with pclk moved a little either way. The slave then
+    answers at the next edge with no wait state, before the reset acts."""
+    for cycle in range(earliest, earliest + 40):
+        probe = model.Access(cycle, "W", model.ADDRESS_ID, 0xFFFF_FFFF)
+        events = sorted(case.events + [probe, model.Access(cycle, "L"), model.Access(cycle + 40, "H")],
+                        key=lambda event: event.cycle)
+        index = events.index(probe)
+        fits = True
+        for kit in model.KITS:
+            for shift in (-0.02, 0.0, 0.02):
+                pclk = model.PclkModel(kit, shift)
+                timing = pclk.plan(events)[0][index]
+                timeline = pclk.timeline
+                fall = timeline.fall(timeline.first_fall_after(cycle))
+                fits &= (timing.start == timeline.first_rise_after(cycle) and timing.wait == 0
+                         and timeline.rise(timing.start) < fall < timeline.rise(timing.respond))
+        if fits:
+            return cycle
+    raise model.ModelError(f"{case.name}: no presetn fall after {earliest} lands in a setup phase")
+
+
 def configure_in_reset(case, settings, cycle=24):
     """Writes during the first clk_adc reset, so they apply from word 0."""
     for address, data in settings:
@@ -209,14 +260,14 @@
 
     # A write to GAIN must leave the holding register alone. We put one between
     # two pairs, after c has moved and the mirror has had 130 cycles to follow,
-    # and read COUPLING after it.
+    # and read every register after it, COUPLING first.
     lines = case.run().coefficients
     for cycle in pair_cycles:
         _, _, coupling = model.coefficient_at(lines, cycle)
         change = next(line[0] for line in lines if line[0] > cycle and line[2] != coupling)
         if coupling != 0 and change + 150 < cycle + pair_cycles.step:
             case.write(change + 130, model.ADDRESS_GAIN, 0)
-            case.read(change + 130, model.ADDRESS_COUPLING)
+            read_back(case, change + 130)
             break
     else:
         raise model.ModelError("lms: no gap between pairs for the GAIN write")
@@ -300,7 +351,7 @@
 
 
 def registers():
-    case = Case("registers", 3000, 5)
+    case = Case("registers", 4500, 5)
     case.start()
     case.set_signal(0, case.cycles, tone(case.cycles, 60.0, 0.02, noise=1.0, seed=15))
     all_addresses = [0x00, 0x04, 0x08, 0x0C, 0x10, 0x14, 0x18, 0x1C]
@@ -324,12 +375,10 @@
         case.read(cycle, address)
         cycle += 40
 
-    # read-only registers ignore writes
-    case.write(900, model.ADDRESS_ID, 0)
-    case.read(900, model.ADDRESS_ID)
-    case.write(900, model.ADDRESS_GAIN, 0x3FFFF)
-    case.write(900, model.ADDRESS_COUPLING, 0x1234)
-    case.gain_pair(900)
+    # writes to read-only registers answer with an error and change nothing
+    for address, data in ((model.ADDRESS_ID, 0), (model.ADDRESS_GAIN, 0x3FFFF), (model.ADDRESS_COUPLING, 0x1234)):
+        case.write(900, address, data)
+        read_back(case, 900)
     case.write(900, model.ADDRESS_STATUS, 0xFFFF_FFFE)
     case.read(900, model.ADDRESS_STATUS)
 
@@ -348,6 +397,34 @@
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
+    # to GAIN and COUPLING, after the first window has moved c. COUPLING is
+    # read first after each write.
+    (_, _, coupling), (change, _, moved) = case.run().coefficients[:2]
+    if moved == coupling:
+        raise model.ModelError("registers: the first window leaves c where it was")
+    case.gain_pair(change - 200)
+    case.write(change + 100, model.ADDRESS_GAIN, 0xFFFF_FFFF)
+    read_back(case, change + 100)
+    case.write(change + 100, model.ADDRESS_COUPLING, 0xFFFF_FFFF)
+    read_back(case, change + 100, READ_BACK[:-1])
     return case
 
 
@@ -450,6 +527,20 @@
     case.write(boundary + 250, model.ADDRESS_STEP, 7)
     case.read(boundary + 250, model.ADDRESS_STEP)
 
+    # A read-only write with presetn falling in its setup phase is answered
+    # at the next edge with an error and no wait state, since pready falls
+    # only at the second edge after presetn. OVERFLOW is set and STEP holds 7
+    # before it, and every register reads its reset value after the release.
+    for cycle in range(boundary + 300, boundary + 360):
+        case.ready[cycle] = 0
+    case.read(boundary + 450, model.ADDRESS_STATUS)
+    case.read(boundary + 450, model.ADDRESS_STEP)
+    low = reset_in_setup(case, boundary + 480)
+    case.write(low, model.ADDRESS_ID, 0xFFFF_FFFF)
+    case.presetn(low, 0)
+    case.presetn(low + 40, 1)
+    read_back(case, low + 100)
+
     # an access set up in reset
     low = boundary + 800
     case.presetn(low, 0)
@@ -457,6 +548,23 @@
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
@@ -825,6 +933,24 @@
     return cycle if cycle <= high else None
 
 
+def bus_idle_from(case, cycle):
+    """No access of the case is still under way after cycle `cycle`, on any kit."""
+    events = case.sorted_events()
+    for kit in model.KITS:
+        pclk = model.PclkModel(kit)
+        timings = pclk.plan(events)[0]
+        last = max((timing.respond for timing in timings.values()), default=0)
+        if pclk.timeline.first_rise_after(cycle) <= last + 1:
+            return False
+    return True
+
+
+def arrival_cycles(case):
+    """Edges at which samples reach the output buffer, from the valid and reset pattern alone."""
+    stimulus = [(reset, valid, 0, 0, 1) for reset, valid in zip(case.reset, case.valid)]
+    return model.run_adc(stimulus, [], case.hb2_taps).arrivals
+
+
 class LevelCase(Case):
     """A case of held levels and bumps, with the clipped outputs placed edge by edge."""
 
@@ -891,11 +1017,29 @@
                 continue
             edges = set_edges(self, target)
             cycle = start_cycle([edge - model.SET_EDGES + offset for edge in edges])
-            if cycle is not None:
+            if cycle is not None and bus_idle_from(self, cycle):
                 self.place_clip(target, earliest, level, bump)
                 return target, cycle
         raise model.ModelError(f"{self.name}: no clip after {earliest} leaves room for the accesses")
 
+    def exact_drop(self, earliest, offset, after=40):
+        """A sample dropped alone at a full buffer after `earliest`, and a
+        cycle from which queued accesses are answered at the edges 1 + offset,
+        3 + offset and so on after the edge that first samples its request,
+        on every kit. OVERFLOW is set at edge SET_EDGES after that one."""
+        arrivals = arrival_cycles(self)
+        for target in arrivals:
+            if target < earliest + after or not clear_of_pclk(target + model.TOGGLE_DELAY):
+                continue
+            if target - 4 not in arrivals or target - 8 not in arrivals:
+                continue
+            edges = set_edges(self, target)
+            cycle = start_cycle([edge - model.SET_EDGES + offset for edge in edges])
+            if cycle is not None and bus_idle_from(self, cycle):
+                self.stall(target)
+                return target, cycle
+        raise model.ModelError(f"{self.name}: no drop after {earliest} leaves room for the accesses")
+
     def merged_clips(self, earliest, level, bump, count, offset, after=120):
         """Clips from `bump`, the later ones while the request of the first is
         out, so that they set the bit once more at the third edge after the
@@ -952,7 +1096,7 @@
 
 
 def saturation():
-    case = LevelCase("saturation", 5200, 11, HIGH_LEVEL)
+    case = LevelCase("saturation", 6100, 11, HIGH_LEVEL)
     case.start(reset_cycles=160)
     configure_in_reset(case, [(model.ADDRESS_DUMP, 0xFFFF)])
     zero = case.first_word()
@@ -1048,6 +1192,35 @@
     case.read(start + 100, model.ADDRESS_STATUS)
     earliest = clips[-1] + 120
 
+    # A read-only write of ones on the set edge of each clip, and another
+    # after it, leave SATURATED set: the set takes effect and the writes
+    # clear nothing. The registers they could reach are read back before the
+    # clear.
+    read_only_back = (model.ADDRESS_STEP, model.ADDRESS_DUMP, model.ADDRESS_DELAY, model.ADDRESS_FREEZE)
+    for address in model.READ_ONLY_ADDRESSES:
+        clip, start = case.exact_clip(earliest, HIGH_LEVEL, HIGH_BUMP, 0)
+        case.read(start, model.ADDRESS_STATUS)
+        case.write(start, address, 0xFFFF_FFFF)
+        case.read(start, model.ADDRESS_STATUS)
+        case.write(start, address, 0xFFFF_FFFF)
+        case.read(start, model.ADDRESS_STATUS)
+        read_back(case, start, (address,) + read_only_back)
+        case.write(start + 60, model.ADDRESS_STATUS, model.STATUS_SATURATED)
+        case.read(start + 60, model.ADDRESS_STATUS)
+        earliest = clip + 80
+
+    # One such write on the edge where a sample dropped alone sets OVERFLOW,
+    # read back the same way
+    for address in model.READ_ONLY_ADDRESSES:
+        drop, start = case.exact_drop(earliest, 0)
+        case.read(start, model.ADDRESS_STATUS)
+        case.write(start, address, 0xFFFF_FFFF)
+        case.read(start, model.ADDRESS_STATUS)
+        read_back(case, start, (address,) + read_only_back)
+        case.write(start + 60, model.ADDRESS_STATUS, model.STATUS_OVERFLOW)
+        case.read(start + 60, model.ADDRESS_STATUS)
+        earliest = drop + 40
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
@@ -0,0 +1,336 @@
+import pytest
+
+import gen_cases
+import raisin_model as model
+
+KIT_IDS = [kit.name for kit in model.KITS]
+ALL_ADDRESSES = (0x00, 0x04, 0x08, 0x0C, 0x10, 0x14, 0x18, 0x1C)
+ONES = 0xFFFF_FFFF
+SHIFTS = (-0.02, 0.0, 0.02)
+REACHABLE = set(model.CONFIG_ADDRESSES) | {model.ADDRESS_STATUS}
+RESET_VALUES = [(0x18, 0), (0x00, 0x5244_0102), (0x04, 10), (0x08, 4095), (0x0C, 4), (0x10, 0), (0x1C, 0)]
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
+def case_events(name):
+    """The events of a case on disk, GAIN and COUPLING reads as plain reads."""
+    return [model.Access(int(row[0]), "R" if row[1] in "GC" else row[1], int(row[2], 16), int(row[3], 16))
+            for row in data_lines(gen_cases.CASES / f"{name}.apb")]
+
+
+def read_backs(events, kit, shift):
+    """The addresses read after each read-only write is answered, up to a
+    write to any other register or a presetn reset. A reset that acts
+    before another access could be answered clears whatever the write might
+    have changed, so the reads after its release count."""
+    pclk = model.PclkModel(kit, shift)
+    timings, _, _ = pclk.plan(events)
+    timeline = pclk.timeline
+    resets = sorted(timeline.reset_edge_after(when) for when, level in timeline.presetn_changes if level == 0)
+    order = sorted(timings, key=lambda index: timings[index].respond)
+    found = {}
+    for position, index in enumerate(order):
+        write = events[index]
+        if write.op != "W" or write.address not in model.READ_ONLY_ADDRESSES:
+            continue
+        # the next access is answered two edges on at the earliest, and only
+        # if the edge after that one is still out of reset
+        respond = timings[index].respond
+        end = next((edge for edge in resets if edge >= respond + 4), float("inf"))
+        reads = set()
+        for later in order[position + 1:]:
+            event = events[later]
+            if timings[later].respond >= end:
+                break
+            if event.op == "W" and event.address not in model.READ_ONLY_ADDRESSES:
+                break
+            if event.op == "R":
+                reads.add(event.address)
+        found[index] = reads
+    return found
+
+
+def status_sets(result, kit, marks, mask):
+    """The pclk edges at which `marks` set a STATUS bit, and the access timings."""
+    pclk = model.PclkModel(kit)
+    timings, _, _ = pclk.plan(result.events)
+    clears = [timings[index].respond for index, event in enumerate(result.events)
+              if index in timings and event.op == "W" and event.address == model.ADDRESS_STATUS
+              and event.data & mask]
+    _, sets = model.status_history(marks, pclk.timeline, clears, len(result.adc.dither))
+    return sets, timings
+
+
+def set_edge_writes(result, kit, marks, mask):
+    """Read-only writes answered within eight edges after a set, with their offsets from it."""
+    sets, timings = status_sets(result, kit, marks, mask)
+    found = []
+    for index, event in enumerate(result.events):
+        if event.op == "W" and event.address in model.READ_ONLY_ADDRESSES:
+            offsets = [timings[index].respond - edge for edge in sets if 0 <= timings[index].respond - edge < 8]
+            if offsets:
+                found.append((index, min(offsets)))
+    return found, timings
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
+    assert set(reads) == {"workload", "lms", "registers", "apb_reset", "saturation"}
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
+@pytest.mark.parametrize("kit", model.KITS, ids=KIT_IDS)
+@pytest.mark.parametrize("name", list(gen_cases.SCENARIOS))
+def test_every_read_only_write_is_read_back(name, kit):
+    events = case_events(name)
+    for shift in SHIFTS:
+        for index, reads in read_backs(events, kit, shift).items():
+            missing = ({events[index].address} | REACHABLE) - reads
+            assert not missing, (name, events[index].cycle, sorted(missing))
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
+def test_registers_early_read_only_writes(registers):
+    _, result = registers
+    section = [(event, expectation) for event, expectation in accesses(result) if event.cycle == 900]
+    writes = [(event.address, event.data, expectation.err) for event, expectation in section if event.op == "W"]
+    assert writes == [(0x00, 0, 1), (0x14, 0x3FFFF, 1), (0x18, 0x1234, 1), (0x1C, 0xFFFF_FFFE, 0)]
+
+    # each write is read back in full, and nothing moves from one to the next
+    groups = [section[9 * index + 1:9 * index + 9] for index in range(3)]
+    values = [[(event.address, expectation.data) for event, expectation in group] for group in groups]
+    assert [address for address, _ in values[0]] == list(gen_cases.READ_BACK)
+    assert all(group == values[0] for group in values)
+    assert dict(values[0]) == {0x18: 0, 0x00: 0x5244_0102, 0x04: 0, 0x08: 0xFFFF, 0x0C: 2, 0x10: 0,
+                               0x1C: 0, 0x14: 1 << 16}
+
+
+def test_registers_holding_register_through_read_only_writes(registers):
+    _, result = registers
+    (_, _, before), (change, _, after) = result.coefficients[:2]
+    assert before != after
+    late = [(event, expectation) for event, expectation in accesses(result) if event.cycle > 3000]
+    ops = [(expectation.op, event.address, expectation.err) for event, expectation in late]
+    back = [("C" if address == 0x18 else "G" if address == 0x14 else "R", address, 0)
+            for address in gen_cases.READ_BACK]
+    assert ops == [("G", 0x14, 0), ("C", 0x18, 0), ("W", 0x14, 1)] + back + [("W", 0x18, 1)] + back[:-1]
+    assert late[0][0].cycle < change < late[2][0].cycle - 50
+
+    # COUPLING keeps the c of the pair before the GAIN write, and the c of
+    # the GAIN read-back after the COUPLING write
+    couplings = [model.to_signed(expectation.data, 32) for _, expectation in late if expectation.op == "C"]
+    assert couplings == [before, before, after]
+    values = [(event.address, expectation.data) for event, expectation in late if expectation.op == "R"]
+    assert values == [(0x00, 0x5244_0102), (0x04, 6), (0x08, 0x1234), (0x0C, 4), (0x10, 0), (0x1C, 0)] * 2
+
+
+# apb_reset: read-only writes at a release
+
+def test_apb_reset_read_only_writes_at_a_release(apb_reset):
+    case, result = apb_reset
+    rises = {event.cycle for event in result.events if event.op == "H"}
+    writes = [(index, event, expectation) for index, (event, expectation) in enumerate(zip(result.events, result.expectations))
+              if event.op == "W" and event.address in model.READ_ONLY_ADDRESSES]
+    assert [(event.address, expectation.err, expectation.wait) for _, event, expectation in writes[2:]] == [
+        (0x00, 1, 1), (0x14, 1, 0), (0x18, 1, 0),
+        (0x00, 1, 2), (0x14, 1, 0), (0x18, 1, 0),
+    ]
+    assert writes[2][1].cycle in rises and writes[5][1].cycle in rises
+
+    # The write set up in reset waits for the release on every kit. Its
+    # count is checked only where every kit and phase agree on it.
+    index, event, expectation = writes[1]
+    waits = {model.PclkModel(kit, shift).plan(result.events)[0][index].wait for kit in model.KITS for shift in SHIFTS}
+    assert (event.address, expectation.err) == (0x00, 1) and min(waits) >= 1
+    assert expectation.wait == (waits.pop() if len(waits) == 1 else None)
+
+    # every register at its reset value after each pulse, COUPLING first,
+    # before any GAIN read
+    for _, write, _ in (writes[0], writes[1], writes[2], writes[5]):
+        reads = [(event.address, expectation.data) for event, expectation in accesses(result)
+                 if expectation.op == "R" and write.cycle < event.cycle < write.cycle + 120]
+        assert reads == RESET_VALUES
+
+
+@pytest.mark.parametrize("kit", model.KITS, ids=KIT_IDS)
+def test_apb_reset_read_only_write_meeting_presetn(apb_reset, kit):
+    _, result = apb_reset
+    lows = {event.cycle for event in result.events if event.op == "L"}
+    index = next(index for index, event in enumerate(result.events)
+                 if event.op == "W" and event.address in model.READ_ONLY_ADDRESSES and event.cycle in lows)
+    write = result.events[index]
+
+    # presetn falls in the setup phase; the write is answered at the next
+    # edge with no wait state, and the reset acts the edge after the access phase
+    for shift in SHIFTS:
+        pclk = model.PclkModel(kit, shift)
+        timing = pclk.plan(result.events)[0][index]
+        timeline = pclk.timeline
+        fall = min(when for when, level in timeline.presetn_changes if level == 0 and when > write.cycle)
+        assert timeline.rise(timing.start) < fall < timeline.rise(timing.start + 1)
+        assert (timing.respond, timing.wait) == (timing.start + 1, 0)
+        assert timeline.reset_edge_after(fall) == timing.respond + 2
+    expectation = result.expectations[index]
+    assert (expectation.op, write.data, expectation.err, expectation.wait) == ("W", ONES, 1, 0)
+
+    # OVERFLOW set and STEP at 7 before it, reset values after the release
+    before = [(event.address, expectation.data) for event, expectation in accesses(result)
+              if write.cycle - 60 < event.cycle < write.cycle]
+    assert before == [(0x1C, model.STATUS_OVERFLOW), (0x04, 7)]
+    after = [(expectation.op, event.address, expectation.data) for event, expectation in accesses(result)
+             if write.cycle < event.cycle < write.cycle + 120]
+    assert [(address, data) for op, address, data in after if op == "R"] == RESET_VALUES
+    assert [op for op, _, _ in after] == ["R"] * 7 + ["G"]
+
+
+# saturation: read-only writes meeting a set
+
+@pytest.mark.parametrize("kit", model.KITS, ids=KIT_IDS)
+def test_saturation_read_only_writes_on_the_set_edge(saturation, kit):
+    _, result = saturation
+    found, _ = set_edge_writes(result, kit, result.adc.clips, model.STATUS_SATURATED)
+    assert [(result.events[index].address, offset, result.expectations[index].err) for index, offset in found] == [
+        (address, offset, 1) for address in model.READ_ONLY_ADDRESSES for offset in (0, 4)]
+
+
+@pytest.mark.parametrize("kit", model.KITS, ids=KIT_IDS)
+def test_saturation_read_only_writes_on_the_overflow_set_edge(saturation, kit):
+    _, result = saturation
+    drops = [drop for drop in result.adc.drops if drop not in result.adc.clips]
+    found, timings = set_edge_writes(result, kit, drops, model.STATUS_OVERFLOW)
+    assert [(result.events[index].address, offset) for index, offset in found] == [
+        (address, 0) for address in model.READ_ONLY_ADDRESSES]
+
+    # STATUS reads 0 two edges before the set and 1 two edges after it, the
+    # write and every register it could reach read back unchanged, and the
+    # clear that follows leaves 0
+    for index, _ in found:
+        edge = timings[index].respond
+        following = sorted((timings[later].respond, later) for later in timings if timings[later].respond >= edge - 2)
+        lines = [(result.expectations[later].op, result.events[later].address, result.expectations[later].data,
+                  result.expectations[later].err) for _, later in following[:10]]
+        address = result.events[index].address
+        own = {0x00: ("R", 0x5244_0102), 0x14: ("G", 1 << 16), 0x18: ("C", 0)}[address]
+        assert [line[:3] for line in lines] == [
+            ("R", 0x1C, 0), ("W", address, ONES), ("R", 0x1C, model.STATUS_OVERFLOW), (own[0], address, own[1]),
+            ("R", 0x04, 10), ("R", 0x08, 0xFFFF), ("R", 0x0C, 4), ("R", 0x10, 0),
+            ("W", 0x1C, model.STATUS_OVERFLOW), ("R", 0x1C, 0)]
+        assert [line[3] for line in lines] == [0, 1] + [0] * 8
diff -ruN a/model/tests/test_saturation.py b/model/tests/test_saturation.py
--- a/model/tests/test_saturation.py
+++ b/model/tests/test_saturation.py
@@ -259,6 +259,12 @@
         0, 0, 0, 0, 0,          # 2 after
         0, 2, 0, 0,             # a clip behind the first: cleared, set again, cleared for good
         0, 2, 0, 0,             # two clips behind the first: set once more, then 0 for good
+        0, 2, 2, 0,             # read-only writes to ID on the set edge and after it
+        0, 2, 2, 0,             # to GAIN
+        0, 2, 2, 0,             # to COUPLING
+        0, 1, 0,                # read-only writes to ID on the edge where a drop sets OVERFLOW
+        0, 1, 0,                # to GAIN
+        0, 1, 0,                # to COUPLING
         0,                      # a peak of exactly 32767
         0, 0,                   # a level of exactly -32768
     ]
@@ -288,7 +294,7 @@
 
 def test_saturation_corners(saturation):
     case, result = saturation
-    assert len(result.adc.drops) == 9 and len(set(result.adc.drops) & set(result.adc.clips)) == 7
+    assert len(result.adc.drops) == 12 and len(set(result.adc.drops) & set(result.adc.clips)) == 7
 
     # the limits are reached and clip nothing
     reads = [event.cycle for event in result.events if event.op == "R" and event.address == model.ADDRESS_STATUS]
