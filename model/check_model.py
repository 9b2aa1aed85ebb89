#!/usr/bin/env python3
"""Checks of the reference model against the rules of the specification."""

import os
import random
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gen_cases import Channel, error_value  # noqa: E402
from ymir_model import WINDOWS, Lane, Top, sat  # noqa: E402

SEGMENTS = 6
GAPS = (2, 2, 2, 3)
passed = 0
failed = 0


def check(name, condition):
    global passed, failed
    if condition:
        passed += 1
    else:
        failed += 1
        print("FAIL", name)


def new_lane(value=0x820):
    lane = Lane(SEGMENTS)
    lane.reset(0)
    lane.write(0x00, value)
    return lane


# estimate and its timing

def estimate_lead():
    lane = new_lane(0x821)
    lane.coef[0] = [(j + 1) * 64 * (1 if j % 2 else -1) for j in range(8)]
    rng = random.Random(1)
    t = 0
    refs = []
    ok = True
    for n in range(200):
        symbol = tuple(rng.randint(-32, 31) for _ in range(4))
        refs.append(symbol)
        rx = rng.randint(-300, 300)
        y = lane.step(t, True, symbol, rx)
        est = sum((lane.coef[0][j] >> 6) * (refs[n - 32 - j][0] if n - 32 - j >= 0 else 0) for j in range(8))
        if n >= 4 and y != sat(4 * rx - ((est + 16) >> 5), 12):
            ok = False
        t += GAPS[n % 4]
    check("estimate four symbols ahead of its strobe", ok)


def straddling_move():
    lane = new_lane(0x821)
    lane.coef[0] = [640] * 8
    rng = random.Random(2)
    t = 0
    for n in range(60):
        lane.step(t, True, tuple(rng.randint(-32, 31) for _ in range(4)), 0)
        t += 3
    strobe = t
    lane.step(strobe, True, (1, 1, 1, 1), 0)
    lane.history[0][-1] = 1
    symbol = lane.sent - 1
    even = sum(10 * lane.x(0, symbol + 4 - 32 - j) for j in range(0, 8, 2))
    lane.write(0x10, 0x0000)
    lane.step(strobe + 1)
    check("a move between the two tap cycles keeps the even taps only", lane.estimates[symbol + 4] == even)


# error pairing and the update

def pairing():
    lane = new_lane(0x821)
    lane.step(0, err=True, err_data=5)
    check("an error before any sample is dropped", lane.dropped == 1 and lane.paired == 0)
    t = 1
    for n in range(20):
        lane.step(t, True, (n + 1, 0, 0, 0), 0)
        t += 2
    check("a sample older than lag 12 is late", lane.error_state(t) == "late")
    lane.paired = 7
    check("lag 12 is applied", lane.error_state(t) == 12)
    before = lane.turn
    lane.step(t, err=True, err_data=1)
    check("an applied error advances the turn", lane.turn == (before + 1) % SEGMENTS)
    lane.paired = 6
    lane.step(t + 2, err=True, err_data=1)
    check("lag 13 is dropped and advances", lane.dropped == 2 and lane.paired == 7)
    lane.paired = 20
    lane.step(t + 4, err=True, err_data=1)
    check("an error with no sample keeps the count", lane.dropped == 3 and lane.paired == 20)
    lane.paired = 19
    lane.step(t + 6, True, (0, 0, 0, 0), 0, err=True, err_data=1)
    check("an error in the cycle of a strobe has the lag before it", lane.paired == 20)


def update_rule():
    lane = new_lane(0x871)
    t = 0
    for n in range(50):
        lane.step(t, True, (n % 7 - 3, 0, 0, 0), 0)
        t += 2
    m = lane.sent - 3
    lane.paired = m
    lane.step(t, err=True, err_data=-9)
    expected = [sat(-(lane.x(0, m - 32 - j) << 7), 18) for j in range(8)]
    check("the update uses the taps of its own sample", lane.coef[0] == expected)
    lane.coef[1] = [131000] * 8
    lane.paired = m
    lane.history[1] = [31] * len(lane.history[1])
    lane.step(t + 2, err=True, err_data=100)
    check("coefficients saturate at 18 bits", lane.coef[1] == [131071] * 8)


# correlator, table and registers

def correlator_windows():
    check("116 windows in a sweep", len(WINDOWS) == 116)
    check("window 28 starts at 472", WINDOWS[28][2] == 472 and WINDOWS[-1] == (3, 28, 472))


def averages_of(energy):
    return [3] * (energy // 9) + [1] * (energy % 9) + [0] * (8 - energy // 9 - energy % 9)


def ranked_table():
    lane = new_lane()
    for idx, energy in enumerate([5, 9, 9, 1, 7, 9, 3, 2, 8]):
        lane._report(1, 10 + idx, averages_of(energy))
    order = [(idx, energy) for _, idx, energy in lane.table]
    check("equal energies keep the earlier cluster first",
          order[:4] == [(11, 9), (12, 9), (15, 9), (18, 8)])
    lane._report(1, 40, averages_of(2))
    check("a full table takes no entry that is not larger than its last", len(lane.table) == 8
          and all(idx != 40 for _, idx, _ in lane.table))
    lane._report(0, 0, [10] + [0] * 7)
    check("a covered cluster sets the residual", lane.residual[0] == 100)


def covered_energy():
    lane = new_lane()
    lane.coef[0] = [64 << 6] * 8
    lane._report(0, 0, [-10] * 8)
    check("a covered cluster adds 43/64 of each coefficient to its average", lane.residual[0] == 8 * 33 ** 2)
    lane.coef[0] = [-(64 << 6) - 1] * 8
    lane._report(0, 0, [0] * 8)
    check("the scaled coefficient rounds towards minus infinity", lane.residual[0] == 8 * 44 ** 2)
    lane.coef[0] = [131071] * 8
    lane._report(0, 0, [4096] * 8)
    check("a tap counts at most 4096", lane.residual[0] == 8 * 4096 ** 2)
    lane.place[3] = (0, 0)
    lane.coef[3] = [0] * 8
    lane.coef[0] = [100 << 6] * 8
    lane._report(0, 0, [0] * 8)
    check("the lowest-index segment gives the coefficients and both take the energy",
          lane.residual[0] == lane.residual[3] == 8 * 67 ** 2)


def half_converged():
    # a cluster of average 60 a tap, its segment halfway: the scaled coefficients give 30 and
    # the residual averages the other 30
    lane = new_lane(0x820)
    lane.hysteresis = 1000
    lane.coef[4] = [(30 * 64 // 43 + 1) << 6] * 8
    lane._report(lane.place[4][0], lane.place[4][1], [30] * 8)
    check("a half-converged cluster reads its full energy", lane.residual[4] == 8 * 60 ** 2)
    for s in range(SEGMENTS):
        if s != 4:
            lane.residual[s] = 8 * 80 ** 2
    lane.table = [(0, 38, 8 * 50 ** 2)]
    ratings = [max(lane.ce(s) >> 1, lane.residual[s]) for s in range(SEGMENTS)]
    lane._sweep_end(ratings)
    check("a weaker uncovered cluster does not take a half-converged segment", lane.last_moves == [])
    lane.coef[2] = [100 << 6] * 8
    lane.residual[2] = 8 * 60 ** 2
    lane.table = []
    lane._sweep_end([max(lane.ce(s) >> 1, lane.residual[s]) for s in range(SEGMENTS)])
    check("a converged segment whose window reads low keeps its coefficient energy",
          lane.rating[2] == 8 * 100 ** 2 >> 1)


def registers():
    top = Top(SEGMENTS)
    check("ID", top.read(0x000) == 0x59454301)
    check("LANES", top.read(0x002) == 8 | SEGMENTS << 8)
    top.write(0x100, 0xFFFFFFFF)
    check("INTEG_LOG2 above 12 is stored as 12", top.read(0x100) == 0xC71)
    top.write(0x100, 0x0)
    check("INTEG_LOG2 below 4 is stored as 4", top.read(0x100) == 0x400)
    top.write(0x111, 0x3F03)
    check("idx above 56 is stored as 56 and the segment waits", top.read(0x111) == 0x3803)
    check("a segment at or above SEGMENTS reads 0", top.read(0x116) == 0 and top.read(0x170) == 0)
    check("an address that selects nothing reads 0", top.read(0x900) == 0 and top.read(0x003) == 0)
    check("reset placement", top.read(0x215) == 0x80000101)


# behaviour on a channel

def run_channel(lane, channel, symbols, delay=3, polarity=1):
    t = 0
    outputs = []
    for k in range(symbols):
        refs = channel.next_refs(0)
        rx = channel.rx(0)
        err = len(outputs) > delay
        value = polarity * error_value(outputs[len(outputs) - delay - 1]) if err else 0
        outputs.append(lane.step(t, True, refs, rx, True, err, value))
        t += GAPS[k % 4]
    return outputs


def manual_residual(polarity):
    rng = random.Random(11)
    places = [(0, 0), (1, 0), (2, 0), (3, 0), (0, 20), (2, 45)]
    channel = Channel.make(rng, [places] + [[]] * 7)
    lane = new_lane(0x821)
    lane.strict = False
    for s, (q, idx) in enumerate(places):
        lane.write(0x10 + s, q | idx << 8)
    outputs = run_channel(lane, channel, 8000, polarity=polarity)
    return statistics.pstdev(outputs[:1000]), statistics.pstdev(outputs[-1000:])


def residual_falls():
    first, last = manual_residual(1)
    print("manual placement: residual %.0f at the start, %.0f after 8000 symbols" % (first, last))
    check("the residual falls by 10 dB with manual placement", last * last * 10 < first * first)


def error_polarity():
    # an equalizer that returns decision minus input drives every coefficient the wrong way
    first, last = manual_residual(-1)
    print("errors of the opposite sign: residual %.0f at the start, %.0f after 8000 symbols" % (first, last))
    check("errors of the opposite sign do not cancel", last > first)


def automatic_mode():
    rng = random.Random(12)
    places = [(0, 9), (1, 30), (2, 47), (3, 15), (1, 52), (0, 38)]
    channel = Channel.make(rng, [places] + [[]] * 7, amplitude=(150, 220))
    lane = new_lane(0x830)
    lane.strict = False
    t = 0
    outputs = []
    placements = []
    k = 0
    while lane.sweeps < 5:
        refs = channel.next_refs(0)
        rx = channel.rx(0)
        err = len(outputs) > 3
        value = error_value(outputs[-4]) if err else 0
        outputs.append(lane.step(t, True, refs, rx, True, err, value))
        t += GAPS[k % 4]
        k += 1
        if lane.sweeps > len(placements):
            placements.append(sorted(lane.place))
    print("automatic mode: placement after each sweep %s" % placements)
    check("automatic mode finds the strong clusters", placements[-1] == sorted(places))
    check("the placement is stable after convergence", placements[-1] == placements[-2] == placements[-3])


def rating_cycle():
    # a sweep's last integrated error in cycle 100, then a register write in 101 or in 102
    outcomes = []
    for write_cycle in (101, 102):
        lane = new_lane(0x820)
        lane.window = len(WINDOWS) - 1
        lane.corr_k = 4
        lane.corr_count = (1 << 4) - 1
        lane.table = [(0, 38, 10 ** 6)]
        lane._integrate(100, 0, 0)
        lane.advance_to(write_cycle)
        lane.write(0x01, 0xFFFFFFF)
        lane.advance_to(133)
        outcomes.append(lane.last_moves)
    check("HYSTERESIS written in u_e + 1 is read at the sweep end", outcomes[0] == [])
    check("HYSTERESIS written in u_e + 2 waits for the next sweep end", len(outcomes[1]) == 1)

    lane = new_lane(0x820)
    lane.coef[1] = [200 << 6] * 8
    lane.window = len(WINDOWS) - 1
    lane.corr_k = 4
    lane.corr_count = (1 << 4) - 1
    lane._integrate(100, 0, 0)
    lane.advance_to(101)
    lane.write(0x11, 0x2600)
    lane.advance_to(133)
    check("a register move in u_e + 1 cancels the segment's coefficient energy in its rating",
          lane.rating[1] == 0)


for test in (rating_cycle, estimate_lead, straddling_move, pairing, update_rule, correlator_windows, ranked_table,
             covered_energy, half_converged,
             registers, residual_falls, error_polarity, automatic_mode):
    test()
print("check_model: %d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
