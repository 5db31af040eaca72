"""Bit-exact reference model of Raisin-DEC.

The clk_adc side is stepped one rising edge at a time: dither source, delay
line, combiner, correlators, dump windows, LMS, decimator and output buffer.
The pclk side is timed separately for each kit's clock ratio, because the case
files serve both and every expected value must hold for either.
"""

import dataclasses
import math
import pathlib
import re

ROOT = pathlib.Path(__file__).resolve().parent.parent
COEFFICIENT_PACKAGE = ROOT / "rtl" / "dec_coef_pkg.sv"

H4 = (1, 4, 10, 20, 31, 40, 44, 40, 31, 20, 10, 4, 1)
OUTPUT_LATENCY = 26
SWITCH_LATENCY = 12
G_RESET = 1 << 47
G_MAX = (1 << 49) - 1
K_MIN = -(1 << 46)
K_MAX = (1 << 46) - 1

# register map
ID_VALUE = 0x5244_0100
ADDRESS_ID = 0x00
ADDRESS_STEP = 0x04
ADDRESS_DUMP = 0x08
ADDRESS_DELAY = 0x0C
ADDRESS_FREEZE = 0x10
ADDRESS_GAIN = 0x14
ADDRESS_COUPLING = 0x18
ADDRESS_STATUS = 0x1C
CONFIG_ADDRESSES = (ADDRESS_STEP, ADDRESS_DUMP, ADDRESS_DELAY, ADDRESS_FREEZE)


@dataclasses.dataclass(frozen=True)
class Bank:
    step: int = 10
    dump: int = 4095
    delay: int = 4
    freeze: int = 0

    def write(self, address, data):
        if address == ADDRESS_STEP:
            return dataclasses.replace(self, step=data & 0x1F)
        if address == ADDRESS_DUMP:
            return dataclasses.replace(self, dump=max(data & 0xFFFF, 255))
        if address == ADDRESS_DELAY:
            return dataclasses.replace(self, delay=data & 0xF)
        if address == ADDRESS_FREEZE:
            return dataclasses.replace(self, freeze=data & 1)
        return self

    def read(self, address):
        return {ADDRESS_STEP: self.step, ADDRESS_DUMP: self.dump,
                ADDRESS_DELAY: self.delay, ADDRESS_FREEZE: self.freeze}[address]


RESET_BANK = Bank()


@dataclasses.dataclass(frozen=True)
class Kit:
    name: str
    adc_ns: float
    pclk_ns: float

    @property
    def ratio(self):
        return self.pclk_ns / self.adc_ns


KITS = (Kit("asap7", 0.8333, 5.0), Kit("ihp", 5.5555, 20.0))
PCLK_PHASE = 0.37


class ModelError(Exception):
    """A case asks for something whose outcome the specification leaves open."""


# Coefficients

def read_coefficient_package(path=COEFFICIENT_PACKAGE):
    """Tap lists keyed by ("hb1", 23) and ("hb2", taps), from the RTL package."""
    text = pathlib.Path(path).read_text()
    filters = {}
    hb1 = re.search(r"function automatic logic signed \[17:0\] hb1_coef.*?endfunction", text, re.S)
    filters[("hb1", 23)] = parse_cases(hb1.group(0), 23)
    hb2 = re.search(r"function automatic logic signed \[17:0\] hb2_coef.*?endfunction", text, re.S)
    for block in re.finditer(r"^\s+(\d+):\s*\n\s+case \(k\)(.*?)endcase", hb2.group(0), re.S | re.M):
        taps = int(block.group(1))
        filters[("hb2", taps)] = parse_cases(block.group(2), taps)
    return filters


def parse_cases(text, taps):
    coefficients = [0] * taps
    for labels, sign, value in re.findall(r"^\s*([\d, ]+): value = (-?)18'sd(\d+);", text, re.M):
        for label in labels.split(","):
            coefficients[int(label)] = -int(value) if sign else int(value)
    return coefficients


_coefficient_cache = {}


def coefficients(name, taps):
    if not _coefficient_cache:
        _coefficient_cache.update(read_coefficient_package())
    return _coefficient_cache[(name, taps)]


# Arithmetic

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def split_word(coarse_word, fine_word):
    coarse = [(coarse_word >> (5 * i)) & 0x1F for i in range(4)]
    fine = [to_signed(fine_word >> (6 * i), 6) for i in range(4)]
    return coarse, fine


def join_word(coarse, fine):
    coarse_word = sum((value & 0x1F) << (5 * i) for i, value in enumerate(coarse))
    fine_word = sum((value & 0x3F) << (6 * i) for i, value in enumerate(fine))
    return coarse_word, fine_word


def combine(coarse, fine, fine_prev, dither, g, c):
    product = g * fine
    coupling = c * fine_prev
    total = product - 2 * coupling
    return (coarse - 16) * 4096 + (total >> 8) - (2 * dither - 1) * 2048


def round_output(v):
    return min(max((v + (1 << 19)) >> 20, -32768), 32767)


def lms_update(big_g, big_k, sum_gain, sum_coupling, bank):
    """G and K after a window, with the STEP and FREEZE that were active in it."""
    if bank.freeze:
        return big_g, big_k
    big_g = min(max(big_g - (sum_gain << (31 - bank.step)), 0), G_MAX)
    big_k = min(max(big_k + (sum_coupling << (31 - bank.step)), K_MIN), K_MAX)
    return big_g, big_k


class Prbs:
    """x^23 + x^18 + 1, four bits per clock, sample 0 first."""

    def __init__(self):
        self.state = (1 << 23) - 1

    def step(self):
        word = 0
        for i in range(4):
            bit = ((self.state >> 22) ^ (self.state >> 17)) & 1
            self.state = ((self.state << 1) | bit) & ((1 << 23) - 1)
            word |= bit << i
        return word


class Decimator:
    def __init__(self, hb2_taps=47):
        self.h1 = coefficients("hb1", 23)
        self.h2 = coefficients("hb2", hb2_taps)
        self.x = [0] * len(H4)
        self.s = [0] * len(self.h1)
        self.u = [0] * len(self.h2)
        self.s_count = 0
        self.u_count = 0

    def push(self, samples):
        """Take one valid word's four y values; return out[q] when completed."""
        self.x = self.x[4:] + list(samples)
        s = sum(h * x for h, x in zip(H4, reversed(self.x))) >> 6
        self.s = self.s[1:] + [s]
        self.s_count += 1
        if self.s_count % 2:
            return None
        u = sum(h * value for h, value in zip(self.h1, reversed(self.s))) >> 17
        self.u = self.u[1:] + [u]
        self.u_count += 1
        if self.u_count % 2:
            return None
        v = sum(h * value for h, value in zip(self.h2, reversed(self.u)))
        return round_output(v)


# clk_adc side

@dataclasses.dataclass
class Load:
    """The loaded bank takes `bank` at some edge from `earliest` to `latest`."""
    earliest: float
    latest: float
    bank: Bank
    source: str


@dataclasses.dataclass
class AdcResult:
    dither: list
    transfers: list
    coefficients: list
    drops: list
    arrivals: list
    boundaries: list
    windows: list


def active_edges(reset_inputs):
    """Edge c is active when rst_adc_n was sampled high at edge c - 2."""
    return [c >= 2 and bool(reset_inputs[c - 2]) for c in range(len(reset_inputs))]


def dither_words(reset_inputs):
    """mod_dither after every edge, from the reset pattern alone."""
    active = active_edges(reset_inputs)
    prbs = None
    words = []
    for c, is_active in enumerate(active):
        if not is_active:
            prbs = None
            words.append(0)
            continue
        if prbs is None:
            prbs = Prbs()
        word = prbs.step()
        words.append(word if reset_inputs[c - 1] else 0)
    return words


def loaded_bank_at(loads, time, strict):
    """The loaded bank at a clk_adc edge; with strict, refuse an edge that a load may straddle."""
    bank = RESET_BANK
    for load in loads:
        if load.latest < time:
            bank = load.bank
        elif load.earliest <= time and strict and load.bank != bank:
            raise ModelError(f"{load.source} may or may not reach the edge at cycle {time}")
    return bank


def run_adc(stimulus, loads, hb2_taps=47):
    """Step every clk_adc edge. stimulus rows: (rst_adc_n, valid, coarse_word, fine_word, ready)."""
    loads = sorted(loads, key=lambda load: load.earliest)
    reset_inputs = [row[0] for row in stimulus]
    active = active_edges(reset_inputs)
    result = AdcResult([], [], [(0, 1 << 16, 0)], [], [], [], [])

    running = False
    g, c = 1 << 16, 0
    for cycle, row in enumerate(stimulus):
        _, valid, coarse_word, fine_word, ready = row
        if not active[cycle]:
            if running or (g, c) != (1 << 16, 0):
                running = False
                if (g, c) != (1 << 16, 0):
                    g, c = 1 << 16, 0
                    result.coefficients.append((cycle, g, c))
            result.dither.append(0)
            continue

        if not running:
            running = True
            start = cycle
            prbs = Prbs()
            history = []
            big_g, big_k = G_RESET, 0
            pending = None
            fine_last = 0
            decimator = Decimator(hb2_taps)
            arrivals = {}
            buffer = []
            next_boundary = 0
            bank = RESET_BANK
            sum_gain = sum_coupling = 0
        n = cycle - start

        # dump boundary
        if n == next_boundary:
            if n > 0:
                big_g, big_k = lms_update(big_g, big_k, sum_gain, sum_coupling, bank)
                pending = (n + SWITCH_LATENCY, big_g >> 31, big_k >> 31)
                result.windows.append((cycle, sum_gain, sum_coupling))
            bank = loaded_bank_at(loads, cycle, strict=True)
            next_boundary = n + bank.dump + 1
            sum_gain = sum_coupling = 0
            result.boundaries.append((cycle, bank))

        # coefficient switch-over
        if pending is not None and pending[0] == n:
            if (pending[1], pending[2]) != (g, c):
                g, c = pending[1], pending[2]
                result.coefficients.append((cycle, g, c))
            pending = None

        # dither source and delay line
        word = prbs.step()
        history.append(word)
        result.dither.append(word if reset_inputs[cycle - 1] else 0)

        # output buffer
        if buffer and ready:
            result.transfers.append((cycle, buffer.pop(0)))
        if n in arrivals:
            result.arrivals.append(cycle)
            if len(buffer) < 2:
                buffer.append(arrivals.pop(n))
            else:
                arrivals.pop(n)
                result.drops.append(cycle)

        if not valid:
            continue

        # combiner, correlator terms, decimator
        coarse, fine = split_word(coarse_word, fine_word)
        dither = history[n - bank.delay] if n >= bank.delay else 0
        samples = []
        fine_prev = fine_last
        for i in range(4):
            d = (dither >> i) & 1
            y = combine(coarse[i], fine[i], fine_prev, d, g, c)
            y16 = y >> 4
            sum_gain += y16 if d else -y16
            sum_coupling += fine_prev * y16
            samples.append(y)
            fine_prev = fine[i]
        fine_last = fine[3]
        out = decimator.push(samples)
        if out is not None:
            arrivals[n + OUTPUT_LATENCY] = out
    return result


# pclk side

@dataclasses.dataclass
class Access:
    cycle: int
    op: str
    address: int = 0
    data: int = 0


@dataclasses.dataclass
class AccessTiming:
    start: int      # pclk edge after which the setup phase begins
    respond: int    # pclk edge at which the slave answers (and a write lands)
    wait: int


class PclkTimeline:
    """pclk edges and the pclk-domain reset for one kit, in clk_adc cycles."""

    def __init__(self, kit, phase_shift=0.0):
        self.kit = kit
        self.ratio = kit.ratio
        self.phase = PCLK_PHASE + phase_shift
        self.presetn_changes = []   # (time, level)

    def rise(self, k):
        return (self.phase + k) * self.ratio

    def fall(self, k):
        return (self.phase + k + 0.5) * self.ratio

    def first_rise_after(self, time):
        return max(0, math.floor(time / self.ratio - self.phase) + 1)

    def first_fall_after(self, time):
        return max(0, math.floor(time / self.ratio - self.phase - 0.5) + 1)

    def drive_presetn(self, cycle, level):
        when = self.fall(self.first_fall_after(cycle))
        self.presetn_changes.append((when, level))
        return when

    def presetn_at(self, time):
        level = 0
        for when, value in self.presetn_changes:
            if when < time:
                level = value
        return level

    def active(self, k):
        return k >= 2 and bool(self.presetn_at(self.rise(k - 2)))

    def reset_edge_after(self, when):
        """First pclk edge whose logic is in reset after presetn falls at `when`."""
        return self.first_rise_after(when) + 2


def time_access(timeline, access, previous_end):
    start = max(timeline.first_rise_after(access.cycle), previous_end)
    respond = start + 1

    # apb_pready is masked by the reset flag after the edge, so an answer
    # given at the last active edge is lost and comes again after release
    while not (timeline.active(respond) and timeline.active(respond + 1)):
        respond += 1
        if respond > start + 1_000_000:
            raise ModelError(f"access at cycle {access.cycle} is never answered")
    return AccessTiming(start, respond, respond - start - 1)


@dataclasses.dataclass
class ReadExpectation:
    op: str
    data: int
    err: int
    wait: object


def overflow_latency(ratio):
    """A drop reaches OVERFLOW within this many clk_adc cycles, merged requests included."""
    return 8 * ratio + 16


def overflow_value(drops, clears, read_time, ratio):
    """OVERFLOW at read_time, or None when the timing leaves it open."""
    margin = overflow_latency(ratio)
    last_clear = max((end for start, end in clears if start < read_time), default=None)
    if last_clear is not None and last_clear >= read_time:
        return 0
    floor = last_clear + margin if last_clear is not None else -math.inf
    if any(floor <= drop and drop + margin < read_time for drop in drops):
        return 1
    for drop in drops:
        if drop >= read_time:
            continue
        if not any(start >= drop + margin and start < read_time for start, _ in clears):
            return None
    return 0


def coefficient_at(coefficient_lines, time):
    current = coefficient_lines[0]
    for line in coefficient_lines:
        if line[0] <= time:
            current = line
    return current


class PclkModel:
    """Register bus seen through one kit's clock ratio."""

    def __init__(self, kit, phase_shift=0.0):
        self.timeline = PclkTimeline(kit, phase_shift)
        self.kit = kit

    def plan(self, events):
        """Time every event; return access timings, clk_adc loads and the pclk-side order."""
        timeline = self.timeline
        timings = {}
        loads = []
        previous_end = 0
        bank = RESET_BANK
        resets = []
        for event in events:
            if event.op in "LH":
                when = timeline.drive_presetn(event.cycle, 1 if event.op == "H" else 0)
                if event.op == "L":
                    clk_edge = math.floor(when) + 2
                    loads.append(Load(clk_edge, clk_edge, RESET_BANK, f"presetn at cycle {event.cycle}"))
                    resets.append(when)
        for index, event in enumerate(events):
            if event.op in "LH":
                continue
            timing = time_access(timeline, event, previous_end)
            previous_end = timing.respond + 1
            timings[index] = timing

        # pclk bank in edge order, with the presetn resets placed between accesses
        changes = sorted(
            [(timings[i].respond, "access", i) for i in timings]
            + [(timeline.reset_edge_after(when), "reset", None) for when in resets])
        for edge, kind, index in changes:
            if kind == "reset":
                bank = RESET_BANK
                continue
            event = events[index]
            if event.op == "W" and event.address in CONFIG_ADDRESSES and address_valid(event.address):
                bank = bank.write(event.address, event.data)
                end = timeline.rise(timings[index].respond + 1)
                loads.append(Load(timeline.rise(timings[index].respond),
                                  end + 4 * timeline.ratio + 16, bank,
                                  f"write at cycle {event.cycle}"))
        return timings, loads, changes

    def presetn_intervals(self):
        """Spans in which OVERFLOW is held clear by presetn."""
        timeline = self.timeline
        intervals = []
        low = None
        for when, level in timeline.presetn_changes:
            if level == 0 and low is None:
                low = when
            elif level == 1 and low is not None:
                k = timeline.first_rise_after(when) + 2
                intervals.append((low, timeline.rise(k)))
                low = None
        if low is not None:
            intervals.append((low, math.inf))
        return intervals

    def expect(self, events, timings, changes, adc):
        """Expected read data and error for every access."""
        timeline = self.timeline
        expectations = {}
        bank = RESET_BANK
        clears = list(self.presetn_intervals())
        gain_read = False
        for edge, kind, index in changes:
            if kind == "reset":
                bank = RESET_BANK
                gain_read = False
                continue
            event = events[index]
            now = timeline.rise(edge)
            wait = timings[index].wait
            if not address_valid(event.address):
                expectations[index] = ReadExpectation(event.op, event.data if event.op == "W" else 0, 1, wait)
                continue
            if event.op == "W":
                if event.address in CONFIG_ADDRESSES:
                    bank = bank.write(event.address, event.data)
                elif event.address == ADDRESS_STATUS and event.data & 1:
                    clears.append((now, now))
                expectations[index] = ReadExpectation("W", event.data, 0, wait)
                continue
            if event.address == ADDRESS_ID:
                expectations[index] = ReadExpectation("R", ID_VALUE, 0, wait)
            elif event.address in CONFIG_ADDRESSES:
                expectations[index] = ReadExpectation("R", bank.read(event.address), 0, wait)
            elif event.address == ADDRESS_GAIN:
                _, g, _ = coefficient_at(adc.coefficients, now)
                gain_read = True
                expectations[index] = ReadExpectation("G", g, 0, wait)
            elif event.address == ADDRESS_COUPLING:
                if gain_read:
                    expectations[index] = ReadExpectation("C", None, 0, wait)
                else:
                    expectations[index] = ReadExpectation("R", 0, 0, wait)
            elif event.address == ADDRESS_STATUS:
                earlier = [clear for clear in clears if clear[0] < now]
                value = overflow_value(adc.drops, earlier, now, timeline.ratio)
                if value is None:
                    raise ModelError(f"STATUS read at cycle {event.cycle} races a drop ({self.kit.name})")
                expectations[index] = ReadExpectation("R", value, 0, wait)
        # COUPLING after GAIN: the c of the same coefficient line
        last_gain = None
        for edge, kind, index in changes:
            if kind == "reset":
                last_gain = None
                continue
            expectation = expectations[index]
            if expectation.op == "G":
                last_gain = coefficient_at(adc.coefficients, timeline.rise(edge))
            elif expectation.op == "C":
                expectation.data = to_signed(last_gain[2], 16) & 0xFFFF_FFFF
        return expectations


def address_valid(address):
    return address & 3 == 0 and address <= ADDRESS_STATUS


# whole block

@dataclasses.dataclass
class CaseResult:
    stimulus: list
    dither: list
    transfers: list
    coefficients: list
    events: list
    expectations: list
    adc: AdcResult


def merge_loads(per_kit_loads):
    """One load per event, spanning every kit's timing."""
    merged = []
    for group in zip(*per_kit_loads):
        merged.append(Load(min(load.earliest for load in group),
                           max(load.latest for load in group),
                           group[0].bank, group[0].source))
    return merged


def simulate(stimulus, events, hb2_taps=47, check_phase=0.02):
    """Run a whole case. events: Access list (ops L, H, W, R) in cycle order."""
    models = [PclkModel(kit) for kit in KITS]
    plans = [model.plan(events) for model in models]
    for plan in plans:
        if len(plan[1]) != len(plans[0][1]) or any(
                a.bank != b.bank for a, b in zip(plan[1], plans[0][1])):
            raise ModelError("the kits load different banks")
    loads = merge_loads([plan[1] for plan in plans])
    adc = run_adc(stimulus, loads, hb2_taps)
    per_kit = [model.expect(events, plan[0], plan[2], adc) for model, plan in zip(models, plans)]

    # a wait count is only given where a small phase shift leaves it unchanged
    shifted = []
    for shift in (-check_phase, check_phase):
        for kit in KITS:
            model = PclkModel(kit, shift)
            timings, _, _ = model.plan(events)
            shifted.append(timings)

    expectations = []
    for index, event in enumerate(events):
        if event.op in "LH":
            expectations.append(None)
            continue
        first = per_kit[0][index]
        for other in per_kit[1:]:
            if (other[index].op, other[index].err) != (first.op, first.err):
                raise ModelError(f"access at cycle {event.cycle} differs between kits")
            if first.op in ("R", "W") and other[index].data != first.data:
                raise ModelError(f"read at cycle {event.cycle} differs between kits")
        waits = {kit_result[index].wait for kit_result in per_kit}
        waits |= {timings[index].wait for timings in shifted}
        wait = waits.pop() if len(waits) == 1 else None
        expectations.append(ReadExpectation(first.op, first.data, first.err, wait))
    return CaseResult(stimulus, adc.dither, adc.transfers, adc.coefficients, events, expectations, adc)
