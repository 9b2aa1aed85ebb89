#!/usr/bin/env python3
"""Writes the testbench vectors of Ymir-EC into tests/cases/."""

import argparse
import os
import random
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ymir_model import (  # noqa: E402
    ALLOC_DELAY, AmbiguityError, HYSTERESIS_RESET, LANES, MAX_LAG, OFFSET_INDEX_MAX, REFERENCES, TAPS,
    WINDOWS, Top, read_segments, sat,
)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COMMAND = "python3 model/gen_cases.py"
MAGIC = 0x59EC
MAX_TOKENS = 1 << 18

OP_HEAD = 0x1
OP_CYCLE = 0x2
OP_IDLE = 0x3
OP_REG = 0x4
OP_BGREG = 0x5
OP_REGRESET = 0x6
OP_RESET_ACCESS = 0x7
OP_FIGURE = 0x8
OP_END = 0xF

REG_CYCLES = 200
PAUSE = 64


def lane_addr(lane, offset):
    return 0x100 * (lane + 1) + offset


def error_value(y):
    return sat((y + 8) >> 4, 8)


# strobe patterns

def check_strobes(cycles):
    for a, b in zip(cycles, cycles[1:]):
        assert b - a >= 2, "strobes in consecutive cycles"
    for i in range(len(cycles) - 4):
        assert cycles[i + 4] - cycles[i] >= 9, "five strobes in nine cycles"


def steady(start, count, phase=0):
    gaps = [2, 2, 2, 3]
    cycles = []
    t = start
    for i in range(count):
        cycles.append(t)
        t += gaps[(i + phase) % 4]
    return cycles


def random_gaps(rng, start, count, long_gap=0.0):
    cycles = [start]
    gaps = []
    while len(cycles) < count:
        if rng.random() < long_gap:
            gap = rng.choice([4, 5, 6, 7, 9, 13, 20, 40])
        else:
            gap = rng.choice([2, 3])
        if len(gaps) >= 3 and sum(gaps[-3:]) + gap < 9:
            gap = 9 - sum(gaps[-3:])
        gaps.append(gap)
        cycles.append(cycles[-1] + gap)
    return cycles


def gap_orders():
    orders = []
    for code in range(16):
        gaps = tuple(2 + ((code >> i) & 1) for i in range(4))
        if sum(gaps) >= 9:
            orders.append(gaps)
    return orders


def covering_gaps(rng, start, rounds):
    """Strobe cycles in which every allowed order of four gaps of 2 and 3 meets
    every symbol phase modulo 8 at least `rounds` times."""
    orders = gap_orders()
    seen = {}
    cycles = [start]
    gaps = []
    target = len(orders) * 8

    def legal(gap):
        return len(gaps) < 3 or sum(gaps[-3:]) + gap >= 9

    while len([v for v in seen.values() if v >= rounds]) < target:
        choices = [g for g in (2, 3) if legal(g)]
        best = None
        for gap in choices:
            if len(gaps) >= 3:
                key = (tuple(gaps[-3:]) + (gap,), (len(cycles) - 4) % 8)
                score = seen.get(key, 0)
            else:
                score = 0
            score += rng.random() * 0.5
            if best is None or score < best[0]:
                best = (score, gap)
        gap = best[1]
        gaps.append(gap)
        cycles.append(cycles[-1] + gap)
        if len(gaps) >= 4:
            key = (tuple(gaps[-4:]), (len(cycles) - 5) % 8)
            seen[key] = seen.get(key, 0) + 1
    return cycles, seen


# channel

class Channel:
    """Sparse echo and NEXT response at delays 32 to 487 plus a little noise."""

    def __init__(self, rng, clusters, noise=2):
        self.rng = rng
        self.clusters = clusters
        self.noise = noise
        self.symbols = [[] for _ in range(2)]
        self.override = None

    @staticmethod
    def make(rng, places, amplitude=(80, 200), noise=2):
        clusters = []
        for lane_places in places:
            lane = []
            for place in lane_places:
                q, idx = place[:2]
                size = place[2] if len(place) > 2 else rng.randint(*amplitude)
                peak = size * rng.choice([-1, 1])
                shape = [1.0, 0.8, -0.55, 0.4, 0.3, -0.2, 0.15, 0.1]
                rng.shuffle(shape)
                taps = [int(round(peak * v)) for v in shape]
                lane.append((q, idx, taps))
            clusters.append(lane)
        return Channel(rng, clusters, noise)

    def next_refs(self, port):
        if self.override is not None:
            refs = self.override(port, len(self.symbols[port]))
        else:
            refs = tuple(self.rng.randint(-32, 31) for _ in range(REFERENCES))
        self.symbols[port].append(refs)
        return refs

    def rx(self, lane):
        port = lane // 4
        history = self.symbols[port]
        k = len(history) - 1
        total = 0
        for q, idx, taps in self.clusters[lane]:
            d = 32 + 8 * idx
            for j, c in enumerate(taps):
                if k - d - j >= 0:
                    total += c * history[k - d - j][q]
        noise = self.rng.randint(-self.noise, self.noise) if self.noise else 0
        return sat(((total + 64) >> 7) + noise, 10)


# error return policies

class PinDelay:
    """Error returned a number of cycles after its output at the pins."""

    def __init__(self, rng, delays):
        self.rng = rng
        self.delays = delays

    def target(self, case, lane, j):
        low, high = self.delays[lane]
        return case.sample_cycle(lane, j) + 4 + self.rng.randint(low, high)


class LagPolicy:
    """Error returned with a chosen lag in a random cycle of that lag's interval."""

    def __init__(self, rng, lags):
        self.rng = rng
        self.lags = lags

    def target(self, case, lane, j):
        lag = self.lags(lane, j) if callable(self.lags) else self.lags[lane]
        first = case.sample_cycle(lane, j + lag)
        if first is None:
            return case.sample_cycle(lane, j) + 1
        last = case.sample_cycle(lane, j + lag + 1)
        if last is None:
            return first + 1 + self.rng.randint(0, 2)
        return self.rng.randint(first + 1, last)


class NoErrors:
    def target(self, case, lane, j):
        return None


class LanePolicies:
    def __init__(self, policies):
        self.policies = policies

    def target(self, case, lane, j):
        return self.policies[lane].target(case, lane, j)


class Case:
    def __init__(self, name, segments, seed, channel, strict=True):
        self.name = name
        self.segments = segments
        self.top = Top(segments, strict)
        self.rng = random.Random(seed)
        self.channel = channel
        self.tokens = []
        self.t = 0
        self.last = -1
        self.budget = 0
        self.fifo = [deque() for _ in range(LANES)]
        self.samples = [[] for _ in range(2)]
        self.outputs = [[] for _ in range(LANES)]
        self.answered = [0] * LANES
        self.targets = [dict() for _ in range(LANES)]
        self.err_cycles = [deque(maxlen=4) for _ in range(LANES)]
        self.forced = [deque() for _ in range(LANES)]
        self.policy = NoErrors()
        self.stats = {"lag": {}, "phase": {}, "strobes": 0, "errors": 0, "reads": 0, "cycles": 0,
                      "discarded": []}
        self.scratch_choices = None
        self.background = []
        self.emit(OP_HEAD, 0)
        self.top.reset_fall(-1000)
        self.top.reset_rise(-1000)

    # tokens

    def emit(self, op, payload):
        self.tokens.append((payload << 4) | op)

    def emit_raw(self, value):
        self.tokens.append(value)

    # sample bookkeeping

    def sample_cycle(self, lane, j):
        cycles = self.samples[lane // 4]
        return cycles[j] if 0 <= j < len(cycles) else None

    def _spacing_ok(self, lane, t):
        history = self.err_cycles[lane]
        if history and history[-1] == t - 1:
            return False
        return sum(1 for c in history if c >= t - 8) <= 3

    # traffic

    def traffic(self, strobes, policy=None, events=None, stop=None, refs=None, drain=True):
        """Drive strobes (per port, absolute cycles), errors by the policy and the
        events {cycle: [(kind, ...)]}.  stop(case) ends the strobes early.  With
        drain, every sample is answered and the lanes are left idle for a pause."""
        events = dict(events or {})
        if policy is not None:
            self.policy = policy
        strobes = [list(c) for c in strobes]
        for cycles in strobes:
            check_strobes(cycles)
            assert not cycles or cycles[0] > self.last
        resets = []
        for cycle in sorted(events):
            for item in events[cycle]:
                if item[0] == "fall":
                    resets.append([cycle, None])
                elif item[0] == "rise":
                    resets[-1][1] = cycle
        epochs = [[[]] for _ in range(2)]
        for p in range(2):
            k = 0
            for c in strobes[p]:
                while k < len(resets) and c >= resets[k][0]:
                    k += 1
                    epochs[p].append([])
                if k and c < resets[k - 1][1] + 2:
                    continue
                epochs[p][-1].append(c)
            while len(epochs[p]) < len(resets) + 1:
                epochs[p].append([])
        self._epochs = epochs
        self._epoch = 0
        for p in range(2):
            self.samples[p].extend(epochs[p][0])
        sets = [set(c) for c in strobes]
        end = max([c[-1] for c in strobes if c] + [max(events, default=self.t)])
        self.channel.override = refs
        t = self.last + 1
        first = t
        stopped = False
        while True:
            if t > end and (not drain or self._all_answered()):
                break
            assert t < end + 5000, "errors never finished"
            if stop is not None and not stopped and stop(self):
                stopped = True
                for p in range(2):
                    strobes[p] = [c for c in strobes[p] if c < t]
                    sets[p] = set(strobes[p])
                    self.samples[p] = [c for c in self.samples[p] if c < t]
                end = t
            self._one_cycle(t, sets, events.get(t, []))
            t += 1
        self.channel.override = None
        self.t = t
        self.stats["cycles"] += t - first
        if drain:
            self.pause()

    def _all_answered(self):
        if any(self.forced):
            return False
        if isinstance(self.policy, NoErrors):
            return True
        return all(self.answered[lane] >= len(self.samples[lane // 4]) for lane in range(LANES))

    def _one_cycle(self, t, sets, items):
        top = self.top
        fall = any(i[0] == "fall" for i in items)
        rise = any(i[0] == "rise" for i in items)
        if fall:
            top.reset_fall(t)
            self._flush()
        accepting = top.accepts(t)
        strobe = [t in sets[0], t in sets[1]]
        accepted = [strobe[p] and accepting for p in range(2)]
        explicit = {}
        rx_valid = None
        for item in items:
            if item[0] == "err" and item[3]:
                self.forced[item[1]].append(item[2])
            elif item[0] == "err":
                explicit[item[1]] = (item[2], False)
            elif item[0] == "rxv":
                rx_valid = item[1]
        fifo_mask = 0
        err_valid = [False] * LANES
        err_data = [0] * LANES
        for lane in range(LANES):
            if lane in explicit:
                assert self._spacing_ok(lane, t), "explicit error breaks the spacing rule"
                if accepting:
                    state = top.lanes[lane].error_state(t)
                    assert state == "none", "an unpaired error would pair"
                    self._count_lag(lane, t, state)
                err_valid[lane] = True
                err_data[lane] = explicit[lane][0]
                self.err_cycles[lane].append(t)
                continue
            if self.forced[lane]:
                if (accepting and self.fifo[lane] and self._spacing_ok(lane, t)
                        and not top.lanes[lane].error_ambiguous(t)):
                    self._count_lag(lane, t, top.lanes[lane].error_state(t))
                    explicit[lane] = (self.forced[lane].popleft(), True)
                    err_valid[lane] = True
                    err_data[lane] = explicit[lane][0]
                    self.fifo[lane].popleft()
                    self.targets[lane].pop(self.answered[lane], None)
                    self.answered[lane] += 1
                    self.err_cycles[lane].append(t)
                continue
            if not accepting or isinstance(self.policy, NoErrors):
                continue
            j = self.answered[lane]
            if not self.fifo[lane]:
                continue
            if j not in self.targets[lane]:
                self.targets[lane][j] = self.policy.target(self, lane, j)
            target = self.targets[lane][j]
            if target is None or t < target:
                continue
            if not self._spacing_ok(lane, t):
                continue
            if top.lanes[lane].error_ambiguous(t):
                continue
            self._count_lag(lane, t, top.lanes[lane].error_state(t))
            err_valid[lane] = True
            err_data[lane] = self.fifo[lane].popleft()
            self.targets[lane].pop(j)
            self.answered[lane] += 1
            self.err_cycles[lane].append(t)
            fifo_mask |= 1 << lane
        refs = [None, None]
        rx = [0] * LANES
        for p in range(2):
            if strobe[p]:
                refs[p] = self.channel.next_refs(p)
                for lane in range(4 * p, 4 * p + 4):
                    rx[lane] = self.channel.rx(lane)
        if rx_valid is None:
            valid = [strobe[lane // 4] for lane in range(LANES)]
        else:
            valid = [bool(rx_valid >> lane & 1) for lane in range(LANES)]
        active = any(strobe) or any(err_valid) or fall or rise or rx_valid is not None or items
        if not active:
            return
        try:
            out = top.step(t, strobe, refs, rx, valid, err_valid, err_data)
        except AmbiguityError as error:
            raise AmbiguityError("%s, cycle %d: %s" % (self.name, t, error))
        wait = t - self.last - 1
        while wait > 4095:
            self.emit(OP_IDLE, 4095)
            wait -= 4095
        flags = (strobe[0] | strobe[1] << 1 | accepted[0] << 2 | accepted[1] << 3 | fifo_mask << 4
                 | bool(explicit) << 12 | (rx_valid is not None) << 13 | fall << 14 | rise << 15)
        self.emit(OP_CYCLE, wait | flags << 12)
        self.last = t
        for p in range(2):
            if not strobe[p]:
                continue
            self.stats["strobes"] += 1
            word = 0
            for q in range(REFERENCES):
                word |= (refs[p][q] & 0x3F) << (6 * q)
            for i in range(4):
                lane = 4 * p + i
                word |= (rx[lane] & 0x3FF) << (24 + 10 * i)
                if accepted[p]:
                    y = out[lane]
                    word |= (y & 0xFFF) << (64 + 12 * i)
                    self.outputs[lane].append((t, y))
                    self.fifo[lane].append(error_value(y))
            self.emit_raw(word)
        if explicit:
            word = 0
            for lane, (value, pop) in explicit.items():
                word |= 1 << lane | int(pop) << (8 + lane) | (value & 0xFF) << (16 + 8 * lane)
            self.emit_raw(word)
        if rx_valid is not None:
            self.emit_raw(rx_valid & 0xFF)
        self.stats["errors"] += sum(err_valid)
        if rise:
            top.reset_rise(t)
            self._epoch += 1
            for p in range(2):
                self.samples[p] = list(self._epochs[p][self._epoch])
        for item in items:
            self._side_item(t, item)

    def _count_lag(self, lane, t, state):
        self.stats["lag"][state] = self.stats["lag"].get(state, 0) + 1
        if not isinstance(state, int):
            return
        samples = self.samples[lane // 4]
        j = self.answered[lane]
        if j + state + 1 < len(samples):
            a, b = samples[j + state], samples[j + state + 1]
            phase = (state, b - a, t - a)
            self.stats["phase"][phase] = self.stats["phase"].get(phase, 0) + 1

    def _flush(self):
        self.stats["discarded"].append(max(len(self.fifo[lane]) for lane in range(LANES)))
        for lane in range(LANES):
            self.fifo[lane].clear()
            self.outputs[lane] = []
            self.answered[lane] = 0
            self.targets[lane] = {}
        for p in range(2):
            self.samples[p] = []
        assert not any(self.forced), "forced errors across a core reset"
        assert not self.background, "background access across a core reset"

    def _side_item(self, t, item):
        kind = item[0]
        if kind == "bg":
            self._background(*item[1:])
        elif kind == "bg_choice":
            self._background_choice(*item[1:])
        elif kind == "bg_move":
            self._background_move(*item[1:])
        elif kind == "regreset":
            self._reg_reset(*item[1:])
        elif kind == "figure":
            self.emit(OP_FIGURE, 1 | item[1] << 4)
        elif kind == "latency":
            self.emit(OP_FIGURE, 2)

    # register operations

    @staticmethod
    def _reg_payload(write, addr, wdata, expect, alt):
        return (int(write) | (alt is not None) << 1 | (addr & 0xFFF) << 4 | (wdata & 0xFFFFFFFF) << 16
                | (expect & 0xFFFFFFFF) << 48 | ((alt or 0) & 0xFFFFFFFF) << 80)

    def _expect(self, addr):
        expect = self.top.read(addr)
        alt = None
        if addr == 0x001 and self.scratch_choices is not None:
            expect, alt = self.scratch_choices
        return expect, alt

    def _check_background(self):
        self.top.settle()
        for addr, expect in self.background:
            assert self.top.read(addr) == expect, "background read of %03x changed" % addr
        self.background = []

    def pause(self, cycles=PAUSE):
        self.top.settle()
        self._check_background()
        self.emit(OP_IDLE, cycles)
        self.t = self.last + cycles + 1
        self.last = self.t - 1
        self.budget += cycles

    def read(self, addr):
        self._check_background()
        expect, alt = self._expect(addr)
        self.emit(OP_REG, self._reg_payload(False, addr, 0, expect, alt))
        self.budget += REG_CYCLES
        self.stats["reads"] += 1
        return expect

    def read_choice(self, addr, expect, alt):
        self._check_background()
        self.emit(OP_REG, self._reg_payload(False, addr, 0, expect, alt))
        self.budget += REG_CYCLES
        self.stats["reads"] += 1

    def write(self, addr, value):
        self._check_background()
        self.top.write(addr, value)
        if addr == 0x001:
            self.scratch_choices = None
        self.emit(OP_REG, self._reg_payload(True, addr, value, 0, None))
        self.budget += REG_CYCLES

    def _background(self, write, addr, value=0):
        if write:
            assert addr == 0x001, "only SCRATCH is written during traffic"
            self.top.write(addr, value)
            self.scratch_choices = None
            self.emit(OP_BGREG, self._reg_payload(True, addr, value, 0, None))
        else:
            expect, alt = self._expect(addr)
            if addr >> 8:
                self.background.append((addr, expect))
            self.emit(OP_BGREG, self._reg_payload(False, addr, 0, expect, alt))
        self.budget += REG_CYCLES

    def _background_choice(self, addr, expect, alt):
        self.emit(OP_BGREG, self._reg_payload(False, addr, 0, expect, alt))
        self.budget += REG_CYCLES
        self.stats["reads"] += 1

    def _background_move(self, addr, value):
        # the caller writes the model once the outcome no longer depends on the cycle of the move
        assert addr >> 8 and 0x10 <= addr & 0xFF < 0x18
        self.emit(OP_BGREG, self._reg_payload(True, addr, value, 0, None))
        self.budget += REG_CYCLES

    def _reg_reset(self, low, abandon=False, write=False, addr=0, wdata=0, delay_ns=0.0):
        if abandon and write:
            assert addr == 0x001
            self.scratch_choices = (self.top.scratch, wdata & 0xFFFFFFFF)
        payload = ((low & 0xFF) | int(abandon) << 8 | int(write) << 9 | (addr & 0xFFF) << 12
                   | (wdata & 0xFFFFFFFF) << 24 | (int(round(delay_ns * 10)) & 0xFFFF) << 56)
        self.emit(OP_REGRESET, payload)
        self.budget += REG_CYCLES + low * 10

    def reset_access(self, write, addr, wdata, delay_ns, low):
        """A core reset that falls delay_ns after the request rises, low cycles long."""
        self._check_background()
        self.top.settle()
        pre = self.top.read(addr)
        self.top.reset_fall(self.t)
        self._flush()
        self.top.reset_rise(self.t - 1000)
        post = self.top.read(addr)
        if write:
            assert addr == 0x001
            self.scratch_choices = (0, wdata & 0xFFFFFFFF)
        self.emit(OP_RESET_ACCESS, int(write) | (addr & 0xFFF) << 4 | (wdata & 0xFFFFFFFF) << 16
                  | (int(round(delay_ns * 10)) & 0xFFFF) << 48 | (low & 0xFFF) << 64)
        self.emit_raw((pre & 0xFFFFFFFF) | (post & 0xFFFFFFFF) << 32)
        self.budget += REG_CYCLES + low + 200
        return pre, post

    def finish(self):
        self._check_background()
        self.emit(OP_END, 0)
        self.budget += self.stats["cycles"]
        watchdog = min(self.budget * 2 + 20000, 0xFFFFFFF)
        self.tokens[0] = ((MAGIC | self.segments << 16 | watchdog << 20) << 4) | OP_HEAD
        assert len(self.tokens) < MAX_TOKENS

    def write_file(self, folder):
        path = os.path.join(folder, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// generated by %s; do not edit\n" % COMMAND)
            for i in range(0, len(self.tokens), 8):
                handle.write(" ".join("%x" % v for v in self.tokens[i:i + 8]) + "\n")
        return path


# scenarios

def control(manual=0, step=2, integ=8):
    return manual | step << 4 | integ << 8


def placement(q, idx):
    return q | idx << 8


def spread_places(rng, segments, fixed=()):
    places = list(fixed)
    while len(places) < segments:
        spot = (rng.randrange(4), rng.randint(2, OFFSET_INDEX_MAX))
        if all(spot[0] != q or abs(spot[1] - idx) > 1 for q, idx in places):
            places.append(spot)
    return places


def setup_lanes(case, value, places=None):
    for lane in range(LANES):
        case.write(lane_addr(lane, 0x00), value)
        if places:
            for s, (q, idx) in enumerate(places[lane]):
                if (q, idx) != (s % 4, s // 4):
                    case.write(lane_addr(lane, 0x10 + s), placement(q, idx))


def sprinkle(case, events, start, stop, every, reads):
    rng = case.rng
    t = start
    k = 0
    while t < stop:
        op = reads[k % len(reads)]
        if op == "scratch_write":
            events.setdefault(t, []).append(("bg", True, 0x001, rng.getrandbits(32)))
        else:
            events.setdefault(t, []).append(("bg", False, op))
        k += 1
        t += every


def read_coefficients(case, lane, segment, taps=range(TAPS)):
    for j in taps:
        case.read(lane_addr(lane, 0x40 + 8 * segment + j))


def stop_after_sweeps(count, lanes=range(LANES)):
    return lambda case: all(case.top.lanes[lane].sweeps_due() >= count for lane in lanes)


def read_ranks(case, lanes):
    for lane in lanes:
        for r in range(8):
            case.read(lane_addr(lane, 0x18 + r))
            case.read(lane_addr(lane, 0x20 + r))


WORKLOAD_SPARES = {4: 1, 5: 1, 6: 2, 7: 2}


def workload_channel(rng, segments):
    places = []
    for lane in range(LANES):
        fixed = [(s % 4, s // 4) for s in range(min(segments, 4))]
        places.append(spread_places(rng, segments, fixed))
    channel = Channel.make(rng, places, amplitude=(150, 230))
    for lane, count in WORKLOAD_SPARES.items():
        del channel.clusters[lane][-count:]
    return channel, places


def workload(segments):
    rng = random.Random(101)
    channel, places = workload_channel(rng, segments)
    spares = WORKLOAD_SPARES
    case = Case("workload", segments, 1, channel)
    delays = [(k, k + 5) for k in (0, 3, 6, 9, 2, 5, 8, 12)]
    policy = PinDelay(rng, delays)
    setup_lanes(case, control(manual=1, step=3, integ=4), places)
    case.read(lane_addr(0, 0x10 + segments - 1))

    events = {}
    start = case.last + 1
    sprinkle(case, events, start + 400, start + 12000, 900,
             [0x000, 0x001, "scratch_write", 0x001, lane_addr(3, 0x00), lane_addr(6, 0x10),
              0x002, lane_addr(1, 0x06), 0xB00])
    count = 30000
    case.traffic([steady(start, count), steady(start + 1, count, 2)], policy, events,
                 stop=stop_after_sweeps(1))
    for lane in range(LANES):
        case.read(lane_addr(lane, 0x04))
        case.read(lane_addr(lane, 0x05))
        for s in range(segments):
            case.read(lane_addr(lane, 0x28 + s))
        for r in range(8):
            case.read(lane_addr(lane, 0x18 + r))

    for lane in range(LANES):
        case.write(lane_addr(lane, 0x00), control(manual=0, step=3, integ=4))
        if lane >= 4:
            case.write(lane_addr(lane, 0x01), 0)

    def watch(case):
        for lane, model in enumerate(case.top.lanes):
            if model.sweeps > len(moves[lane]) + 1:
                moves[lane].append(model.last_moves)
        return all(model.sweeps_due() >= 2 for model in case.top.lanes)

    def late(sweep):
        def stop(case):
            watch(case)
            return all(model.sweeps_due() > sweep or model.window >= 104 for model in case.top.lanes)
        return stop

    def read_late():
        for lane, model in enumerate(case.top.lanes):
            ranked[lane].append(list(model.table))
        read_ranks(case, range(LANES))

    moves = [[] for _ in range(LANES)]
    ranked = [[] for _ in range(LANES)]
    start = case.last + 1
    count = 40000
    case.traffic([steady(start, count, 1), steady(start + 1, count, 3)], policy, stop=late(1))
    read_late()
    start = case.last + 1
    case.traffic([steady(start, count, 3), steady(start + 1, count, 1)], policy, stop=watch)
    watch(case)
    stable = [list(m) for m in moves]
    read_ranks(case, range(LANES))

    for lane in range(4):
        case.write(lane_addr(lane, 0x01), 0)
        spot = (lane % 4, 30 + 3 * lane)
        case.write(lane_addr(lane, 0x10 + segments - 1), placement(*spot))
        case.read(lane_addr(lane, 0x10 + segments - 1))

    def third(case):
        watch(case)
        return all(model.sweeps_due() >= 3 for model in case.top.lanes)

    start = case.last + 1
    case.traffic([steady(start, count, 2), steady(start + 1, count)], policy, stop=late(2))
    read_late()
    start = case.last + 1
    case.traffic([steady(start, count), steady(start + 1, count, 2)], policy, stop=third)
    watch(case)
    read_ranks(case, range(LANES))
    start = case.last + 1
    count = 3000
    events = {start + 300: [("figure", 600)], start + 9 * count // 4 + 40: [("latency",)]}
    case.traffic([steady(start, count), steady(start + 1, count, 2)], policy, events)
    assert all(model.sweeps == 3 for model in case.top.lanes)
    for lane in range(LANES):
        ranked[lane].append(list(case.top.lanes[lane].table))
        case.read(lane_addr(lane, 0x04))
        for s in range(segments):
            case.read(lane_addr(lane, 0x10 + s))
            case.read(lane_addr(lane, 0x28 + s))
        for r in range(8):
            case.read(lane_addr(lane, 0x18 + r))
            case.read(lane_addr(lane, 0x20 + r))
    case.report = []
    odd = [lane for lane in range(LANES) if any(len(t) > 6 and t[6][0] & 1 for t in ranked[lane])]
    assert len(odd) == LANES, "ranked entry 6 read with an odd reference only in lanes %s" % odd
    for lane in range(LANES):
        case.report.append("lane %d: moves at automatic sweep ends %s" % (lane, moves[lane]))
        for sweep_moves in stable[lane]:
            if lane < 4:
                assert not sweep_moves, "lane %d: placement not stable" % lane
            else:
                assert all(s >= segments - spares[lane] for s, _, _ in sweep_moves), \
                    "lane %d: a converged segment moved" % lane
        assert any(moves[lane]), "lane %d: no segment moved" % lane
    assert any(len(m) > 1 for lane in (6, 7) for m in moves[lane]), "no sweep end moved two segments"
    return case


def sweeps_channel(rng, segments, lanes=range(4)):
    home = [(s % 4, s // 4) for s in range(segments)]
    places = []
    plan = []

    # strong clusters on all but two reset places, a weak one on one of these, two strong ones elsewhere
    for lane in lanes:
        empty = (lane + 2) % segments
        weak = (lane + 4) % segments
        spots = [home[s] + (rng.randint(200, 240),) for s in range(segments) if s not in (empty, weak)]
        spots.append(home[weak] + (120,))
        far = []
        while len(far) < 2:
            spot = (rng.randint(1, 3), rng.randint(4, OFFSET_INDEX_MAX))
            if all(spot[0] != q or abs(spot[1] - idx) > 2 for q, idx in far):
                far.append(spot)
        spots += [spot + (rng.randint(210, 250),) for spot in far]
        places.append(spots)
        plan.append((empty, weak, far))
    return Channel.make(rng, places + [[] for _ in range(LANES - len(places))]), plan


def sweeps(segments):
    rng = random.Random(808)
    lanes = range(4)
    channel, plan = sweeps_channel(rng, segments, lanes)
    case = Case("sweeps", segments, 8, channel)
    policy = PinDelay(rng, [(1, 8)] * LANES)
    models = [case.top.lanes[lane] for lane in lanes]

    # K = 7 lets two uncovered clusters stand out from the residual of a lane's other three
    for lane in lanes:
        case.write(lane_addr(lane, 0x00), control(manual=0, step=2, integ=7))
        for offset in [0x00, 0x01] + [0x10 + s for s in range(segments)]:
            case.read(lane_addr(lane, offset))

    def run(stop):
        start = case.last + 1
        case.traffic([steady(start, 80000), []], policy, stop=stop)

    def late(case):
        return all(model.sweeps_due() > 0 or model.window >= 100 for model in models)

    run(late)
    assert all(len(model.table) == 8 and not model.sweeps for model in models)
    ranked = [list(model.table) for model in models]
    for lane in lanes:
        case.read(lane_addr(lane, 0x05))
    read_ranks(case, lanes)

    # placement, ratings and the cleared table after every sweep end
    moves = [[] for _ in lanes]
    for sweep in range(1, 4):
        run(stop_after_sweeps(sweep, lanes))
        for lane, model in enumerate(models):
            assert model.sweeps == sweep and not model.table
            moves[lane].append(model.last_moves)
            for offset in [0x04, 0x05] + [base + s for base in (0x10, 0x28) for s in range(segments)]:
                case.read(lane_addr(lane, offset))
        read_ranks(case, lanes)
    for lane, (empty, weak, far) in enumerate(plan):
        read_coefficients(case, lane, empty)
        segments_moved = [s for s, _, _ in moves[lane][0]]
        targets = sorted((q, idx) for _, q, idx in moves[lane][0])
        assert segments_moved == [empty, weak], "lane %d: moves in the wrong order" % lane
        assert targets == sorted(far), "lane %d: strong clusters not found" % lane
        assert not moves[lane][1] and not moves[lane][2], "lane %d: placement not stable" % lane

    case.report = []
    for lane, (empty, weak, far) in enumerate(plan):
        case.report.append("lane %d: clusters to find %s, moves %s, then %s and %s" % (
            lane, far, moves[lane][0], moves[lane][1], moves[lane][2]))
        case.report.append("        ratings %s, references in ranked entries %s at the late read" % (
            models[lane].rating, [q for q, _, _ in ranked[lane]]))
    return case


def strobes(segments):
    rng = random.Random(202)
    places = [spread_places(rng, segments) for _ in range(LANES)]
    channel = Channel.make(rng, places)
    case = Case("strobes", segments, 2, channel)
    setup_lanes(case, control(manual=1, step=3, integ=4), places)

    start = case.last + 1
    port0, seen = covering_gaps(rng, start, 3)
    port0 += random_gaps(rng, port0[-1] + 9, 1100, long_gap=0.03)
    port1, seen1 = covering_gaps(rng, start + 1, 2)
    port1 += random_gaps(rng, port1[-1] + 9, 1100, long_gap=0.08)
    events = {}
    for k in range(12):
        t = port0[200 + 97 * k] + 1
        events.setdefault(t, []).append(("rxv", 1 << (k % 4)))
        t = port0[230 + 97 * k]
        events.setdefault(t, []).append(("rxv", 0xF ^ (1 << ((k + 1) % 4)) | (0xF0 if t in port1 else 0)))
    end = max(port0[-1], port1[-1])
    sprinkle(case, events, port0[150], end - 600, 1100,
             [lane_addr(0, 0x10), lane_addr(5, 0x10 + segments - 1), lane_addr(2, 0x00), 0x001])
    policy = LagPolicy(rng, lambda lane, j: rng.randint(0, 9))
    case.traffic([port0, port1], policy, events)
    for lane in range(LANES):
        case.read(lane_addr(lane, 0x03))
        case.read(lane_addr(lane, 0x02))
        read_coefficients(case, lane, lane % segments, (0, 3, 4, 7))
        for r in range(8):
            case.read(lane_addr(lane, 0x18 + r))
    case.report = ["orders of four gaps by symbol phase covered: %d and %d of %d" % (
        len(seen), len(seen1), len(gap_orders()) * 8)]
    return case


def lags(segments):
    rng = random.Random(303)
    places = [spread_places(rng, segments) for _ in range(LANES)]
    channel = Channel.make(rng, places)
    case = Case("lags", segments, 3, channel)
    setup_lanes(case, control(manual=1, step=3, integ=4), places)

    def segment(lag_of_lane, symbols, long_gap=0.0, extra=False):
        start = case.last + 1
        events = {}
        if extra:
            events[start] = [("err", 0, 77, False), ("err", 6, -5, False)]
            start += 3
        ports = [random_gaps(rng, start, symbols, long_gap), random_gaps(rng, start + 1, symbols, long_gap)]
        case.traffic(ports, LagPolicy(rng, lag_of_lane), events)
        for lane in range(LANES):
            case.read(lane_addr(lane, 0x02))
        for lane in range(LANES):
            s = (case.top.lanes[lane].turn - 1) % segments
            read_coefficients(case, lane, s)

    segment(lambda lane, j: lane, 900, extra=True)
    segment(lambda lane, j: [8, 9, 10, 11, 12, 13, 14, 20][lane], 700)
    segment(lambda lane, j: rng.choice([0, 1, 2, 3, 5, 7, 8, 10, 12, 12, 13, 15]), 900, long_gap=0.05)

    events = {case.last + 1: [("err", 3, -100, False)], case.last + 3: [("err", 3, 1, False)]}
    case.traffic([[], []], events=events)
    case.read(lane_addr(3, 0x02))
    for lane in range(LANES):
        case.read(lane_addr(lane, 0x05))
        for r in range(8):
            case.read(lane_addr(lane, 0x18 + r))
            case.read(lane_addr(lane, 0x20 + r))

    missing = []
    for lag in range(MAX_LAG + 1):
        for gap in (2, 3):
            for phase in range(1, gap + 1):
                if case.stats["phase"].get((lag, gap, phase), 0) == 0:
                    missing.append((lag, gap, phase))
    assert not missing, "lag phases not covered: %s" % missing
    dropped = sum(v for k, v in case.stats["lag"].items() if not isinstance(k, int) or k > MAX_LAG)
    case.report = ["every lag 0 to 12 met every phase of gaps 2 and 3; late or unpaired errors: %d" % dropped]
    return case


def manual(segments):
    rng = random.Random(404)
    layouts = [
        list(range(segments)),
        [OFFSET_INDEX_MAX - k for k in range(segments)],
        [8 * k for k in range(segments)],
        [10, 10] + [20 + 5 * k for k in range(segments - 2)],
        [0, 56] + [rng.randint(1, 55) for _ in range(segments - 2)],
        [k * 2 for k in range(segments)],
        [30 + k for k in range(segments)],
        [rng.randint(0, 56) for _ in range(segments)],
    ]
    places = []
    for lane in range(LANES):
        q = (3 * lane) % 4
        places.append([(q, idx) for idx in layouts[lane]])
    cluster_places = [sorted(set(p)) for p in places]
    channel = Channel.make(rng, cluster_places, amplitude=(60, 140))
    case = Case("manual", segments, 4, channel)
    setup_lanes(case, control(manual=1, step=3), [[(q, idx) for q, idx in p] for p in places])
    for lane in range(LANES):
        for s, spot in enumerate(places[lane]):
            if spot == (s % 4, s // 4):
                case.write(lane_addr(lane, 0x10 + s), placement(*spot))

    start = case.last + 1
    port0 = steady(start, 1200)
    port0 += random_gaps(rng, port0[-1] + 9, 1200)
    port1 = random_gaps(rng, start + 1, 1200)
    port1 += steady(port1[-1] + 9, 1200)
    events = {}
    sprinkle(case, events, start + 1500, start + 5000, 700,
             [lane_addr(lane, 0x10 + lane % segments) for lane in range(LANES)])
    case.traffic([port0, port1], PinDelay(rng, [(2, 12)] * LANES), events)
    for lane in range(LANES):
        case.read(lane_addr(lane, 0x10 + (lane + 1) % segments))
        read_coefficients(case, lane, lane % segments, (1, 6))
    case.read(lane_addr(3, 0x28))

    case.write(lane_addr(0, 0x10), placement(0, 63))
    case.read(lane_addr(0, 0x10))
    case.write(lane_addr(1, 0x10 + segments - 1), placement(3, 57))
    case.read(lane_addr(1, 0x10 + segments - 1))
    case.write(lane_addr(2, 0x00), control(manual=1, step=1))
    case.write(lane_addr(6, 0x00), control(manual=1, step=5))
    start = case.last + 1
    events = {start + 400: [("bg", False, lane_addr(0, 0x10))],
              start + 700: [("bg", False, lane_addr(1, 0x10 + segments - 1))]}
    case.traffic([steady(start, 700), steady(start, 700, 2)], PinDelay(rng, [(0, 20)] * LANES), events)
    for lane in (0, 1, 2, 6):
        read_coefficients(case, lane, 0, (0, 5))

    for lane in range(LANES):
        q = places[lane][0][0]
        for s in range(segments):
            case.write(lane_addr(lane, 0x10 + s), placement(q, s % 3))
        case.write(lane_addr(lane, 0x00), control(manual=1, step=7))
    values = [(31, 31, 31, 31), (-32, -32, -32, -32)]
    start = case.last + 1
    count = 330
    ports = [steady(start, count), steady(start, count)]
    events = {}
    for p in range(2):
        for k, t in enumerate(ports[p]):
            if k >= 1:
                for lane in range(4 * p, 4 * p + 4):
                    events.setdefault(t + 1, []).append(("err", lane, -128 if p == 0 else 127, True))
    case.traffic(ports, NoErrors(), events, refs=lambda port, k: values[port], drain=False)
    for lane in (0, 5):
        model = case.top.lanes[lane]
        assert all(abs(c) >= 131071 for row in model.coef for c in row), "coefficients not saturated"
    start = case.last + 3
    ports = [steady(start, 500), steady(start, 500, 1)]
    case.traffic(ports, PinDelay(rng, [(0, 6)] * LANES))
    for lane in (0, 5):
        read_coefficients(case, lane, 1, (0, 7))
    case.report = ["saturation reached in lanes 0 and 5"]
    return case


def resets(segments):
    rng = random.Random(505)
    places = []
    for lane in range(LANES):
        spots = []
        while len(spots) < segments:
            spot = (rng.randrange(4), rng.randint(40, OFFSET_INDEX_MAX))
            if spot not in spots:
                spots.append(spot)
        places.append(spots)
    channel = Channel.make(rng, places)
    case = Case("resets", segments, 5, channel)
    setup_lanes(case, control(manual=1, step=3, integ=4), places)
    case.write(0x001, 0x5A5AC3C3)
    for lane in range(LANES):
        case.write(lane_addr(lane, 0x01), 1000 + lane)

    def reset_segment(symbols, fall_at, low, first_offset, extra_errors, policy=None):
        start = case.last + 1
        ports = [steady(start, symbols), steady(start + 1, symbols, 2)]
        fall = ports[0][fall_at] + 1
        after = [c for c in ports[0] if c > fall + low + 4]
        rise = after[0] - first_offset
        events = {fall: [("fall",)], rise: [("rise",)]}
        if extra_errors:
            events.setdefault(rise + 1, []).append(("err", 0, 50, False))
            events.setdefault(rise + 2, []).append(("err", 4, -50, False))
            events.setdefault(rise - 3, []).append(("err", 1, 20, False))
        case.traffic(ports, policy or PinDelay(rng, [(1, 9)] * LANES), events)
        return rise

    rise = reset_segment(1500, 1200, 20, 2, True)
    case.read(0x001)
    for lane in range(LANES):
        case.read(lane_addr(lane, 0x00))
        case.read(lane_addr(lane, 0x01))
        case.read(lane_addr(lane, 0x02))
    case.read(lane_addr(3, 0x10))
    case.read(lane_addr(3, 0x05))

    setup_lanes(case, control(manual=1, step=3, integ=4), places)
    case.write(0x001, 0x0F0F1234)
    reset_segment(1300, 700, 3, 1, False)
    case.read(0x001)
    case.read(lane_addr(6, 0x10 + segments - 1))
    for lane in range(LANES):
        read_coefficients(case, lane, lane % segments, (2, 5))

    setup_lanes(case, control(manual=0, step=2, integ=4), places)
    reset_segment(800, 500, 8, 2, False)
    case.write(0x001, 0x13572468)

    # errors answer seven symbols late, so the equalizer holds eight or nine when the core
    # reset falls alone, and drops them
    setup_lanes(case, control(manual=1, step=3, integ=4), places)
    reset_segment(900, 600, 4, 2, False, LagPolicy(rng, [7] * LANES))
    assert case.stats["discarded"][-1] >= 8, case.stats["discarded"]
    for lane in range(LANES):
        read_coefficients(case, lane, (lane + 1) % segments, (0, 7))

    start = case.last + 1
    count = 4000
    ports = [steady(start, count, 3), steady(start + 1, count)]
    events = {}
    plan = [
        (2000, [("regreset", 3), ("bg", False, 0x000)]),
        (3000, [("regreset", 2, True, False, 0x001, 0, 36.3), ("bg", False, 0x001)]),
        (4000, [("regreset", 4, True, True, 0x001, 0xCAFEF00D, 22.4), ("bg", False, 0x001),
                ("bg", True, 0x001, 0x2468ACE0)]),
        (5000, [("regreset", 2, True, True, 0x001, 0x0BADBEEF, 77.2), ("bg", False, 0x001),
                ("bg", True, 0x001, 0x11111111), ("bg", False, 0x001)]),
        (6000, [("regreset", 2, True, False, lane_addr(2, 0x00), 0, 95.6), ("bg", False, lane_addr(2, 0x00))]),
        (7000, [("regreset", 1, True, True, 0x001, 0x76543210, 4.2), ("bg", False, 0x001),
                ("bg", True, 0x001, 0x0)]),
        (8000, [("regreset", 2, True, False, 0x000, 0, 131.7), ("bg", False, 0x002)]),
    ]
    for offset, items in plan:
        events[start + offset] = items
    case.traffic(ports, PinDelay(rng, [(0, 8)] * LANES), events)
    case.read(0x001)
    for lane in (0, 7):
        case.read(lane_addr(lane, 0x02))
        case.read(lane_addr(lane, 0x04))
    case.report = ["four core resets and seven register-port resets in traffic",
                   "errors outstanding at each core reset, discarded: %s" % case.stats["discarded"]]
    return case


def reset_read(segments):
    rng = random.Random(606)
    places = [spread_places(rng, segments) for _ in range(LANES)]
    channel = Channel.make(rng, places)
    case = Case("reset_read", segments, 6, channel)
    delays = [0.3, 2.0, 4.5, 6.0, 9.0, 13.0, 18.0, 24.0, 31.0, 39.0, 47.0, 56.0, 66.0, 77.0,
              89.0, 102.0, 116.0, 131.0, 147.0, 165.0]
    delays += [round(9.6 + 1.3 * k, 1) for k in range(16)]
    targets = [0x001, lane_addr(2, 0x01), lane_addr(5, 0x00), lane_addr(7, 0x10)]
    for k, delay in enumerate(delays):
        case.write(0x001, 0xA0000000 | k)
        case.write(lane_addr(2, 0x01), 0x00ABC00 + k)
        case.write(lane_addr(5, 0x00), control(manual=1, step=k % 8, integ=4 + k % 9))
        case.write(lane_addr(7, 0x10), placement(k % 4, 10 + k))
        case.reset_access(False, targets[k % 4], 0, delay, 12 if k % 2 else 30)
        case.read(targets[(k + 1) % 4])
    for k, delay in enumerate([1.0, 8.0, 30.0, 60.0, 95.0, 125.0, 160.0]):
        case.reset_access(True, 0x001, 0x33000000 | k, delay, 16)
        case.read(0x001)
        case.write(0x001, 0x0)

    setup_lanes(case, control(manual=1, step=3, integ=4), places)
    start = case.last + 1
    ports = [steady(start, 900), steady(start + 1, 900, 1)]
    case.traffic(ports, PinDelay(rng, [(0, 10)] * LANES))
    for lane in range(LANES):
        read_coefficients(case, lane, 0, (3,))
    case.report = ["%d reads and %d writes cut by a core reset" % (len(delays), 7)]
    return case


def registers(segments):
    rng = random.Random(707)
    places = [spread_places(rng, segments) for _ in range(LANES)]
    channel = Channel.make(rng, places)
    case = Case("registers", segments, 7, channel)
    for addr in (0x000, 0x001, 0x002, 0x003, 0x0FF, 0x900, 0xA01, 0xF3F, 0xFFF):
        case.read(addr)
    for lane in (0, 7):
        for offset in list(range(0x00, 0x30)) + [0x30, 0x3F, 0x40, 0x47, 0x40 + 8 * segments,
                                                 0x7F, 0x80, 0xC5, 0xFF]:
            case.read(lane_addr(lane, offset))
    for lane in range(1, 7):
        for offset in (0x00, 0x01, 0x05, 0x06, 0x10 + lane % segments):
            case.read(lane_addr(lane, offset))

    for value in (0xFFFFFFFF, 0xA5A55A5A, 0x00000001, 0x80000000):
        case.write(0x001, value)
        case.read(0x001)
    for addr, value in ((0x000, 0), (0x002, 0xFFFFFFFF), (0x003, 0xFFFFFFFF), (0x9FF, 0xFFFFFFFF),
                        (0xE01, 0x12345678), (lane_addr(1, 0x02), 0xFFFF), (lane_addr(1, 0x03), 0xFFFF),
                        (lane_addr(1, 0x04), 0xFFFF), (lane_addr(1, 0x05), 0x30F03),
                        (lane_addr(1, 0x06), 0xF), (lane_addr(1, 0x07), 0xFFFFFFFF),
                        (lane_addr(1, 0x18), 0x80003803), (lane_addr(1, 0x20), 0xFFFFFFF),
                        (lane_addr(1, 0x28), 0xFFFFFFF), (lane_addr(1, 0x40), 0x1FFFF),
                        (lane_addr(1, 0x90), 0xFFFFFFFF)):
        case.write(addr, value)
        case.read(addr)
    case.read(0x001)
    for lane in range(LANES):
        case.write(lane_addr(lane, 0x00), control(manual=lane & 1, step=lane % 8, integ=4 + lane))
        case.write(lane_addr(lane, 0x01), 0x100 * (lane + 1) + lane)
    for lane in range(LANES):
        case.read(lane_addr(lane, 0x00))
        case.read(lane_addr(lane, 0x01))
    for integ in (0, 3, 4, 11, 12, 13, 15):
        case.write(lane_addr(4, 0x00), 0xFFFFF0FF | integ << 8)
        case.read(lane_addr(4, 0x00))
    case.write(lane_addr(4, 0x01), 0xFFFFFFFF)
    case.read(lane_addr(4, 0x01))
    for idx in (0, 55, 56, 57, 63):
        case.write(lane_addr(3, 0x11), 0xFFFFC0FC | idx << 8 | 2)
        case.read(lane_addr(3, 0x11))
    for s in range(segments, 8):
        case.write(lane_addr(3, 0x10 + s), placement(1, 5))
        case.read(lane_addr(3, 0x10 + s))
        case.read(lane_addr(3, 0x28 + s))
        case.read(lane_addr(3, 0x40 + 8 * s))
    case.read(lane_addr(3, 0x10))
    for lane in range(LANES):
        for s in range(segments):
            case.write(lane_addr(lane, 0x10 + s), placement((lane + s) % 4, (7 * lane + 11 * s) % 57))
        for s in range(8):
            case.read(lane_addr(lane, 0x10 + s))
        case.read(lane_addr(lane, 0x18 + 7))
        case.read(lane_addr(lane, 0x20 + 7))
        case.read(lane_addr(lane, 0x28 + segments - 1))

    setup_lanes(case, control(manual=1, step=3, integ=4), places)
    for lane in range(LANES):
        for s, spot in enumerate(places[lane]):
            if spot == (s % 4, s // 4):
                case.write(lane_addr(lane, 0x10 + s), placement(*spot))
    for lane in range(LANES):
        case.write(lane_addr(lane, 0x01), HYSTERESIS_RESET)
    start = case.last + 1
    count = 1500
    ports = [steady(start, count), random_gaps(rng, start + 1, count, 0.03)]
    events = {}
    sprinkle(case, events, start + 300, start + 3000, 160,
             [0x000, 0x001, "scratch_write", 0x001, lane_addr(0, 0x00), lane_addr(7, 0x01), 0x002,
              lane_addr(4, 0x06), lane_addr(2, 0x10), 0xD00, lane_addr(5, 0x3A), lane_addr(6, 0x16)])
    case.traffic(ports, PinDelay(rng, [(0, 12)] * LANES), events)
    for lane in range(LANES):
        case.read(lane_addr(lane, 0x05))
        case.read(lane_addr(lane, 0x04))
    case.read(lane_addr(1, 0x20))
    case.read(lane_addr(1, 0x18))
    case.report = ["%d foreground reads" % case.stats["reads"]]
    return case


def ranking(segments):
    rng = random.Random(909)
    echo = [150, -120, 80, 60, -40, 30, 20, -10]
    channel = Channel(rng, [[(0, 0, echo)] for _ in range(LANES)], noise=2)
    case = Case("ranking", segments, 9, channel)
    models = case.top.lanes
    policy = PinDelay(rng, [(0, 6)] * LANES)
    late_place = (3, 40)
    early_place = (0, 12)

    def run(stop):
        start = case.last + 1
        case.traffic([steady(start, 20000), steady(start + 1, 20000, 2)], policy, stop=stop)

    def setup():
        for lane in range(LANES):
            case.write(lane_addr(lane, 0x00), control(manual=1, step=3, integ=4))

    # segment 0 takes a residual from the echo on its reset place, which the first window reports
    setup()
    run(lambda case: all(model.window >= 1 for model in models))
    assert all(model.residual[0] > 0 for model in models)
    fall = case.last + 1
    case.traffic([[], []], events={fall: [("fall",)], fall + 6: [("rise",)]})

    # a silent channel reports zero energy everywhere, so entries fill in report order
    case.channel.clusters = [[] for _ in range(LANES)]
    case.channel.noise = 0
    setup()
    for lane in range(LANES):
        case.write(lane_addr(lane, 0x10), placement(*late_place))
    run(lambda case: all(model.window >= 6 for model in models))
    assert all(len(model.table) == 8 and not any(e for _, _, e in model.table) for model in models)
    read_ranks(case, (0, 4))
    for lane in range(LANES):
        case.read(lane_addr(lane, 0x18 + 5))

    # segment 0 leaves its place before the report for one already reported, so the sweep
    # gives it no residual and its rating must not keep the residual from before the reset
    run(lambda case: all(model.window >= 40 for model in models))
    for lane in range(LANES):
        case.write(lane_addr(lane, 0x10), placement(*early_place))
    run(stop_after_sweeps(1))
    for lane, model in enumerate(models):
        assert model.sweeps == 1 and model.rating[0] == 0
        case.read(lane_addr(lane, 0x04))
        for s in range(segments):
            case.read(lane_addr(lane, 0x28 + s))
    case.report = ["ranked table of zero energies and segment 0 without a residual after a reset"]
    return case


class Quiet:
    """A stretch without strobes, in which lanes answer their backlog in chosen cycles."""

    def __init__(self, case):
        self.case = case
        self.events = {}
        self.values = [list(fifo) for fifo in case.fifo]
        self.taken = [0] * LANES
        self.last = [None] * LANES

    def error(self, lane, t, value=None):
        assert self.taken[lane] < len(self.values[lane]), "lane %d: no sample left to answer" % lane
        assert self.last[lane] is None or t - self.last[lane] >= 3, "lane %d: errors too close" % lane
        if value is None:
            value = self.values[lane][self.taken[lane]]
        self.taken[lane] += 1
        self.last[lane] = t
        self.add(t, ("err", lane, value, True))

    def add(self, t, item):
        assert t > self.case.last
        self.events.setdefault(t, []).append(item)

    def run(self, until):
        due = {t: items for t, items in self.events.items() if t <= until}
        for t in due:
            del self.events[t]
        self.case.traffic([[], []], NoErrors(), due, drain=False)
        assert not any(self.case.forced), "an error was not taken in its cycle"


def remaining_errors(model):
    return (1 << model.corr_k) - model.corr_count


def one_left(lanes):
    def stop(case):
        for lane in lanes:
            model = case.top.lanes[lane]
            if model.corr_k is not None and model.window == len(WINDOWS) - 1 and remaining_errors(model) == 1:
                return True
        return False
    return stop


def resume_after_access(case):
    """Pauses and makes a register access. The traffic after it starts in the same phase of the
    register clock every time, so pushes counted from its first cycle take known residues of
    the nine clk cycles of a clk_reg period."""
    case.pause()
    case.read(0x000)
    return case.last + 1


def pending_sweep_end(model):
    for cycle, items in model.pending.items():
        for kind, payload in items:
            if kind == "sweep_end":
                return cycle, list(payload)
    return None


def sweep_ends(segments):
    rng = random.Random(1313)
    home = [(s % 4, s // 4) for s in range(segments)]
    idle = segments - 1
    far = (2, 30)
    parking = (3, 50)
    clusters = []
    for lane in range(LANES):
        spots = [home[s] + (rng.randint(150, 200),) for s in range(segments) if s != idle]
        clusters.append(spots + [far + (230,)])
    channel = Channel.make(rng, clusters)
    case = Case("sweep_ends", segments, 13, channel, strict=False)
    models = case.top.lanes
    update_lanes = {0: -1, 1: 0}
    hysteresis_lane = 2
    largest = (1 << 28) - 1
    for lane in range(LANES):
        case.write(lane_addr(lane, 0x00), control(manual=0, step=3, integ=4))
    case.write(lane_addr(hysteresis_lane, 0x01), largest)
    case.read(lane_addr(hysteresis_lane, 0x01))
    lag10 = LagPolicy(rng, [10] * LANES)
    report = []

    def stopped_near_end():
        for lane, model in enumerate(models):
            assert model.corr_k is not None and model.window == len(WINDOWS) - 1, \
                "lane %d is not in its last window" % lane
            assert remaining_errors(model) <= len(case.fifo[lane]), "lane %d: too few samples left" % lane

    def release(quiet, lane, last, value=None):
        count = remaining_errors(models[lane])
        for k in range(count):
            quiet.error(lane, last - 3 * (count - 1 - k), value)

    # A register move of the segment that the allocator moves, pushed 12 cycles before u_e + 32.
    # In this bench a lane takes it 8 to 16 cycles after the push, so one residue hits u_e + 32.
    def attempts(quiet, lanes, residues, start, moved):
        plans = []
        floor = case.last + 60
        for lane, residue in zip(lanes, residues):
            push = floor + (residue - (floor - start)) % 9
            last = push - 20
            release(quiet, lane, last)
            plans.append((last, lane, push))
            floor = push + 120
        for last, lane, push in plans:
            quiet.run(last)
            apply, ratings = pending_sweep_end(models[lane])
            assert apply == last + ALLOC_DELAY
            walk = models[lane].walk(list(ratings))
            assert walk, "lane %d: the allocator moves nothing" % lane
            s, q, idx = walk[0]
            assert (q, idx) != parking
            quiet.add(push, ("bg_move", lane_addr(lane, 0x10 + s), placement(*parking)))
            moved.append((lane, s, (q, idx)))
        return plans[-1][0] + ALLOC_DELAY

    # The register move lands before, in or after u_e + 32, so the segment stands on either
    # place, but its rating is the entry's energy in each case. A second write while the traffic
    # pauses makes the lanes equal again.
    def check_attempts(moved):
        for lane, s, target in moved:
            addr = lane_addr(lane, 0x10 + s)
            case.top.write(addr, placement(*parking))
            case.read_choice(addr, case.top.read(addr), placement(*target))
            case.read(lane_addr(lane, 0x28 + s))
            read_coefficients(case, lane, s, (0, 7))
            case.write(addr, placement(*parking))

    # first sweep: an update just before and in the cycle of a move, the largest hysteresis, register moves
    start = case.last + 1
    count = 20000
    case.traffic([steady(start, count), steady(start + 1, count, 2)], lag10, stop=one_left(range(LANES)),
                 drain=False)
    stopped_near_end()
    start = resume_after_access(case)
    quiet = Quiet(case)
    early = list(update_lanes) + [hysteresis_lane]
    last = start + 2 + 3 * max(remaining_errors(models[lane]) for lane in early)
    for lane in early:
        release(quiet, lane, last)
    quiet.run(last)
    stale = {}
    for lane, shift in update_lanes.items():
        model = models[lane]
        apply, ratings = pending_sweep_end(model)
        walk = model.walk(list(ratings))
        assert walk, "lane %d: the allocator moves nothing" % lane
        s = walk[0][0]
        for k in range((s - model.turn) % segments):
            quiet.error(lane, last + 3 * (k + 1))
        quiet.error(lane, apply + shift, 64)
        stale[lane] = s
    model = models[hysteresis_lane]
    _, ratings = pending_sweep_end(model)
    weakest = min(ratings)
    strongest = model.table[0][2]
    assert not model.walk(list(ratings)), "the largest hysteresis let a cluster through"
    assert weakest >= 1 and strongest > (weakest + largest) & largest, "a 28-bit sum would not wrap here"
    report.append("lane %d: smallest rating %d, strongest entry %d, 28-bit sum %d" % (
        hysteresis_lane, weakest, strongest, (weakest + largest) & largest))

    # the update in turn of the moving segment, just before or in the cycle of the move
    for lane, shift in update_lanes.items():
        model = models[lane]
        s = stale[lane]
        quiet.run(last + ALLOC_DELAY + shift - 1)
        q, idx = model.place[s]
        assert model.turn == s and not model.inactive[s] and model.sent > model.paired
        m = model.paired
        row = [sat(c + (model.x(q, m - 32 - 8 * idx - j) << model.step_shift), 18)
               for j, c in enumerate(model.coef[s])]
        energy = sum((c >> 6) ** 2 for c in row)
        assert energy >= 2, "lane %d: the update leaves too little energy" % lane
        report.append("lane %d: segment %d updated in cycle u_e + %d to energy %d, moved in u_e + 32" % (
            lane, s, ALLOC_DELAY + shift, energy))
    moved = []
    end = attempts(quiet, range(3, LANES), range(5), start, moved)
    quiet.run(end + 8)
    assert not quiet.events
    case.pause()
    for lane in range(LANES):
        case.read(lane_addr(lane, 0x04))
    for lane, s in stale.items():
        assert models[lane].coef[s] == [0] * TAPS and models[lane].ce(s) == 0
        read_coefficients(case, lane, s)
        case.read(lane_addr(lane, 0x10 + s))
    for s in range(segments):
        case.read(lane_addr(hysteresis_lane, 0x10 + s))
        case.read(lane_addr(hysteresis_lane, 0x28 + s))
    check_attempts(moved)
    case.write(lane_addr(hysteresis_lane, 0x01), HYSTERESIS_RESET)

    # second sweep: errors of zero leave the energies of the first sweep's updates alone, and
    # register moves in the six other residues
    start = case.last + 1
    strobes = [steady(start, count), steady(start + 1, count, 2)]
    events = {}
    for lane in update_lanes:
        skip = max(0, 11 - len(case.fifo[lane]))
        for c in strobes[0][skip:]:
            events.setdefault(c + 1, []).append(("err", lane, 0, True))
    policy = LanePolicies([NoErrors() if lane in update_lanes else lag10 for lane in range(LANES)])
    case.traffic(strobes, policy, events, stop=one_left(range(LANES)), drain=False)
    assert not any(case.forced)
    stopped_near_end()
    start = resume_after_access(case)
    quiet = Quiet(case)
    for lane in update_lanes:
        last = start + 3 * remaining_errors(models[lane])
        release(quiet, lane, last, 0)
    moved = []
    end = attempts(quiet, range(2, LANES), [5, 6, 7, 8, 0, 1], start, moved)
    quiet.run(end + 8)
    assert not quiet.events
    case.pause()
    for lane, s in stale.items():
        assert models[lane].sweeps == 2 and models[lane].rating[s] == 0 and not models[lane].last_moves
        case.read(lane_addr(lane, 0x04))
        for t in range(segments):
            case.read(lane_addr(lane, 0x28 + t))
    check_attempts(moved)

    start = case.last + 1
    case.traffic([steady(start, 400), steady(start + 1, 400, 2)], PinDelay(rng, [(0, 6)] * LANES))
    for lane in range(LANES):
        read_coefficients(case, lane, lane % segments, (0, 5))
    case.report = report
    return case


def windows(segments):
    rng = random.Random(1414)
    places = [spread_places(rng, segments) for _ in range(LANES)]
    channel = Channel.make(rng, places)
    case = Case("windows", segments, 14, channel, strict=False)
    models = case.top.lanes
    report = []

    # The first window after a core reset starts in the lanes' first cycle, so a strobe there is
    # not counted and one a cycle later is. With K = 8 the early port's lanes have integrated 255
    # errors and the late port's 256 when the errors stop. An error in the cycle of the next
    # strobe meets the 56th fill strobe of one port in its own cycle.
    def first_window(early, in_next_strobe):
        start = case.last + 1
        fall, rise = start, start + 12
        ports = [None, None]
        ports[early] = steady(rise + 2, 312)
        ports[1 - early] = steady(rise + 3, 312)
        events = {fall: [("fall",)], rise: [("rise",)]}
        for p in range(2):
            for k in range(311):
                cycle = ports[p][k + 1] if in_next_strobe else ports[p][k] + 1
                for lane in range(4 * p, 4 * p + 4):
                    value = rng.choice([-1, 1]) * rng.randint(1, 60)
                    events.setdefault(cycle, []).append(("err", lane, value, True))
        case.traffic(ports, NoErrors(), events, drain=False)
        assert not any(case.forced)
        for lane, model in enumerate(models):
            if lane // 4 == early:
                assert model.window == 0 and model.corr_count == 255
            else:
                assert model.window == 1 and model.corr_k is None
        case.pause()
        for lane in range(LANES):
            case.read(lane_addr(lane, 0x05))
        timing = "in the next strobe's cycle" if in_next_strobe else "a cycle after their strobe"
        report.append("port %d first strobe in cycle 2, port %d in cycle 3, errors %s" % (early, 1 - early, timing))

    first_window(0, True)
    first_window(1, False)

    # Reads of CORRELATOR pushed three cycles after a window's last integrated error, in every
    # residue of the clk_reg period. Strobes stay off until the read is done, so it shows the
    # energy step or the next window's fill.
    for lane in range(LANES):
        case.write(lane_addr(lane, 0x00), control(manual=1, step=3, integ=4))
    lag10 = LagPolicy(rng, [10] * LANES)
    order = [0, 5, 2, 7, 1, 4, 3, 6, 0]
    for i, lane in enumerate(order):
        model = models[lane]

        def near(case, model=model):
            return model.corr_k is not None and remaining_errors(model) == 1

        start = case.last + 1
        case.traffic([steady(start, 2000), steady(start + 1, 2000, 3)], lag10, stop=near, drain=False)
        start = resume_after_access(case)
        last = start + 9 + i
        quiet = Quiet(case)
        quiet.error(lane, last)
        quiet.run(last)
        assert model.energy_step[0] == last + 13
        addr = lane_addr(lane, 0x05)
        energy = case.top.read(addr, last + 1)
        after = case.top.read(addr)
        assert energy >> 16 == 2 and after >> 16 == 0
        quiet.add(last + 3, ("bg_choice", addr, energy, after))
        quiet.run(last + 3)
        case.pause()
        case.read(addr)
        report.append("lane %d: read pushed 3 cycles after the end of window %d of reference %d" % (
            lane, (energy >> 8) & 0x1F, energy & 3))
    start = case.last + 1
    case.traffic([steady(start, 300), steady(start + 1, 300, 3)], PinDelay(rng, [(0, 6)] * LANES))
    case.report = report
    return case


ALLOCATION_INTEG = 7
ALLOCATION_SWEEPS = 4


def allocation(segments, hysteresis=HYSTERESIS_RESET):
    rng = random.Random(1616)
    channel, _ = workload_channel(rng, segments)
    lanes = range(4)

    # Port 0 alone keeps the vectors within the bench's depth. Lanes 0 and 1 have a cluster off the reset
    # placement, and lanes 2 and 3 have one and two spare segments.
    channel.clusters = [channel.clusters[lane] for lane in (0, 1, 4, 6)] + [[] for _ in range(LANES - 4)]
    case = Case("allocation", segments, 16, channel)
    models = [case.top.lanes[lane] for lane in lanes]
    policy = PinDelay(rng, [(0, 8)] * LANES)
    clusters = [sorted((q, idx) for q, idx, _ in channel.clusters[lane]) for lane in lanes]

    # automatic mode from the reset placement, at the lowest INTEG_LOG2 specified for it
    for lane in lanes:
        case.write(lane_addr(lane, 0x00), control(manual=0, step=3, integ=ALLOCATION_INTEG))
        if hysteresis != HYSTERESIS_RESET:
            case.write(lane_addr(lane, 0x01), hysteresis)
        case.read(lane_addr(lane, 0x00))
        case.read(lane_addr(lane, 0x01))

    # sweeps until every lane has covered its clusters for two more sweep ends
    moves = [[] for _ in lanes]
    settled = [None for _ in lanes]
    sweep = 0
    while not all(first is not None and sweep - first >= 2 for first in settled):
        sweep += 1
        assert sweep <= ALLOCATION_SWEEPS, "lanes %s not settled within %d sweeps" % (
            [lane for lane in lanes if settled[lane] is None], ALLOCATION_SWEEPS - 2)
        start = case.last + 1
        case.traffic([steady(start, 40000), []], policy, stop=stop_after_sweeps(sweep, lanes))
        for lane, model in enumerate(models):
            assert model.sweeps == sweep
            moves[lane].append(model.last_moves)
            if sorted(set(model.place) & set(clusters[lane])) != clusters[lane]:
                settled[lane] = None
            elif settled[lane] is None:
                settled[lane] = sweep
            case.read(lane_addr(lane, 0x04))
            for s in range(segments):
                case.read(lane_addr(lane, 0x10 + s))
                case.read(lane_addr(lane, 0x28 + s))
    read_ranks(case, lanes)

    case.report = []
    for lane in lanes:
        case.report.append("lane %d: %d clusters, covered from sweep %d, moves %s" % (
            lane, len(clusters[lane]), settled[lane], moves[lane]))
    for lane in lanes:
        assert not any(moves[lane][settled[lane]:]), "lane %d: a segment moved after settling" % lane
    assert any(moves[lane] for lane in (0, 1)), "the search moved nothing"
    return case


CASES = [workload, sweeps, strobes, lags, manual, resets, reset_read, registers, ranking, sweep_ends, windows,
         allocation]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--package", default=os.path.join(ROOT, "rtl", "ymir_pkg.sv"))
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--allocation-hysteresis", type=int, default=HYSTERESIS_RESET,
                        help="HYSTERESIS of the run allocation")
    args = parser.parse_args()
    segments = read_segments(args.package)
    os.makedirs(args.out, exist_ok=True)
    for build in CASES:
        if args.only and build.__name__ not in args.only:
            continue
        if build is allocation:
            case = build(segments, args.allocation_hysteresis)
        else:
            case = build(segments)
        case.finish()
        path = case.write_file(args.out)
        print("%-11s %7d tokens %9d bytes %7d cycles %6d strobes %7d errors" % (
            case.name, len(case.tokens), os.path.getsize(path), case.stats["cycles"],
            case.stats["strobes"], case.stats["errors"]))
        for line in getattr(case, "report", []):
            print("            " + line)


if __name__ == "__main__":
    main()
