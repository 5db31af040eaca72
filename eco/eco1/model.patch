diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -110,3 +110,15 @@
 A STATUS read is refused when a drop could race it or the clear before it,
 where a drop is allowed ``8 * Tpclk + 16 * Tadc`` to reach OVERFLOW. A wait
 count that depends on the clock phase is written as ``-``.
+
+SATURATED is stepped through its handshake on both clocks. The request
+toggles at the edge after a clipped sample reaches the buffer, and the bit is
+set at the third ``pclk`` edge after the first one that samples the toggle
+(``SET_EDGES``), which the read sweep in the ``saturation`` case checks on
+every run. A STATUS read is refused when its SATURATED value changes with
+``pclk`` moved 0.05 of a ``clk_adc`` period either way, or when it depends on
+whether a clip that comes while a request is in flight sets the bit again,
+which the specification leaves open. A case is also refused if a clipped
+sample reaches the buffer from two edges before to one edge after the first
+``clk_adc`` edge in reset, because the specification counts those from the
+fall of ``rst_adc_n`` and the buffer is cleared two edges later.
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -8,7 +8,11 @@
 """
 
 import argparse
+import copy
 import difflib
+import functools
+import itertools
+import math
 import pathlib
 import sys
 
@@ -185,6 +189,11 @@
     case.read(3000, model.ADDRESS_ID)
     case.gain_pair(6000)
     case.gain_pair(11000)
+
+    # a workload that never clips leaves SATURATED clear
+    if case.run().adc.clips:
+        raise model.ModelError("workload clips, so its STATUS read proves nothing")
+    case.read(case.cycles - 200, model.ADDRESS_STATUS)
     return case
 
 
@@ -589,12 +598,16 @@
     if (g, c) != (65535, 0):
         raise model.ModelError(f"fullscale needs g = 65535 and c = 0, got {g} and {c}")
 
-    # saturation of both signs
+    # saturation of both signs sets SATURATED; the reads come after the
+    # clipped samples and the crossing
     start = switch + 100
     for coarse_value, fine_value in ((31, 31), (0, -32), (30, 31), (0, -30)):
         for cycle in range(start, start + 250):
             case.words[cycle] = ([coarse_value] * 4, [fine_value] * 4)
         start += 250
+    case.read(start + 170, model.ADDRESS_STATUS)
+    case.write(start + 170, model.ADDRESS_STATUS, model.STATUS_SATURATED)
+    case.read(start + 170, model.ADDRESS_STATUS)
 
     # rounding ties, held until the filters settle
     dither = case.dither_for_words(model.RESET_BANK.delay)
@@ -607,7 +620,11 @@
         word = tie_word(level)
         for cycle in range(start, start + 170):
             hold(cycle, *word)
+        if level == -500:
+            case.read(start + 150, model.ADDRESS_STATUS)
         start += 170
+    case.read(start, model.ADDRESS_STATUS)
+    case.write(start, model.ADDRESS_STATUS, model.STATUS_SATURATED)
 
     # Rounding just below a tie. Such an output rounds the other way for any
     # error that raises v, as a tie does for any error that lowers it.
@@ -622,12 +639,14 @@
         for offset, burst_word in enumerate(burst):
             hold(start + spacing * (index + 1) + offset, *burst_word)
     start += spacing * (bursts + 1)
+    case.read(start, model.ADDRESS_STATUS)
 
     # full-scale tone through the front end, into overload
     case.set_front_end(start, 1.0, 0.0)
     length = case.cycles - start
     case.set_signal(start, case.cycles, tone(length, 270.0, 0.0523, noise=1.0, seed=29))
     case.gain_pair(case.cycles - 200)
+    case.read(case.cycles - 150, model.ADDRESS_STATUS)
     return case
 
 
@@ -649,6 +668,363 @@
     return case
 
 
+# Saturation cases
+#
+# DUMP 65535 keeps g at 1.0 and c at 0 for the whole run. Every word's coarse
+# code carries its dither, so a sample is (base - 16) * 4096 + 256 * fine + 2048
+# and a held word is a DC level. A bump is one word whose transient clips one
+# output, or two for LOW_PAIR at some phases.
+HIGH_LEVEL = (30, (23, 23, 23, 23))
+HIGH_BUMP = (30, (23, 31, 31, 31))
+LOW_LEVEL = (0, (-6, -6, -6, -6))
+LOW_BUMP = (0, (-6, -6, -32, -32))
+LOW_PAIR = (0, (-32, -32, -32, -32))
+LIMIT_LEVEL = (0, (-8, -8, -8, -8))
+SETTLE_WORDS = 400
+# decimation phase of the bump word that peaks at exactly 32767
+LIMIT_PHASE = 2
+# edges of the other clock kept clear of a placed clip or access (clk_adc periods)
+PLACEMENT_MARGIN = 0.2
+# clk_adc edges from a request toggle to the first edge in a clk_adc reset
+RESET_AFTER_TOGGLE = 2
+
+
+def shape_samples(shape):
+    base, fines = shape
+    return [model.combine(base, fine, 0, 0, 1 << 16, 0) for fine in fines]
+
+
+def settled_decimator(level, phase):
+    """A decimator that has seen nothing but `level`, whose next word has the given phase."""
+    decimator = model.Decimator(47)
+    for _ in range(SETTLE_WORDS + phase):
+        decimator.push(shape_samples(level))
+    return decimator
+
+
+def bump_outputs(decimator, bump, level, words=120):
+    """Outputs and clip flags after `bump`, by the valid word (counted from the bump) that completes them."""
+    outputs = []
+    for index, samples in enumerate([shape_samples(bump)] + [shape_samples(level)] * words):
+        out = decimator.push(samples)
+        if out is not None:
+            outputs.append((index, out, decimator.clipped))
+    return outputs
+
+
+@functools.lru_cache
+def clip_offsets(level, bump):
+    """For each decimation phase of the bump word, the offsets of the words that complete its clipped outputs."""
+    offsets = {}
+    for phase in range(4):
+        outputs = bump_outputs(settled_decimator(level, phase), bump, level)
+        offsets[phase] = [index for index, _, clipped in outputs if clipped]
+        if not offsets[phase]:
+            raise model.ModelError(f"bump {bump} clips nothing at phase {phase}")
+    return offsets
+
+
+@functools.lru_cache
+def limit_bump(level, phase):
+    """A bump after which the highest output rounds to exactly 32767, which is no clip."""
+    base = settled_decimator(level, phase)
+    for fines in itertools.product(range(level[1][0], 32), repeat=4):
+        bump = (level[0], fines)
+        outputs = bump_outputs(copy.deepcopy(base), bump, level)
+        if max(out for _, out, _ in outputs) == 32767 and not any(clipped for _, _, clipped in outputs):
+            return bump
+    raise model.ModelError("no bump peaks at exactly 32767")
+
+
+def unseen_toggle(clip, edges):
+    """The request of a clip at `clip` toggles, and no pclk edge of either kit
+    samples it for `edges` clk_adc edges and the placement margin after."""
+    toggle = clip + model.TOGGLE_DELAY
+    if not clear_of_pclk(toggle):
+        return False
+    for kit in model.KITS:
+        timeline = model.PclkTimeline(kit)
+        if timeline.rise(timeline.first_rise_after(toggle)) < toggle + edges + PLACEMENT_MARGIN:
+            return False
+    return True
+
+
+def pclk_timelines(case):
+    """Each kit's pclk timeline with the case's presetn events."""
+    events = case.sorted_events()
+    timelines = []
+    for kit in model.KITS:
+        pclk = model.PclkModel(kit)
+        pclk.plan(events)
+        timelines.append(pclk.timeline)
+    return timelines
+
+
+def clear_of_pclk(cycle):
+    """No pclk edge of either kit is near clk_adc edge `cycle`."""
+    for kit in model.KITS:
+        timeline = model.PclkTimeline(kit)
+        k = timeline.first_rise_after(cycle)
+        if min(timeline.rise(k) - cycle, cycle - timeline.rise(k - 1)) < PLACEMENT_MARGIN:
+            return False
+    return True
+
+
+def set_edges(case, clip):
+    """The pclk edge at which an isolated clip at `clip` sets SATURATED, for each kit."""
+    return [model.saturation_history([clip], timeline, [], clip + 200)[1][0]
+            for timeline in pclk_timelines(case)]
+
+
+def start_cycle(start_edges):
+    """A cycle after which the first pclk edge is the given one on each kit, or None.
+
+    Accesses queued at that cycle on an idle bus are answered at every second
+    edge from the next one, on both kits alike.
+    """
+    low, high = -math.inf, math.inf
+    for kit, edge in zip(model.KITS, start_edges):
+        timeline = model.PclkTimeline(kit)
+        low = max(low, timeline.rise(edge - 1) + PLACEMENT_MARGIN)
+        high = min(high, timeline.rise(edge) - PLACEMENT_MARGIN)
+    cycle = math.ceil(low)
+    return cycle if cycle <= high else None
+
+
+class LevelCase(Case):
+    """A case of held levels and bumps, with the clipped outputs placed edge by edge."""
+
+    def __init__(self, name, cycles, seed, level):
+        super().__init__(name, cycles, seed)
+        self.shapes = [level] * cycles
+        self.placed = []
+        self.cancelled = []
+        self.free = []
+
+    def set_level(self, start, level):
+        for cycle in range(start, self.cycles):
+            self.shapes[cycle] = level
+
+    def allow_clips(self, start, stop):
+        """Clips from a start-up or a change of level may come in this span."""
+        self.free.append((start, stop))
+
+    def cancel(self, clip):
+        """A placed clip that a reset must clear before it reaches the buffer."""
+        self.placed.remove(clip)
+        self.cancelled.append(clip)
+
+    def words_before(self, cycle):
+        """Valid words of the clk_adc run that is active at `cycle`, before it."""
+        active = model.active_edges(self.reset)
+        count = 0
+        for index in range(cycle):
+            if not active[index]:
+                count = 0
+            elif self.valid[index]:
+                count += 1
+        return count
+
+    def place_clip(self, target, earliest, level, bump, count=1):
+        """Gaps from `earliest`, then `bump` at a phase where it clips `count`
+        outputs, the first of which reaches the buffer at edge `target`;
+        returns the clip edges."""
+        offsets = clip_offsets(level, bump)
+        first = self.words_before(earliest)
+        for gap_count, step in itertools.product(range(4), range(200)):
+            word = first + step
+            offset = offsets[word % 4]
+            if len(offset) != count:
+                continue
+            complete = earliest + gap_count + step + offset[0]
+            if complete + model.OUTPUT_LATENCY == target:
+                self.gaps(range(earliest, earliest + gap_count))
+                self.shapes[earliest + gap_count + step] = bump
+                clips = [target + later - offset[0] for later in offset]
+                self.placed += clips
+                return clips
+        raise model.ModelError(f"{self.name}: no bump reaches the buffer at {target}")
+
+    def exact_clip(self, earliest, level, bump, offset, after=120):
+        """An isolated clip after `earliest`, and a cycle from which queued
+        accesses are answered at the edges 1 + offset, 3 + offset and so on
+        after the edge that first samples its request, on both kits. The set
+        comes at edge SET_EDGES after that one."""
+        for target in range(earliest + after, earliest + after + 400):
+            if not clear_of_pclk(target + model.TOGGLE_DELAY):
+                continue
+            edges = set_edges(self, target)
+            cycle = start_cycle([edge - model.SET_EDGES + offset for edge in edges])
+            if cycle is not None:
+                self.place_clip(target, earliest, level, bump)
+                return target, cycle
+        raise model.ModelError(f"{self.name}: no clip after {earliest} leaves room for the accesses")
+
+    def finish(self):
+        dither = self.dither_for_words(model.RESET_BANK.delay)
+        for cycle, (base, fines) in enumerate(self.shapes):
+            if cycle not in self.garbage:
+                self.words[cycle] = ([base + ((dither[cycle] >> i) & 1) for i in range(4)], list(fines))
+
+    def check_clips(self, result):
+        """The placed clips come where planned, and others only where allowed."""
+        clips = result.adc.clips
+        missing = [clip for clip in self.placed if clip not in clips]
+        missing += [clip for clip in self.cancelled if clip in clips]
+        stray = [clip for clip in clips if clip not in self.placed
+                 and not any(start <= clip < stop for start, stop in self.free)]
+        if missing or stray:
+            raise model.ModelError(f"{self.name}: clips missing at {missing[:4]}, stray at {stray[:4]}")
+
+
+def saturation():
+    case = LevelCase("saturation", 3700, 11, HIGH_LEVEL)
+    case.start(reset_cycles=160)
+    configure_in_reset(case, [(model.ADDRESS_DUMP, 0xFFFF)])
+    zero = case.first_word()
+
+    # the step from zero to the level clips at the start
+    case.allow_clips(zero, zero + 250)
+    cycle = zero + 300
+    case.read(cycle, model.ADDRESS_STATUS)
+    case.write(cycle, model.ADDRESS_STATUS, model.STATUS_OVERFLOW)
+    case.read(cycle, model.ADDRESS_STATUS)
+    case.write(cycle, model.ADDRESS_STATUS, model.STATUS_SATURATED)
+    case.read(cycle, model.ADDRESS_STATUS)
+
+    # Back-to-back accesses are answered at every second pclk edge. Queued
+    # from the first edge that samples the request, or from the one after,
+    # they read on every edge from two before the set to three after it, and
+    # then clear on every edge from two before to two after, each followed by
+    # reads.
+    earliest = cycle + 60
+    for offset in (0, 1):
+        clip, start = case.exact_clip(earliest, HIGH_LEVEL, HIGH_BUMP, offset)
+        for _ in range(3):
+            case.read(start, model.ADDRESS_STATUS)
+        case.write(start + 60, model.ADDRESS_STATUS, model.STATUS_SATURATED)
+        case.read(start + 60, model.ADDRESS_STATUS)
+        earliest = clip + 80
+    for clear_edge in (-2, -1, 0, 1, 2):
+        reads_before, offset = divmod(clear_edge + 2, 2)
+        clip, start = case.exact_clip(earliest, HIGH_LEVEL, HIGH_BUMP, offset)
+        for _ in range(reads_before):
+            case.read(start, model.ADDRESS_STATUS)
+        case.write(start, model.ADDRESS_STATUS, model.STATUS_SATURATED)
+        case.read(start, model.ADDRESS_STATUS)
+        case.read(start, model.ADDRESS_STATUS)
+        case.write(start + 60, model.ADDRESS_STATUS, model.STATUS_SATURATED)
+        case.read(start + 60, model.ADDRESS_STATUS)
+        earliest = clip + 80
+
+    # a clipped sample dropped at a full buffer sets both bits, and each bit
+    # is cleared alone
+    for clear_first in (model.STATUS_OVERFLOW, model.STATUS_SATURATED):
+        clip = case.place_clip(earliest + 150, earliest, HIGH_LEVEL, HIGH_BUMP)[0]
+        for index in range(clip - 14, clip + 1):
+            case.ready[index] = 0
+        case.read(clip + 100, model.ADDRESS_STATUS)
+        case.write(clip + 100, model.ADDRESS_STATUS, clear_first)
+        case.read(clip + 100, model.ADDRESS_STATUS)
+        case.write(clip + 100, model.ADDRESS_STATUS, 0)
+        case.read(clip + 100, model.ADDRESS_STATUS)
+        case.write(clip + 100, model.ADDRESS_STATUS, model.STATUS_OVERFLOW | model.STATUS_SATURATED)
+        case.read(clip + 100, model.ADDRESS_STATUS)
+        earliest = clip + 120
+
+    # an output that rounds to exactly 32767 clips nothing
+    place = next(cycle for cycle in range(earliest + 40, earliest + 44)
+                 if case.words_before(cycle) % 4 == LIMIT_PHASE)
+    case.shapes[place] = limit_bump(HIGH_LEVEL, LIMIT_PHASE)
+    case.read(earliest + 250, model.ADDRESS_STATUS)
+    earliest += 300
+
+    # nor does a level that rounds to exactly -32768, held for 100 outputs
+    # once the step to it has rung out
+    case.set_level(earliest, LIMIT_LEVEL)
+    case.allow_clips(earliest, earliest + 200)
+    case.write(earliest + 300, model.ADDRESS_STATUS, model.STATUS_SATURATED)
+    case.read(earliest + 300, model.ADDRESS_STATUS)
+    case.read(earliest + 720, model.ADDRESS_STATUS)
+    case.finish()
+    return case
+
+
+def saturation_reset():
+    case = LevelCase("saturation_reset", 3600, 12, LOW_LEVEL)
+    case.start(reset_cycles=160)
+    configure_in_reset(case, [(model.ADDRESS_DUMP, 0xFFFF)])
+    zero = case.first_word()
+    case.allow_clips(zero, zero + 250)
+    cycle = zero + 300
+    case.read(cycle, model.ADDRESS_STATUS)
+    case.write(cycle, model.ADDRESS_STATUS, model.STATUS_SATURATED)
+    case.read(cycle, model.ADDRESS_STATUS)
+
+    # rst_adc_n acts two edges after the request toggles, before either kit's
+    # pclk has sampled it, and the bit is still set; the read is the access in
+    # the first cycle after the reset
+    earliest = cycle + 60
+    clip = next(target for target in range(earliest + 150, earliest + 400)
+                if unseen_toggle(target, RESET_AFTER_TOGGLE))
+    case.place_clip(clip, earliest, LOW_LEVEL, LOW_BUMP)
+    toggle = clip + model.TOGGLE_DELAY
+    case.hold_reset(toggle + RESET_AFTER_TOGGLE - 2, toggle + 40)
+    release = toggle + 40
+    case.read(release, model.ADDRESS_STATUS)
+    zero = case.first_word(release - 1)
+    case.allow_clips(zero, zero + 250)
+    case.write(zero + 300, model.ADDRESS_STATUS, model.STATUS_SATURATED)
+    case.read(zero + 300, model.ADDRESS_STATUS)
+
+    # a clipped sample still in the rounding and delay stages when the reset
+    # acts two edges before it would reach the buffer sets nothing
+    earliest = zero + 360
+    clip = case.place_clip(earliest + 150, earliest, LOW_LEVEL, LOW_BUMP)[0]
+    case.cancel(clip)
+    case.hold_reset(clip - 4, clip + 36)
+    release = clip + 36
+    case.read(release, model.ADDRESS_STATUS)
+    zero = case.first_word(release - 1)
+    case.allow_clips(zero, zero + 250)
+    case.write(zero + 300, model.ADDRESS_STATUS, model.STATUS_SATURATED)
+    case.read(zero + 300, model.ADDRESS_STATUS)
+
+    # presetn acts on a set bit while a request is in flight, and then while
+    # a second clip waits behind one; the bit is cleared and both requests
+    # are lost, so the first access after the reset and a later one read 0
+    earliest = zero + 360
+    for bump, count in ((LOW_BUMP, 1), (LOW_PAIR, 2)):
+        first = case.place_clip(earliest + 150, earliest, LOW_LEVEL, LOW_BUMP)[0]
+        case.read(first + 100, model.ADDRESS_STATUS)
+        clips = case.place_clip(first + 250, first + 100, LOW_LEVEL, bump, count)
+        case.presetn(clips[-1], 0)
+        case.presetn(clips[-1] + 40, 1)
+        case.read(clips[-1] + 40, model.ADDRESS_STATUS)
+        case.read(clips[-1] + 200, model.ADDRESS_STATUS)
+        earliest = clips[-1] + 220
+
+    # a clip that reaches the buffer at the second clk_adc edge after presetn
+    # rises is lost, one at the third sets the bit
+    for edge in (2, 3):
+        for rise in range(earliest + 150, earliest + 400):
+            event = presetn_event_in(rise)
+            low = next(filter(None, map(presetn_event_in, range(rise - 40, rise - 80, -1))), None)
+            if event is not None and low is not None:
+                break
+        else:
+            raise model.ModelError("saturation_reset: no presetn pulse shared by both kits")
+        case.presetn(low, 0)
+        case.presetn(event, 1)
+        case.place_clip(rise + edge, earliest, LOW_LEVEL, LOW_BUMP)
+        case.read(rise + 120, model.ADDRESS_STATUS)
+        case.write(rise + 140, model.ADDRESS_STATUS, model.STATUS_SATURATED)
+        case.read(rise + 140, model.ADDRESS_STATUS)
+        earliest = rise + 160
+    case.finish()
+    return case
+
+
 SCENARIOS = {
     "workload": workload,
     "lms": lms,
@@ -660,6 +1036,8 @@
     "apb_reset": apb_reset,
     "fullscale": fullscale,
     "align": align,
+    "saturation": saturation,
+    "saturation_reset": saturation_reset,
 }
 
 
@@ -700,6 +1078,8 @@
 def case_files(case):
     result = case.run()
     case.check_presetn_clearance(result)
+    if isinstance(case, LevelCase):
+        case.check_clips(result)
     files = {
         f"{case.name}.stim": stim_text(result),
         f"{case.name}.out": out_text(result),
@@ -711,8 +1091,8 @@
 
 def summary(case, result):
     adc = result.adc
-    return (f"{case.name:13s} cycles {case.cycles:6d}  outputs {len(adc.transfers):5d}  "
-            f"drops {len(adc.drops):3d}  windows {len(adc.windows):3d}  "
+    return (f"{case.name:16s} cycles {case.cycles:6d}  outputs {len(adc.transfers):5d}  "
+            f"drops {len(adc.drops):3d}  clips {len(adc.clips):3d}  windows {len(adc.windows):3d}  "
             f"coef changes {len(adc.coefficients) - 1:3d}  accesses {sum(e.op not in 'LH' for e in case.events):3d}")
 
 
diff -ruN a/model/raisin_model.py b/model/raisin_model.py
--- a/model/raisin_model.py
+++ b/model/raisin_model.py
@@ -3,7 +3,9 @@
 The clk_adc side is stepped one rising edge at a time: dither source, delay
 line, combiner, correlators, dump windows, LMS, decimator and output buffer.
 The pclk side is timed separately for each kit's clock ratio, because the case
-files serve both and every expected value must hold for either.
+files serve both and every expected value must hold for either. SATURATED is
+stepped through its handshake edge by edge on both clocks, so a case can put
+a clear on the exact pclk edge of a set.
 """
 
 import dataclasses
@@ -23,7 +25,7 @@
 K_MAX = (1 << 46) - 1
 
 # register map
-ID_VALUE = 0x5244_0100
+ID_VALUE = 0x5244_0101
 ADDRESS_ID = 0x00
 ADDRESS_STEP = 0x04
 ADDRESS_DUMP = 0x08
@@ -33,6 +35,24 @@
 ADDRESS_COUPLING = 0x18
 ADDRESS_STATUS = 0x1C
 CONFIG_ADDRESSES = (ADDRESS_STEP, ADDRESS_DUMP, ADDRESS_DELAY, ADDRESS_FREEZE)
+STATUS_OVERFLOW = 1
+STATUS_SATURATED = 2
+
+# SATURATED handshake
+# A clipped sample that reaches the buffer at one of these edges around the
+# first clk_adc edge in reset may or may not set the bit, because the
+# specification counts it from when rst_adc_n falls and from when the reset
+# takes effect, while the buffer is cleared two edges after the fall.
+RESET_CLIP_WINDOW = (-2, 1)
+# Every crossing of the handshake must keep this far (clk_adc periods) from
+# the other clock's edge, or a read that depends on it is refused.
+CROSSING_MARGIN = 0.05
+# The bit is set at this pclk edge counted from the first one that samples
+# the request toggle: two synchronizer stages, the set pulse, the bit.
+SET_EDGES = 3
+# A clip is registered where it reaches the buffer and toggles the request
+# at the next clk_adc edge.
+TOGGLE_DELAY = 1
 
 
 @dataclasses.dataclass(frozen=True)
@@ -142,6 +162,11 @@
     return min(max((v + (1 << 19)) >> 20, -32768), 32767)
 
 
+def output_clipped(v):
+    """The saturator replaces the rounded value by a limit."""
+    return not -32768 <= (v + (1 << 19)) >> 20 <= 32767
+
+
 def lms_update(big_g, big_k, sum_gain, sum_coupling, bank):
     """G and K after a window, with the STEP and FREEZE that were active in it."""
     if bank.freeze:
@@ -175,6 +200,7 @@
         self.u = [0] * len(self.h2)
         self.s_count = 0
         self.u_count = 0
+        self.clipped = False
 
     def push(self, samples):
         """Take one valid word's four y values; return out[q] when completed."""
@@ -190,6 +216,7 @@
         if self.u_count % 2:
             return None
         v = sum(h * value for h, value in zip(self.h2, reversed(self.u)))
+        self.clipped = output_clipped(v)
         return round_output(v)
 
 
@@ -213,6 +240,7 @@
     arrivals: list
     boundaries: list
     windows: list
+    clips: list = dataclasses.field(default_factory=list)
 
 
 def active_edges(reset_inputs):
@@ -253,13 +281,15 @@
     loads = sorted(loads, key=lambda load: load.earliest)
     reset_inputs = [row[0] for row in stimulus]
     active = active_edges(reset_inputs)
-    result = AdcResult([], [], [(0, 1 << 16, 0)], [], [], [], [])
+    result = AdcResult([], [], [(0, 1 << 16, 0)], [], [], [], [], [])
 
     running = False
     g, c = 1 << 16, 0
     for cycle, row in enumerate(stimulus):
         _, valid, coarse_word, fine_word, ready = row
         if not active[cycle]:
+            if running:
+                check_reset_clips(result.clips, arrivals, start, cycle)
             if running or (g, c) != (1 << 16, 0):
                 running = False
                 if (g, c) != (1 << 16, 0):
@@ -311,11 +341,13 @@
         if buffer and ready:
             result.transfers.append((cycle, buffer.pop(0)))
         if n in arrivals:
+            out, clipped = arrivals.pop(n)
             result.arrivals.append(cycle)
+            if clipped:
+                result.clips.append(cycle)
             if len(buffer) < 2:
-                buffer.append(arrivals.pop(n))
+                buffer.append(out)
             else:
-                arrivals.pop(n)
                 result.drops.append(cycle)
 
         if not valid:
@@ -337,10 +369,20 @@
         fine_last = fine[3]
         out = decimator.push(samples)
         if out is not None:
-            arrivals[n + OUTPUT_LATENCY] = out
+            arrivals[n + OUTPUT_LATENCY] = (out, decimator.clipped)
     return result
 
 
+def check_reset_clips(clips, arrivals, start, cycle):
+    """Refuse a clipped sample that reaches the buffer too close to the edge at which a clk_adc reset acts."""
+    due = clips + [start + n for n, (_, clipped) in arrivals.items() if clipped]
+    low, high = RESET_CLIP_WINDOW
+    near = [t for t in due if cycle + low <= t <= cycle + high]
+    if near:
+        raise ModelError(f"a clipped sample reaches the buffer at cycle {near[0]}, "
+                         f"too close to the clk_adc reset at cycle {cycle}")
+
+
 # pclk side
 
 @dataclasses.dataclass
@@ -442,6 +484,89 @@
     return 0
 
 
+def saturation_history(clips, timeline, clears, cycles, merge_in_flight=False):
+    """SATURATED after every pclk edge before clk_adc cycle `cycles`, and the edges that set it.
+
+    `clips` are the edges where clipped samples reach the buffer. The clk_adc
+    side toggles its request TOGGLE_DELAY edges later, or keeps the clip
+    pending while the last request is unanswered. Each direction crosses two
+    flops, and the pclk side turns a difference of request and acknowledge
+    into a one-cycle set pulse. presetn holds the clk_adc side at zero from
+    the third edge after it falls to the third after it rises, so the fourth
+    edge after the rise is the first that can toggle, for a clip that reached
+    the buffer at the third.
+
+    With merge_in_flight, a clip that comes before the request in flight has
+    set the bit joins that request instead of waiting for the next one. The
+    specification allows both, so a read must come out the same either way.
+    """
+    if not clips:
+        edges = 0
+        while timeline.rise(edges) < cycles:
+            edges += 1
+        return [0] * edges, []
+    clip_edges = {clip + TOGGLE_DELAY for clip in clips}
+    clear_edges = set(clears)
+    request = pending = acknowledge_meta = acknowledge_seen = 0
+    request_meta = request_seen = acknowledge = pulse = bit = 0
+    answered = True
+    history, sets = [], []
+    k = 0
+    for cycle in range(cycles):
+        # pclk edges before this clk_adc edge
+        while timeline.rise(k) < cycle:
+            seen_before = request_seen
+            request_seen, request_meta = request_meta, request
+            if not timeline.active(k):
+                acknowledge = pulse = bit = 0
+            else:
+                if pulse:
+                    bit = 1
+                    sets.append(k)
+                    answered = True
+                elif k in clear_edges:
+                    bit = 0
+                pulse = int(seen_before != acknowledge)
+                acknowledge = seen_before
+            history.append(bit)
+            k += 1
+
+        live = timeline.presetn_at(cycle - 2) and timeline.presetn_at(cycle - 3)
+        idle = request == acknowledge_seen
+        acknowledge_seen, acknowledge_meta = acknowledge_meta, acknowledge
+        if not live:
+            request = pending = 0
+            answered = True
+        elif idle and (cycle in clip_edges or pending):
+            request ^= 1
+            pending = 0
+            answered = False
+        elif cycle in clip_edges and not (merge_in_flight and not answered):
+            pending = 1
+    return history, sets
+
+
+def check_saturation_bound(clips, sets, timeline, cycles):
+    """Every clip that no presetn reset cancels sets the bit within the specification's bound."""
+    margin = overflow_latency(timeline.ratio)
+    cancelled = []
+    low = None
+    for when, level in timeline.presetn_changes:
+        if level == 0 and low is None:
+            low = when
+        elif level == 1 and low is not None:
+            cancelled.append((low - margin, math.floor(when) + 4 - TOGGLE_DELAY))
+            low = None
+    if low is not None:
+        cancelled.append((low - margin, math.inf))
+    for clip in clips:
+        if clip + margin >= cycles or any(start <= clip < end for start, end in cancelled):
+            continue
+        if not any(clip < timeline.rise(k) <= clip + margin for k in sets):
+            raise ModelError(f"the clip at cycle {clip} sets SATURATED later than "
+                             f"8 * Tpclk + 16 * Tadc ({timeline.kit.name})")
+
+
 def coefficient_at(coefficient_lines, time):
     current = coefficient_lines[0]
     for line in coefficient_lines:
@@ -512,10 +637,32 @@
             intervals.append((low, math.inf))
         return intervals
 
+    def saturated_reads(self, events, timings, adc):
+        """SATURATED as every STATUS read returns it, by event index."""
+        clears = [timings[index].respond for index, event in enumerate(events)
+                  if index in timings and event.op == "W" and event.address == ADDRESS_STATUS
+                  and event.data & STATUS_SATURATED]
+        cycles = len(adc.dither)
+        history, sets = saturation_history(adc.clips, self.timeline, clears, cycles)
+        check_saturation_bound(adc.clips, sets, self.timeline, cycles)
+        merged, _ = saturation_history(adc.clips, self.timeline, clears, cycles, merge_in_flight=True)
+        reads = {}
+        for index, event in enumerate(events):
+            if index in timings and event.op == "R" and event.address == ADDRESS_STATUS:
+                edge = timings[index].respond
+                if edge > len(history):
+                    raise ModelError(f"STATUS read at cycle {event.cycle} ends after the stimulus")
+                if history[edge - 1] != merged[edge - 1]:
+                    raise ModelError(f"STATUS read at cycle {event.cycle} depends on whether a clip "
+                                     f"during a request in flight sets the bit again ({self.kit.name})")
+                reads[index] = history[edge - 1]
+        return reads
+
     def expect(self, events, timings, changes, adc):
         """Expected read data and error for every access."""
         timeline = self.timeline
         expectations = {}
+        saturated = self.saturated_reads(events, timings, adc)
         bank = RESET_BANK
         clears = list(self.presetn_intervals())
         gain_read = False
@@ -555,7 +702,7 @@
                 value = overflow_value(adc.drops, earlier, now, timeline.ratio)
                 if value is None:
                     raise ModelError(f"STATUS read at cycle {event.cycle} races a drop ({self.kit.name})")
-                expectations[index] = ReadExpectation("R", value, 0, wait)
+                expectations[index] = ReadExpectation("R", value | saturated[index] << 1, 0, wait)
         # COUPLING after GAIN: the c of the same coefficient line
         last_gain = None
         for edge, kind, index in changes:
@@ -617,6 +764,18 @@
             timings, _, _ = model.plan(events)
             shifted.append(timings)
 
+    # SATURATED must not depend on which of two nearly coincident edges comes first
+    for model, plan in zip(models, plans):
+        nominal = model.saturated_reads(events, plan[0], adc)
+        ratio = model.kit.ratio
+        for shift in (-CROSSING_MARGIN / ratio, CROSSING_MARGIN / ratio):
+            moved = PclkModel(model.kit, shift)
+            timings, _, _ = moved.plan(events)
+            for index, value in moved.saturated_reads(events, timings, adc).items():
+                if value != nominal[index]:
+                    raise ModelError(f"STATUS read at cycle {events[index].cycle} depends on edges within "
+                                     f"{CROSSING_MARGIN} of a clk_adc period ({model.kit.name})")
+
     expectations = []
     for index, event in enumerate(events):
         if event.op in "LH":
diff -ruN a/model/tests/test_cases.py b/model/tests/test_cases.py
--- a/model/tests/test_cases.py
+++ b/model/tests/test_cases.py
@@ -34,7 +34,7 @@
     path = tmp_path / "registers.apb"
     lines = path.read_text().splitlines()
     index = next(i for i, line in enumerate(lines) if " R 00 " in line)
-    lines[index] = lines[index].replace("52440100", "52440101")
+    lines[index] = lines[index].replace("52440101", "52440100")
     path.write_text("\n".join(lines) + "\n")
     run = generator("--check", "--output", tmp_path, "registers")
     assert run.returncode == 1
@@ -61,7 +61,7 @@
 def test_cycle_budget():
     lengths = {name: len(data_lines(gen_cases.CASES / f"{name}.stim")) for name in NAMES}
     print(lengths)
-    assert sum(lengths.values()) <= 80000
+    assert sum(lengths.values()) <= 90000
     assert 11000 <= lengths["workload"] <= 13000
 
 
@@ -89,7 +89,7 @@
 
 
 def test_scenarios_reach_their_corners():
-    results = {name: gen_cases.SCENARIOS[name]().run() for name in ("backpressure", "fullscale")}
+    results = {name: gen_cases.SCENARIOS[name]().run() for name in ("backpressure", "fullscale", "workload")}
     backpressure = results["backpressure"].adc
     assert backpressure.drops
     reads = [(e.address, x.data) for e, x in zip(results["backpressure"].events,
@@ -98,3 +98,10 @@
     assert {data for _, data in reads} == {0, 1}
     outputs = [data for _, data in results["fullscale"].transfers]
     assert 32767 in outputs and -32768 in outputs
+
+    # fullscale sets SATURATED and reads it cleared; workload never clips
+    for name, values in (("fullscale", {0, 2}), ("workload", {0})):
+        reads = [x.data for e, x in zip(results[name].events, results[name].expectations)
+                 if x is not None and x.op == "R" and e.address == model.ADDRESS_STATUS]
+        assert set(reads) == values
+    assert results["fullscale"].adc.clips and not results["workload"].adc.clips
diff -ruN a/model/tests/test_saturation.py b/model/tests/test_saturation.py
--- a/model/tests/test_saturation.py
+++ b/model/tests/test_saturation.py
@@ -0,0 +1,277 @@
+import math
+
+import pytest
+
+import gen_cases
+import raisin_model as model
+
+KIT_IDS = [kit.name for kit in model.KITS]
+
+
+def status_reads(result):
+    return [expectation.data for event, expectation in zip(result.events, result.expectations)
+            if expectation is not None and expectation.op == "R" and event.address == model.ADDRESS_STATUS]
+
+
+def respond_edges(result, kit):
+    pclk = model.PclkModel(kit)
+    timings, _, _ = pclk.plan(result.events)
+    return timings
+
+
+def powered_up(kit):
+    timeline = model.PclkTimeline(kit)
+    timeline.drive_presetn(0, 0)
+    timeline.drive_presetn(gen_cases.POWER_UP_PRESETN, 1)
+    return timeline
+
+
+def full_scale_run(ready, reset=None):
+    cycles = len(ready)
+    reset = reset or [0] * 4 + [1] * (cycles - 4)
+    word = model.join_word([31] * 4, [31] * 4)
+    return model.run_adc([(reset[c], 1, *word, ready[c]) for c in range(cycles)], [])
+
+
+# clk_adc side
+
+def test_clip_flag_at_the_limits():
+    lsb = 1 << 20
+    assert not model.output_clipped(32767 * lsb + lsb // 2 - 1)
+    assert model.output_clipped(32767 * lsb + lsb // 2)
+    assert not model.output_clipped(-32768 * lsb - lsb // 2)
+    assert model.output_clipped(-32768 * lsb - lsb // 2 - 1)
+
+
+def test_every_clip_counts_kept_or_dropped():
+    flowing = full_scale_run([1] * 600)
+    assert set(a for a in flowing.arrivals if a > 200) <= set(flowing.clips)
+    ready = [1] * 600
+    for cycle in range(300, 340):
+        ready[cycle] = 0
+    stalled = full_scale_run(ready)
+    assert stalled.drops and set(stalled.drops) <= set(stalled.clips)
+    assert stalled.clips == flowing.clips
+
+
+def test_clip_next_to_a_clk_adc_reset_is_refused():
+    clips = full_scale_run([1] * 600).clips
+    target = next(clip for clip in clips if clip > 300)
+    low, high = model.RESET_CLIP_WINDOW
+    for first_edge in range(target - high, target - low + 1):
+        reset = [0] * 4 + [1] * 596
+        for cycle in range(first_edge - 2, first_edge + 10):
+            reset[cycle] = 0
+        with pytest.raises(model.ModelError, match="too close to the clk_adc reset"):
+            full_scale_run([1] * 600, reset)
+
+    # a reset that lands well before the first clip is fine
+    reset = [0] * 4 + [1] * 596
+    for cycle in range(40, 50):
+        reset[cycle] = 0
+    assert full_scale_run([1] * 600, reset).clips
+
+
+# handshake
+
+@pytest.mark.parametrize("kit", model.KITS, ids=KIT_IDS)
+def test_isolated_clip_sets_within_the_bound(kit):
+    timeline = powered_up(kit)
+    for clip in range(300, 340):
+        history, sets = model.saturation_history([clip], timeline, [], 500)
+        first = timeline.first_rise_after(clip + model.TOGGLE_DELAY)
+        assert sets == [first + model.SET_EDGES]
+        assert history[sets[0] - 1] == 0 and history[sets[0]:] == [1] * (len(history) - sets[0])
+        assert timeline.rise(sets[0]) - clip <= model.overflow_latency(kit.ratio)
+
+
+@pytest.mark.parametrize("kit", model.KITS, ids=KIT_IDS)
+def test_set_wins_over_a_clear_on_its_edge(kit):
+    timeline = powered_up(kit)
+    _, (edge,) = model.saturation_history([301], timeline, [], 500)
+    for clear, after in ((edge - 2, 1), (edge - 1, 1), (edge, 1), (edge + 1, 0), (edge + 2, 0)):
+        history, _ = model.saturation_history([301], timeline, [clear], 500)
+        assert history[edge + 3] == after, clear - edge
+
+
+@pytest.mark.parametrize("kit", model.KITS, ids=KIT_IDS)
+def test_clips_behind_a_request_merge(kit):
+    timeline = powered_up(kit)
+    clips = list(range(300, 400, 4))
+    history, sets = model.saturation_history(clips, timeline, [], 700)
+    assert 1 < len(sets) < len(clips)
+    model.check_saturation_bound(clips, sets, timeline, 700)
+    cleared, _ = model.saturation_history(clips, timeline, [sets[-1] + 1], 700)
+    assert history[-1] == 1 and cleared[-1] == 0
+    with pytest.raises(model.ModelError, match="later than"):
+        model.check_saturation_bound(clips, sets[:1], timeline, 700)
+
+
+@pytest.mark.parametrize("kit", model.KITS, ids=KIT_IDS)
+def test_clip_behind_a_request_in_flight_is_left_open(kit):
+    timeline = powered_up(kit)
+    clips = [300, 304]
+    _, sets = model.saturation_history(clips, timeline, [], 600)
+    assert len(sets) == 2
+    held, _ = model.saturation_history(clips, timeline, [sets[0] + 1], 600)
+    merged, merged_sets = model.saturation_history(clips, timeline, [sets[0] + 1], 600, merge_in_flight=True)
+    assert held[-1] == 1 and merged[-1] == 0 and merged_sets == sets[:1]
+
+    # a read there is refused
+    pclk = model.PclkModel(kit)
+    pclk.timeline = timeline
+    events = [model.Access(0, "W", model.ADDRESS_STATUS, model.STATUS_SATURATED),
+              model.Access(0, "R", model.ADDRESS_STATUS)]
+    timings = {0: model.AccessTiming(sets[0], sets[0] + 1, 0),
+               1: model.AccessTiming(sets[1] + 2, sets[1] + 3, 0)}
+    adc = model.AdcResult([0] * 600, [], [], [], [], [], [], clips)
+    with pytest.raises(model.ModelError, match="request in flight"):
+        pclk.saturated_reads(events, timings, adc)
+
+
+@pytest.mark.parametrize("kit", model.KITS, ids=KIT_IDS)
+def test_presetn_loses_requests_until_the_fourth_edge(kit):
+    high = next(cycle for cycle in range(330, 360) if gen_cases.presetn_event_in(cycle) is not None)
+    timeline = powered_up(kit)
+    fall = timeline.drive_presetn(300, 0)
+    rise = timeline.drive_presetn(gen_cases.presetn_event_in(high), 1)
+    assert math.floor(rise) == high
+
+    # in flight at the fall, or waiting behind one
+    for clips in ([math.floor(fall) - 1], [math.floor(fall) - 5, math.floor(fall) - 1]):
+        history, sets = model.saturation_history(clips, timeline, [], 600)
+        assert history[-1] == 0
+        assert not [edge for edge in sets if timeline.rise(edge) > rise]
+
+    # a clip that reaches the buffer at the third clk_adc edge after the rise
+    # is the first that counts
+    for edge in (1, 2, 3, 4, 5):
+        history, sets = model.saturation_history([high + edge], timeline, [], 600)
+        assert history[-1] == (edge >= 3)
+
+
+# cases
+
+@pytest.fixture(scope="module")
+def saturation():
+    case = gen_cases.saturation()
+    return case, case.run()
+
+
+@pytest.fixture(scope="module")
+def saturation_reset():
+    case = gen_cases.saturation_reset()
+    return case, case.run()
+
+
+def test_saturation_reads(saturation):
+    _, result = saturation
+    assert status_reads(result) == [
+        2, 2, 0,                # start-up clips; a write of 1 to OVERFLOW leaves the bit
+        0, 0, 2, 0,             # reads at the set edge less 2, the set edge, plus 2
+        0, 2, 2, 0,             # less 1, plus 1, plus 3
+        0, 2, 0,                # clear 2 edges before the set
+        2, 2, 0,                # 1 before
+        0, 2, 2, 0,             # on the set edge: the set wins
+        0, 0, 0, 0,             # 1 after
+        0, 0, 0, 0, 0,          # 2 after
+        3, 2, 2, 0,             # dropped clip; OVERFLOW cleared alone, then both
+        3, 1, 1, 0,             # SATURATED cleared alone
+        0,                      # a peak of exactly 32767
+        0, 0,                   # a level of exactly -32768
+    ]
+
+
+@pytest.mark.parametrize("kit", model.KITS, ids=KIT_IDS)
+def test_saturation_sweeps_cover_the_set_edge(saturation, kit):
+    case, result = saturation
+    timings = respond_edges(result, kit)
+    timeline = powered_up(kit)
+    clips = [clip for clip in case.placed if clip > case.first_word() + 300][:7]
+    reads, clears = set(), []
+    for clip, following in zip(clips, clips[1:] + [math.inf]):
+        _, (edge,) = model.saturation_history([clip], timeline, [], clip + 200)
+        for index, event in enumerate(result.events):
+            if event.address != model.ADDRESS_STATUS or index not in timings:
+                continue
+            respond = timings[index].respond - edge
+            if clip < timeline.rise(timings[index].respond) < following and -3 < respond < 4:
+                if event.op == "R":
+                    reads.add(respond)
+                elif event.op == "W":
+                    clears.append(respond)
+    assert reads >= {-2, -1, 0, 1, 2, 3}
+    assert sorted(clears) == [-2, -1, 0, 1, 2]
+
+
+def test_saturation_corners(saturation):
+    case, result = saturation
+    assert len(result.adc.drops) == 4 and len(set(result.adc.drops) & set(result.adc.clips)) == 2
+
+    # the limits are reached and clip nothing
+    reads = [event.cycle for event in result.events if event.op == "R" and event.address == model.ADDRESS_STATUS]
+    peak_read, clear_read, hold_read = reads[-3:]
+    window = [data for cycle, data in result.transfers if peak_read - 250 < cycle < peak_read]
+    assert 32767 in window
+    held = [data for cycle, data in result.transfers if clear_read < cycle < hold_read]
+    assert len(held) >= 100 and set(held) == {-32768}
+    assert not [clip for clip in result.adc.clips if peak_read - 250 < clip < hold_read and clip > clear_read - 100]
+
+
+def test_saturation_reset_reads(saturation_reset):
+    _, result = saturation_reset
+    assert status_reads(result) == [
+        2, 0,                   # start-up clips
+        2, 0,                   # rst_adc_n with a request in flight, read at the release
+        0, 0,                   # rst_adc_n with a clip in the delay stages
+        2, 0, 0,                # presetn on a set bit with a request in flight, first access and later
+        2, 0, 0,                # presetn with a second clip waiting
+        0, 0,                   # a clip at the second edge after the presetn rise
+        2, 0,                   # at the third
+    ]
+
+
+def test_saturation_reset_timing(saturation_reset):
+    case, result = saturation_reset
+    assert case.cancelled and not set(case.cancelled) & set(result.adc.clips)
+
+    # the reads after the resets in traffic start in their first cycle
+    events = result.events
+    releases = [index for index, event in enumerate(events) if event.op == "H"][1:3]
+    for index in releases:
+        assert events[index + 1].op == "R" and events[index + 1].cycle == events[index].cycle
+    adc_releases = [cycle for cycle in range(1, case.cycles) if case.reset[cycle] and not case.reset[cycle - 1]]
+    first_reads = {event.cycle for event in events if event.op == "R"}
+    assert len(adc_releases) == 3 and set(adc_releases[1:]) <= first_reads
+
+
+def test_near_coincident_crossing_is_refused():
+    # On IHP the pclk edges drift toward the clk_adc edges; a clip right next
+    # to one, read on successive edges, must be refused.
+    ihp = model.PclkTimeline(model.KITS[1])
+    toggle = next(cycle for cycle in range(1500, 4000)
+                  if abs(ihp.rise(ihp.first_rise_after(cycle) - 1) - cycle) < model.CROSSING_MARGIN)
+    target = toggle - model.TOGGLE_DELAY
+
+    def case_with_clip(clip):
+        case = gen_cases.LevelCase("near", clip + 400, 1, gen_cases.HIGH_LEVEL)
+        case.start(reset_cycles=160)
+        gen_cases.configure_in_reset(case, [(model.ADDRESS_DUMP, 0xFFFF)])
+        case.allow_clips(case.first_word(), case.first_word() + 250)
+        case.write(clip - 100, model.ADDRESS_STATUS, model.STATUS_SATURATED)
+        case.place_clip(clip, clip - 150, gen_cases.HIGH_LEVEL, gen_cases.HIGH_BUMP)
+
+        # reads on the IHP set edge and two edges either side
+        _, (edge,) = model.saturation_history([clip], powered_up(model.KITS[1]), [], clip + 200)
+        start = math.ceil(ihp.rise(edge - model.SET_EDGES - 1) + 0.5)
+        for _ in range(3):
+            case.read(start, model.ADDRESS_STATUS)
+        case.finish()
+        return case
+
+    with pytest.raises(model.ModelError, match="within"):
+        case_with_clip(target).run()
+    clear = next(cycle for cycle in range(target + 20, target + 200)
+                 if gen_cases.clear_of_pclk(cycle + model.TOGGLE_DELAY))
+    result = case_with_clip(clear).run()
+    assert {0, 2} <= set(status_reads(result))
