"""Reference model of the Ymir-EC lane and of the top at its pins.

Cycles are pin cycles.  The lane sees strobes, errors and resets two cycles
after the pins, so its timing relations hold unchanged.  Within a cycle the
lane takes the error, then the strobe, then any move, and the multipliers read
the coefficients left at the end of the cycle.
"""

import re

TAPS = 8
REFERENCES = 4
LEAD = 4
FILL_STROBES = 56
MAX_LAG = 12
ALLOC_DELAY = 32
OFFSET_INDEX_MAX = 56
LANES = 8
CORR_DELAYS = 16
CORR_WINDOWS = 29
ENERGY_CYCLES = 13

ID_VALUE = 0x59454301
HYSTERESIS_RESET = 4096


class AmbiguityError(Exception):
    """Raised where the documents leave an outcome open."""


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def sign(value):
    return (value > 0) - (value < 0)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def read_segments(package_path):
    with open(package_path) as handle:
        match = re.search(r"localparam\s+int\s+SEGMENTS\s*=\s*(\d+)", handle.read())
    if not match:
        raise ValueError("no SEGMENTS in " + package_path)
    return int(match.group(1))


def correlator_windows():
    windows = []
    for q in range(REFERENCES):
        for w in range(CORR_WINDOWS):
            windows.append((q, w, 472 if w == CORR_WINDOWS - 1 else 32 + 16 * w))
    return windows


WINDOWS = correlator_windows()


class Lane:
    def __init__(self, segments, strict=True):
        self.segments = segments
        self.strict_default = strict
        self.reset(0)

    # reset

    def reset(self, start):
        segs = self.segments
        self.manual = 0
        self.step_shift = 2
        self.integ_log2 = 8
        self.hysteresis = HYSTERESIS_RESET
        self.dropped = 0
        self.mismatch = 0
        self.sweeps = 0
        self.place = [(s % 4, s // 4) for s in range(segs)]
        self.coef = [[0] * TAPS for _ in range(segs)]
        self.inactive = [0] * segs
        self.history = [[] for _ in range(REFERENCES)]
        self.sent = 0
        self.paired = 0
        self.turn = 0
        self.estimates = {0: 0, 1: 0, 2: 0, 3: 0}
        self.even = {}
        self.pending = {}
        self.residual = [0] * segs
        self.rating = [0] * segs
        self.walk_hysteresis = None
        self.table = []
        self.window = 0
        self.energy_step = None
        self._start_window(start)
        self.strict = self.strict_default

    def _start_window(self, start):
        self.corr_start = start
        self.fill_strict = 0
        self.fill_loose = 0
        self.corr_k = None
        self.corr_count = 0
        self.acc = [0] * CORR_DELAYS

    # history and windows

    def x(self, q, n):
        symbols = self.history[q]
        return symbols[n] if 0 <= n < len(symbols) else 0

    def offset(self, s):
        return 32 + 8 * self.place[s][1]

    def ce(self, s):
        return sum((c >> 6) ** 2 for c in self.coef[s])

    def _taps(self, n, parity):
        total = 0
        for s in range(self.segments):
            q, idx = self.place[s]
            base = n + LEAD - 32 - 8 * idx
            row = self.coef[s]
            for j in range(parity, TAPS, 2):
                c = row[j]
                if c:
                    total += (c >> 6) * self.x(q, base - j)
        return total

    # pending actions

    def _schedule(self, cycle, item):
        self.pending.setdefault(cycle, []).append(item)

    def advance_to(self, t):
        for cycle in sorted(k for k in self.pending if k < t):
            self._run_pending(cycle)

    def settle(self):
        for cycle in sorted(self.pending):
            self._run_pending(cycle)

    def sweeps_due(self):
        """Sweeps completed, counting a sweep end that is still in its 32 cycles."""
        due = sum(1 for items in self.pending.values() for kind, _ in items if kind == "sweep_end")
        return self.sweeps + due

    def _run_pending(self, cycle):
        items = self.pending.pop(cycle, [])
        for kind, payload in items:
            if kind == "sweep_end":
                self._sweep_end(payload)
            elif kind == "sweep_rate":
                self._sweep_rate(payload)
        for kind, payload in items:
            if kind == "odd":
                self.estimates[payload + LEAD] = self.even.pop(payload) + self._taps(payload, 1)

    # one cycle

    def step(self, t, strobe=False, refs=None, rx=0, rx_valid=None, err=False, err_data=0):
        self.advance_to(t)
        if rx_valid is None:
            rx_valid = strobe
        if rx_valid != strobe:
            self.mismatch = min(self.mismatch + 1, 0xFFFF)
        if err:
            self._error(t, err_data)
        y = None
        if strobe:
            y = self._strobe(t, refs, rx)
        items = self.pending.pop(t, [])
        for kind, payload in items:
            if kind == "sweep_end":
                self._sweep_end(payload)
            elif kind == "sweep_rate":
                self._sweep_rate(payload)
        if strobe:
            self.even[self.sent - 1] = self._taps(self.sent - 1, 0)
            self._schedule(t + 1, ("odd", self.sent - 1))
        for kind, payload in items:
            if kind == "odd":
                self.estimates[payload + LEAD] = self.even.pop(payload) + self._taps(payload, 1)
        return y

    def _strobe(self, t, refs, rx):
        n = self.sent
        for q in range(REFERENCES):
            self.history[q].append(refs[q])
        est = self.estimates.pop(n)
        y = sat(4 * rx - ((est + 16) >> 5), 12)
        self.sent += 1
        for s in range(self.segments):
            if self.inactive[s]:
                self.inactive[s] -= 1
        if self.corr_k is None:
            if t > self.corr_start:
                self.fill_strict += 1
            if t >= self.corr_start:
                self.fill_loose += 1
            if self.fill_strict >= FILL_STROBES:
                self.corr_k = self.integ_log2
        return y

    def error_state(self, t):
        """Return 'none', 'late' or the lag that an error in cycle t would have."""
        self.advance_to(t)
        if self.sent <= self.paired:
            return "none"
        lag = self.sent - 1 - self.paired
        return "late" if lag > MAX_LAG else lag

    def error_ambiguous(self, t):
        if not self.strict:
            return False
        state = self.error_state(t)
        if state in ("none", "late"):
            return False
        return self.corr_k is None and self.fill_loose >= FILL_STROBES

    def _error(self, t, e):
        if self.sent <= self.paired:
            self.dropped = min(self.dropped + 1, 0xFFFF)
            return
        m = self.paired
        lag = self.sent - 1 - m
        self.paired += 1
        if lag > MAX_LAG:
            self.dropped = min(self.dropped + 1, 0xFFFF)
            return
        s = self.turn
        self.turn = (self.turn + 1) % self.segments
        if not self.inactive[s]:
            q, idx = self.place[s]
            d = 32 + 8 * idx
            direction = sign(e)
            if direction:
                row = self.coef[s]
                for j in range(TAPS):
                    row[j] = sat(row[j] + direction * (self.x(q, m - d - j) << self.step_shift), 18)
        self._integrate(t, e, m)

    # correlator

    def _integrate(self, t, e, m):
        if self.corr_k is None:
            if self.fill_loose >= FILL_STROBES and self.strict:
                raise AmbiguityError("error in cycle %d at the end of a correlator fill" % t)
            return
        q, w, start = WINDOWS[self.window]
        for k in range(CORR_DELAYS):
            self.acc[k] += e * self.x(q, m - start - k)
        self.corr_count += 1
        if self.corr_count < (1 << self.corr_k):
            return
        shift = self.corr_k
        averages = [a >> shift for a in self.acc]
        if w < CORR_WINDOWS - 1:
            self._report(q, (start - 32) // 8, averages[:8])
            self._report(q, (start - 32) // 8 + 1, averages[8:])
        else:
            self._report(q, OFFSET_INDEX_MAX, averages[8:])
        self.energy_step = (t + ENERGY_CYCLES, q, w)
        last = self.window == len(WINDOWS) - 1
        self.window = (self.window + 1) % len(WINDOWS)
        self._start_window(t + 1)
        if last:
            ratings = [max(self.ce(s) >> 1, self.residual[s]) for s in range(self.segments)]
            self._schedule(t + ALLOC_DELAY, ("sweep_end", ratings))
            self._schedule(t + 1, ("sweep_rate", ratings))

    def _report(self, q, idx, averages):
        covering = [s for s in range(self.segments) if self.place[s] == (q, idx)]
        if covering:
            row = self.coef[covering[0]]
            averages = [a + ((43 * (c >> 6)) >> 6) for a, c in zip(averages, row)]
        energy = sum(min(abs(a), 4096) ** 2 for a in averages)
        for s in covering:
            self.residual[s] = energy
        if covering:
            return
        table = self.table
        if len(table) == 8 and energy <= table[-1][2]:
            return
        position = len(table)
        for i, entry in enumerate(table):
            if entry[2] < energy:
                position = i
                break
        table.insert(position, (q, idx, energy))
        del table[8:]

    # The ratings take the coefficient energies and HYSTERESIS as they stand in cycle u_e + 2,
    # which is the state at the end of u_e + 1, since no error can come in u_e + 1.
    def _sweep_rate(self, ratings):
        ratings[:] = [max(self.ce(s) >> 1, self.residual[s]) for s in range(self.segments)]
        self.walk_hysteresis = self.hysteresis

    def _sweep_end(self, ratings):
        ratings = list(ratings)
        moves = []
        if not self.manual:
            moves = self.walk(ratings, self.walk_hysteresis)
        self.walk_hysteresis = None
        for s, q, idx in moves:
            self.move(s, q, idx)
        self.rating = ratings
        self.table = []
        self.residual = [0] * self.segments
        self.sweeps = (self.sweeps + 1) & 0xFFFF
        self.last_moves = moves

    def walk(self, ratings, hysteresis=None):
        """Moves of the ranked table against the ratings, which take the entries' energies."""
        if hysteresis is None:
            hysteresis = self.hysteresis
        moves = []
        for q, idx, energy in self.table:
            s = min(range(self.segments), key=lambda i: (ratings[i], i))
            if energy > ratings[s] + hysteresis:
                moves.append((s, q, idx))
                ratings[s] = energy
            else:
                break
        return moves

    # moves and registers

    def move(self, s, q, idx):
        self.place[s] = (q, idx)
        self.coef[s] = [0] * TAPS
        self.inactive[s] = FILL_STROBES

    def correlator_register(self, t=None):
        if t is not None and self.energy_step is not None and t <= self.energy_step[0]:
            _, q, w = self.energy_step
            return q | (w << 8) | (2 << 16)
        q, w, _ = WINDOWS[self.window]
        if self.corr_k is None and self.fill_loose >= FILL_STROBES and self.strict:
            raise AmbiguityError("correlator state read at the end of a fill")
        state = 0 if self.corr_k is None else 1
        return q | (w << 8) | (state << 16)

    def read(self, offset, t=None):
        segs = self.segments
        if offset == 0x00:
            return self.manual | (self.step_shift << 4) | (self.integ_log2 << 8)
        if offset == 0x01:
            return self.hysteresis
        if offset == 0x02:
            return self.dropped
        if offset == 0x03:
            return self.mismatch
        if offset == 0x04:
            return self.sweeps
        if offset == 0x05:
            return self.correlator_register(t)
        if offset == 0x06:
            return segs
        if 0x10 <= offset < 0x18:
            s = offset - 0x10
            if s >= segs:
                return 0
            q, idx = self.place[s]
            return q | (idx << 8) | ((0 if self.inactive[s] else 1) << 31)
        if 0x18 <= offset < 0x20:
            r = offset - 0x18
            if r >= len(self.table):
                return 0
            q, idx, _ = self.table[r]
            return q | (idx << 8) | (1 << 31)
        if 0x20 <= offset < 0x28:
            r = offset - 0x20
            return self.table[r][2] if r < len(self.table) else 0
        if 0x28 <= offset < 0x30:
            s = offset - 0x28
            return self.rating[s] if s < segs else 0
        if 0x40 <= offset < 0x80:
            s, j = divmod(offset - 0x40, 8)
            return self.coef[s][j] & 0xFFFFFFFF if s < segs else 0
        return 0

    def write(self, offset, value):
        if offset == 0x00:
            integ_log2 = min(max((value >> 8) & 0xF, 4), 12)
            if self.strict and integ_log2 != self.integ_log2:
                if self.corr_k is None and self.fill_loose >= FILL_STROBES:
                    raise AmbiguityError("INTEG_LOG2 changed at the end of a correlator fill")
                if self.corr_k is not None and self.corr_count == 0:
                    raise AmbiguityError("INTEG_LOG2 changed before the first integrated error")
            self.manual = value & 1
            self.step_shift = (value >> 4) & 7
            self.integ_log2 = integ_log2
        elif offset == 0x01:
            self.hysteresis = value & 0xFFFFFFF
        elif 0x10 <= offset < 0x10 + self.segments:
            self.move(offset - 0x10, value & 3, min((value >> 8) & 0x3F, OFFSET_INDEX_MAX))


class Top:
    """The eight lanes and the global registers at the pins of ymir_ec."""

    def __init__(self, segments, strict=True):
        self.segments = segments
        self.lanes = [Lane(segments, strict) for _ in range(LANES)]
        self.scratch = 0
        self.in_reset = False
        self.accept_from = 0

    def reset_fall(self, cycle):
        self.in_reset = True
        self.scratch = 0

    def reset_rise(self, cycle):
        self.in_reset = False
        self.accept_from = cycle + 2
        self.scratch = 0
        for lane in self.lanes:
            lane.reset(cycle + 2)

    def accepts(self, t):
        return not self.in_reset and t >= self.accept_from

    def step(self, t, strobes, refs, rx, rx_valid, err_valid, err_data):
        """One pin cycle.  strobes[p], refs[p][q], rx[l], rx_valid[l], err_valid[l],
        err_data[l].  Returns the cancelled samples of this cycle's strobes by lane,
        due at the pins in cycle t + 4, or None where a lane has no output."""
        out = [None] * LANES
        if not self.accepts(t):
            return out
        for l, lane in enumerate(self.lanes):
            p = l // 4
            out[l] = lane.step(t, strobes[p], refs[p], rx[l], rx_valid[l], err_valid[l], err_data[l])
        return out

    def settle(self):
        for lane in self.lanes:
            lane.settle()

    def read(self, addr, t=None):
        target = (addr >> 8) & 0xF
        offset = addr & 0xFF
        if target == 0:
            if offset == 0:
                return ID_VALUE
            if offset == 1:
                return self.scratch
            if offset == 2:
                return 8 | (self.segments << 8)
            return 0
        if 1 <= target <= LANES:
            return self.lanes[target - 1].read(offset, t)
        return 0

    def write(self, addr, value):
        target = (addr >> 8) & 0xF
        offset = addr & 0xFF
        if target == 0:
            if offset == 1:
                self.scratch = value & 0xFFFFFFFF
        elif 1 <= target <= LANES:
            self.lanes[target - 1].write(offset, value)
