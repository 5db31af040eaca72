diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -124,6 +124,20 @@
 request would toggle between the two possible releases of the ``clk_adc``
 side (``tests/test_bursts.py``).
 
+An ``I`` line holds ``psel`` low over the next ``pclk`` edge, so the access
+after it starts exactly one idle edge after the one before it, on every kit.
+``align`` is computed at a third ratio too, 2.4 (``FAST_BUS``), and its bench
+run sets ``+pclk_ns`` to 2.4 times the ``clk_adc`` period. Near its end it
+writes FREEZE, leaves one idle edge, writes DELAY alone, leaves another and
+reads 72 times back to back over two boundaries. At 2.4 the transfer of the
+FREEZE write is still out at the idle edge after the DELAY write, and the
+DELAY write must still take effect at the first boundary after it, where the
+round trip changes to match it. The generator finds that edge from the depth
+of the synchronizers, with 0.2 of a ``clk_adc`` period to spare
+(``HANDSHAKE_MARGIN``), and ends the reads clear of every boundary's window.
+Four reads of DELAY inside the earlier burst across a boundary make it span
+its boundary at 2.4 as well.
+
 Both STATUS bits are stepped through their handshakes on both clocks. A clip
 or a drop is registered at the edge where the sample reaches the buffer, its
 request toggles at the next edge, and the bit is set at the third ``pclk``
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -29,6 +29,13 @@
 # before it, so that its first write alone would cross in time for it
 SPLIT_MARGIN = 6
 
+# A register bus faster than either kit's, close to the ratio of two that the
+# specification allows, for the one case that is also run at it
+FAST_BUS = model.Kit("pclk_2_4", 1.0, 2.4)
+# clk_adc edges kept clear of the pclk edges of a bank transfer that the
+# fast bus must find still out (clk_adc periods)
+HANDSHAKE_MARGIN = 0.2
+
 # presetn edges in traffic keep this far from a dump boundary (clk_adc cycles)
 PRESETN_CLEARANCE = 200
 POWER_UP_PRESETN = 20
@@ -50,6 +57,7 @@
         self.events = []
         self.exact_presetn = set()
         self.hb2_taps = 47
+        self.kits = model.KITS
 
     # scenario building
 
@@ -72,6 +80,9 @@
     def read(self, cycle, address):
         self.events.append(model.Access(cycle, "R", address))
 
+    def idle_edge(self, cycle):
+        self.events.append(model.Access(cycle, model.IDLE_EDGE))
+
     def gain_pair(self, cycle):
         self.read(cycle, model.ADDRESS_GAIN)
         self.read(cycle, model.ADDRESS_COUPLING)
@@ -100,7 +111,7 @@
     def boundaries(self):
         """Dump boundaries under the accesses placed so far."""
         events = self.sorted_events()
-        plans = [model.PclkModel(kit).plan(events) for kit in model.KITS]
+        plans = [model.PclkModel(kit).plan(events) for kit in self.kits]
         loads = model.merge_loads([plan[1] for plan in plans])
         stimulus = [(reset, 0, 0, 0, 1) for reset in self.reset]
         return [cycle for cycle, _ in model.run_adc(stimulus, loads, self.hb2_taps).boundaries]
@@ -151,7 +162,7 @@
         return rows
 
     def run(self):
-        return model.simulate(self.stimulus(), self.sorted_events(), self.hb2_taps)
+        return model.simulate(self.stimulus(), self.sorted_events(), self.hb2_taps, kits=self.kits)
 
     def check_presetn_clearance(self, result):
         boundaries = [cycle for cycle, _ in result.adc.boundaries]
@@ -183,25 +194,25 @@
         case.write(cycle, address, data)
 
 
-def burst_across(case, earliest, writes):
-    """A boundary from `earliest` on, and a cycle at which `writes` queued
-    back to back on an idle bus end the first access phase at least
-    SPLIT_MARGIN cycles before that boundary and answer the last write after
-    it, on every kit."""
+def burst_across(case, earliest, accesses):
+    """A boundary from `earliest` on, and a cycle at which `accesses` (op,
+    address, data) queued back to back on an idle bus end the first access
+    phase at least SPLIT_MARGIN cycles before that boundary and answer the
+    last one after it, on every kit."""
     for boundary in case.boundaries():
         if boundary < earliest:
             continue
         for cycle in range(boundary - 100, boundary):
-            probes = [model.Access(cycle, "W", address, data) for address, data in writes]
+            probes = [model.Access(cycle, *access) for access in accesses]
             events = sorted(case.events + probes, key=lambda event: event.cycle)
-            indices = [events.index(probe) for probe in probes]
+            where = {id(event): index for index, event in enumerate(events)}
             fits = True
-            for kit in model.KITS:
+            for kit in case.kits:
                 pclk = model.PclkModel(kit)
                 timings = pclk.plan(events)[0]
-                first, last = timings[indices[0]], timings[indices[-1]]
+                first, last = timings[where[id(probes[0])]], timings[where[id(probes[-1])]]
                 fits &= (first.start == pclk.timeline.first_rise_after(cycle)
-                         and last.respond == first.respond + 2 * (len(writes) - 1)
+                         and last.respond == first.respond + 2 * (len(accesses) - 1)
                          and pclk.timeline.rise(first.respond + 1) <= boundary - SPLIT_MARGIN
                          and pclk.timeline.rise(last.respond) >= boundary + 1)
             if fits:
@@ -209,6 +220,59 @@
     raise model.ModelError(f"{case.name}: no burst after {earliest} spans a boundary on every kit")
 
 
+def acknowledge_late(timeline, start):
+    """Whether a bank transfer started at pclk edge `start` still reads as
+    out at edge start + 3. The request crosses two clk_adc flops and the
+    acknowledge toggles at the third clk_adc edge, which the pclk side's
+    first flop must sample only at edge start + 2."""
+    when = timeline.rise(start)
+    toggle = math.floor(when) + 3
+    return (HANDSHAKE_MARGIN <= when % 1 <= 1 - HANDSHAKE_MARGIN
+            and toggle - timeline.rise(start + 1) >= HANDSHAKE_MARGIN)
+
+
+def behind_transfer(case, earliest, first, second, reads):
+    """A boundary from `earliest` on and a cycle at which the write `first`,
+    an idle edge, the write `second`, an idle edge and `reads` back to back,
+    queued on an idle bus, all take the bus at once. On every kit both
+    writes end in time for that boundary and the reads span it and the next
+    one, ending clear of any boundary's window. On the fast bus the transfer
+    of `first` is still out at the idle edge after `second`."""
+    boundaries = case.boundaries()
+    for boundary, following in zip(boundaries, boundaries[1:]):
+        if boundary < earliest:
+            continue
+        for cycle in range(boundary - 200, boundary):
+            probes = [model.Access(cycle, "W", *first), model.Access(cycle, model.IDLE_EDGE),
+                      model.Access(cycle, "W", *second), model.Access(cycle, model.IDLE_EDGE)]
+            probes += [model.Access(cycle, "R", address) for address in reads]
+            events = sorted(case.events + probes, key=lambda event: event.cycle)
+            where = {id(event): index for index, event in enumerate(events)}
+            written, again = where[id(probes[0])], where[id(probes[2])]
+            opening, closing = where[id(probes[4])], where[id(probes[-1])]
+            fits = True
+            for kit in case.kits:
+                pclk = model.PclkModel(kit)
+                timeline = pclk.timeline
+                timings = pclk.plan(events)[0]
+                window = 4 * timeline.ratio + 16
+                last = timings[closing].respond
+                fits &= (timings[written].start == timeline.first_rise_after(cycle)
+                         and timings[again].start == timings[written].respond + 2
+                         and timings[opening].start == timings[again].respond + 2
+                         and last == timings[opening].respond + 2 * (len(reads) - 1)
+                         and timeline.rise(timings[again].respond + 1) + window <= boundary - SPLIT_MARGIN
+                         and timeline.rise(last) > following
+                         and timeline.rise(last + 1) + window < case.cycles
+                         and not any(timeline.rise(last) - SPLIT_MARGIN <= other
+                                     <= timeline.rise(last + 1) + window + SPLIT_MARGIN for other in boundaries))
+                if kit == FAST_BUS:
+                    fits &= acknowledge_late(timeline, timings[written].respond + 2)
+            if fits:
+                return boundary, cycle
+    raise model.ModelError(f"{case.name}: no write behind a transfer after {earliest} fits every kit")
+
+
 def late_presetn(earliest):
     """Cycles of an L and an H event placed after a rising edge, so that
     presetn is low from just after pclk edge E1 to just after E3 on every
@@ -751,7 +815,8 @@
 
 
 def align():
-    case = Case("align", 10000, 10)
+    case = Case("align", 10400, 10)
+    case.kits = model.KITS + (FAST_BUS,)
     case.start(reset_cycles=160)
     case.set_front_end(0, 1.03, 0.03)
     case.set_signal(0, case.cycles, tone(case.cycles, 0.0, 0.0, noise=1.0, seed=20))
@@ -769,14 +834,33 @@
     # A burst of writes to the whole bank across a boundary applies whole at
     # the next one. DELAY 9 comes first, so that the window from the boundary
     # would show it at once against the round trip of 2 if it crossed alone.
-    burst = [(model.ADDRESS_DELAY, 9), (model.ADDRESS_STEP, 6), (model.ADDRESS_FREEZE, 0), (model.ADDRESS_DUMP, 255)]
+    # Reads of DELAY after it stretch the burst over the boundary on the fast
+    # bus too.
+    burst = ([("W", model.ADDRESS_DELAY, 9)] + [("R", model.ADDRESS_DELAY, 0)] * 4
+             + [("W", model.ADDRESS_STEP, 6), ("W", model.ADDRESS_FREEZE, 0), ("W", model.ADDRESS_DUMP, 255)])
     boundary, cycle = burst_across(case, case.boundaries()[plan[-1][0] + 1], burst)
-    for address, data in burst:
-        case.write(cycle, address, data)
+    for op, address, data in burst:
+        case.events.append(model.Access(cycle, op, address, data))
     for address in model.CONFIG_ADDRESSES:
         case.read(cycle + 60, address)
     case.gain_pair(boundary + 128)
-    case.set_round_trip([b for b in case.boundaries() if b > boundary][0], 9)
+    following = [b for b in case.boundaries() if b > boundary][0]
+    case.set_round_trip(following, 9)
+
+    # A write alone one idle edge after another write, and then reads back
+    # to back over two boundaries. On the fast bus the first write's transfer
+    # is still out at the idle edge after the second, which must still take
+    # effect at the boundary after it: DELAY 4 against a round trip of 4.
+    reads = [model.ADDRESS_STATUS, model.ADDRESS_STEP, model.ADDRESS_DUMP, model.ADDRESS_DELAY] * 18
+    first, second = (model.ADDRESS_FREEZE, 0), (model.ADDRESS_DELAY, 4)
+    boundary, cycle = behind_transfer(case, following + 1, first, second, reads)
+    case.write(cycle, *first)
+    case.idle_edge(cycle)
+    case.write(cycle, *second)
+    case.idle_edge(cycle)
+    for address in reads:
+        case.read(cycle, address)
+    case.set_round_trip(boundary, 4)
     return case
 
 
@@ -1345,7 +1429,7 @@
     adc = result.adc
     return (f"{case.name:16s} cycles {case.cycles:6d}  outputs {len(adc.transfers):5d}  "
             f"drops {len(adc.drops):3d}  clips {len(adc.clips):3d}  windows {len(adc.windows):3d}  "
-            f"coef changes {len(adc.coefficients) - 1:3d}  accesses {sum(e.op not in 'LH' for e in case.events):3d}")
+            f"coef changes {len(adc.coefficients) - 1:3d}  accesses {sum(e.op not in 'LHI' for e in case.events):3d}")
 
 
 def main():
diff -ruN a/model/raisin_model.py b/model/raisin_model.py
--- a/model/raisin_model.py
+++ b/model/raisin_model.py
@@ -56,6 +56,10 @@
 PRESETN_AT_RISE = 0x01
 PRESETN_RISE_DELAY = 0.1
 
+# An I event holds psel low over the next pclk edge, so the access after it
+# starts exactly one idle edge after the one before it, on every kit
+IDLE_EDGE = "I"
+
 
 @dataclasses.dataclass(frozen=True)
 class Bank:
@@ -620,12 +624,16 @@
         # An access whose setup phase begins at the edge that ends the last
         # access phase keeps psel high and joins that access's burst
         bursts = {}
+        joins = None
         for index, event in enumerate(events):
             if event.op in "LH":
                 continue
+            if event.op == IDLE_EDGE:
+                previous_end = max(timeline.first_rise_after(event.cycle), previous_end) + 1
+                continue
             timing = time_access(timeline, event, previous_end)
-            bursts[index] = bursts[max(timings)] if timings and timing.start == previous_end else index
-            previous_end = timing.respond + 1
+            bursts[index] = bursts[max(timings)] if timings and timing.start == joins else index
+            previous_end = joins = timing.respond + 1
             timings[index] = timing
         last_of_burst = {burst: index for index, burst in bursts.items()}
 
@@ -779,9 +787,9 @@
     return merged
 
 
-def simulate(stimulus, events, hb2_taps=47, check_phase=0.02):
-    """Run a whole case. events: Access list (ops L, H, W, R) in cycle order."""
-    models = [PclkModel(kit) for kit in KITS]
+def simulate(stimulus, events, hb2_taps=47, check_phase=0.02, kits=KITS):
+    """Run a whole case at every ratio of `kits`. events: Access list (ops L, H, I, W, R) in cycle order."""
+    models = [PclkModel(kit) for kit in kits]
     plans = [model.plan(events) for model in models]
     for plan in plans:
         if len(plan[1]) != len(plans[0][1]) or any(
@@ -794,7 +802,7 @@
     # a wait count is only given where a small phase shift leaves it unchanged
     shifted = []
     for shift in (-check_phase, check_phase):
-        for kit in KITS:
+        for kit in kits:
             model = PclkModel(kit, shift)
             timings, _, _ = model.plan(events)
             shifted.append(timings)
@@ -813,7 +821,7 @@
 
     expectations = []
     for index, event in enumerate(events):
-        if event.op in "LH":
+        if event.op in "LH" + IDLE_EDGE:
             expectations.append(None)
             continue
         first = per_kit[0][index]
diff -ruN a/model/tests/test_bursts.py b/model/tests/test_bursts.py
--- a/model/tests/test_bursts.py
+++ b/model/tests/test_bursts.py
@@ -6,6 +6,8 @@
 import raisin_model as model
 
 KIT_IDS = [kit.name for kit in model.KITS]
+ALIGN_KITS = model.KITS + (gen_cases.FAST_BUS,)
+ALIGN_KIT_IDS = [kit.name for kit in ALIGN_KITS]
 BANK = [(model.ADDRESS_DELAY, 9), (model.ADDRESS_STEP, 6), (model.ADDRESS_FREEZE, 1), (model.ADDRESS_DUMP, 511)]
 NEW_BANK = model.Bank(step=6, dump=511, delay=9, freeze=1)
 OLD_BANK = model.Bank(dump=255)
@@ -192,20 +194,25 @@
     return case, case.run()
 
 
-@pytest.mark.parametrize("kit", model.KITS, ids=KIT_IDS)
+@pytest.mark.parametrize("kit", ALIGN_KITS, ids=ALIGN_KIT_IDS)
 def test_align_burst_spans_a_boundary(align, kit):
     case, result = align
-    indices = [index for index, event in enumerate(result.events) if event.op == "W"][-4:]
+    assert case.kits == ALIGN_KITS
+    opening = max(index for index, event in enumerate(result.events)
+                  if (event.op, event.address, event.data) == ("W", model.ADDRESS_DELAY, 9))
+    indices = list(range(opening, opening + 8))
     assert len({result.events[index].cycle for index in indices}) == 1
-    assert [(result.events[index].address, result.events[index].data) for index in indices] == [
-        (model.ADDRESS_DELAY, 9), (model.ADDRESS_STEP, 6), (model.ADDRESS_FREEZE, 0), (model.ADDRESS_DUMP, 255)]
+    assert [(result.events[index].op, result.events[index].address) for index in indices] == (
+        [("W", model.ADDRESS_DELAY)] + [("R", model.ADDRESS_DELAY)] * 4
+        + [("W", model.ADDRESS_STEP), ("W", model.ADDRESS_FREEZE), ("W", model.ADDRESS_DUMP)])
+    assert [result.expectations[index].data for index in indices] == [9, 9, 9, 9, 9, 6, 0, 255]
 
     # the first access phase ends in time for its write alone, the last write
     # is answered after the boundary
     pclk = model.PclkModel(kit)
     timings = pclk.plan(result.events)[0]
     responds = [timings[index].respond for index in indices]
-    assert responds == list(range(responds[0], responds[0] + 8, 2))
+    assert responds == list(range(responds[0], responds[0] + 16, 2))
     boundaries = [cycle for cycle, _ in result.adc.boundaries]
     boundary = next(cycle for cycle in boundaries if cycle > pclk.timeline.rise(responds[0]))
     assert pclk.timeline.rise(responds[0] + 1) <= boundary - gen_cases.SPLIT_MARGIN
@@ -248,3 +255,87 @@
     assert status_reads(result) == [1, 0, 1, 0, 2]
     assert [drop for drop in result.adc.drops if high < drop < high + 100]
     assert min(result.adc.clips) > boundaries[-1][0]
+
+
+# a write alone behind a transfer that is still out
+
+def test_idle_edge_splits_bursts():
+    for kit in ALIGN_KITS:
+        events = powered_up() + writes(400, BANK[:1]) + [model.Access(400, model.IDLE_EDGE)] + writes(400, BANK[1:2])
+        first, second = write_loads(kit, events)[0]
+        timings = model.PclkModel(kit).plan(events)[0]
+        assert timings[5].start == timings[3].respond + 2
+        assert (first.bank, second.bank) == (model.Bank(dump=255, delay=9), model.Bank(step=6, dump=255, delay=9))
+
+        # without the idle edge the second write joins the burst
+        (joined,), _, _ = write_loads(kit, powered_up() + writes(400, BANK[:2]))
+        assert joined.bank == second.bank
+
+
+def behind_transfer_events(result):
+    opening = next(index for index, event in enumerate(result.events)
+                   if (event.op, event.address, event.data) == ("W", model.ADDRESS_DELAY, 4))
+    cycle = result.events[opening].cycle
+    indices = [index for index, event in enumerate(result.events) if event.cycle == cycle]
+    return cycle, indices
+
+
+@pytest.mark.parametrize("kit", ALIGN_KITS, ids=ALIGN_KIT_IDS)
+def test_align_write_behind_transfer(align, kit):
+    case, result = align
+    cycle, indices = behind_transfer_events(result)
+    events = [result.events[index] for index in indices]
+    assert [(event.op, event.address, event.data) for event in events[:5]] == [
+        ("W", model.ADDRESS_FREEZE, 0), (model.IDLE_EDGE, 0, 0), ("W", model.ADDRESS_DELAY, 4),
+        (model.IDLE_EDGE, 0, 0), ("R", model.ADDRESS_STATUS, 0)]
+    reads = indices[4:]
+    assert all(event.op == "R" for event in events[4:]) and len(reads) == 72
+
+    # pclk edges e1 to e6 of the scenario: one idle edge after each write,
+    # then the reads back to back
+    pclk = model.PclkModel(kit)
+    timeline = pclk.timeline
+    timings = pclk.plan(result.events)[0]
+    edge = timings[indices[0]].start
+    assert edge == timeline.first_rise_after(cycle)
+    assert [timings[indices[0]].respond, timings[indices[2]].start, timings[indices[2]].respond,
+            timings[reads[0]].start] == [edge + 1, edge + 3, edge + 4, edge + 6]
+    assert [timings[index].respond for index in reads] == list(range(edge + 7, edge + 7 + 2 * len(reads), 2))
+
+    # DELAY 4 from the first boundary after the writes, while the reads go on
+    # over that boundary and the next
+    boundaries = [boundary for boundary, _ in result.adc.boundaries]
+    banks = dict(result.adc.boundaries)
+    boundary = next(b for b in boundaries if b > timeline.rise(edge))
+    following = boundaries[boundaries.index(boundary) + 1]
+    assert banks[boundary] == banks[following] == model.Bank(step=6, dump=255, delay=4)
+    assert [b for b in boundaries if b < boundary][-1] in banks and banks[
+        [b for b in boundaries if b < boundary][-1]].delay == 9
+    assert timeline.rise(timings[indices[2]].respond + 1) + 4 * timeline.ratio + 16 < boundary
+    assert timeline.rise(timings[reads[-1]].respond) > following
+
+    # only the fast bus finds the FREEZE write's transfer still out at e6
+    assert gen_cases.acknowledge_late(timeline, edge + 3) == (kit == gen_cases.FAST_BUS)
+
+
+def test_align_write_held_by_the_reads_shows():
+    """The stream tells the specified outcome from a write that waits for the
+    reads to end: with its load counted from the last read, DELAY 9 stays
+    active at the boundary after the writes and the next one."""
+    case = gen_cases.align()
+    result = case.run()
+    cycle, indices = behind_transfer_events(result)
+    pclk = model.PclkModel(gen_cases.FAST_BUS)
+    timeline = pclk.timeline
+    timings, loads, _ = pclk.plan(result.events)
+    last = timings[indices[-1]].respond
+    source = f"write at cycle {cycle}"
+    assert [load.bank.delay for load in loads if load.source == source] == [9, 4]
+    held = [model.Load(timeline.rise(last), timeline.rise(last + 1) + 4 * timeline.ratio + 16, load.bank, source)
+            if load.source == source and load.bank.delay == 4 else load for load in loads]
+    late = model.run_adc(result.stimulus, held, case.hb2_taps)
+    boundary = next(b for b, _ in result.adc.boundaries if b > cycle)
+    assert dict(late.boundaries)[boundary].delay == 9
+    assert late.transfers != result.transfers
+    first = next(index for index, (ours, theirs) in enumerate(zip(result.transfers, late.transfers)) if ours != theirs)
+    assert boundary < result.transfers[first][0] < boundary + 100
