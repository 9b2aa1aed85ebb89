#!/usr/bin/env python3
"""Closed-loop model runs of the automatic allocation on channels of random clusters spread over an energy range."""

import argparse
import math
import os
import random
import sys
from collections import Counter
from multiprocessing import Pool

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from allocation_runs import run_lane  # noqa: E402
from ymir_model import read_segments  # noqa: E402

OFFSET_INDICES = 57
TAPS = 8

# rx_sample is the tap sum scaled down by 2^7, and a cluster of energy E has a
# tap sum of squares of E / 7280 in rx_sample LSBs
TAP_SCALE = 128
ENERGY_SCALE = 7280


def cluster_taps(rng, energy):
    shape = [rng.uniform(0.3, 1.3) * rng.choice([-1, 1]) for _ in range(TAPS)]
    gain = math.sqrt(energy / ENERGY_SCALE / sum(v * v for v in shape))
    return [int(round(TAP_SCALE * gain * v)) for v in shape]


def lane_clusters(rng, energies):
    places = []
    while len(places) < len(energies):
        spot = (rng.randrange(4), rng.randrange(OFFSET_INDICES))
        if all(spot[0] != q or abs(spot[1] - idx) > 1 for q, idx in places):
            places.append(spot)
    return [(q, idx, cluster_taps(rng, energy)) for (q, idx), energy in zip(places, energies)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--k", type=int, default=7)
    parser.add_argument("--step", type=int, default=2)
    parser.add_argument("--hysteresis", type=int, default=4096)
    parser.add_argument("--lanes", type=int, default=128)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sweeps", type=int, default=8)
    parser.add_argument("--low", type=float, default=6400)
    parser.add_argument("--high", type=float, default=63000)
    parser.add_argument("--extra", type=float, nargs="*", default=[],
                        help="energies of further clusters on each lane's channel")
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()
    segments = read_segments(os.path.join(ROOT, "rtl", "ymir_pkg.sv"))

    # segments clusters spread evenly over the range, and the further ones
    rng = random.Random(args.seed)
    step = (args.high - args.low) / (segments - 1)
    energies = [args.low + s * step for s in range(segments)] + list(args.extra)
    jobs = []
    for index in range(args.lanes):
        clusters = lane_clusters(rng, energies)
        jobs.append(("search", "random-%d" % args.seed, args.seed, index, clusters, args.step, args.k,
                     args.hysteresis, args.sweeps, segments))
    with Pool(args.jobs) as pool:
        results = pool.map(run_lane, jobs, chunksize=1)

    print("K %d, STEP %d, HYSTERESIS %d, seed %d, %d lanes, %d sweeps, energies %s" % (
        args.k, args.step, args.hysteresis, args.seed, args.lanes, args.sweeps,
        " ".join("%d" % e for e in energies)))
    settled = Counter(r["settled"] for r in results)
    for end in sorted(e for e in settled if e is not None):
        print("settled at sweep end %d: %d lanes" % (end, settled[end]))
    print("not settled in %d sweeps: %d lanes" % (args.sweeps, settled[None]))
    print("stray moves before settling: %d" % sum(r["stray_before"] for r in results))
    print("moves after settling: %d" % sum(r["moves_after"] for r in results))
    for r in results:
        if r["settled"] is None or r["settled"] > 4:
            print("  lane %d: settled at sweep end %s, %d stray moves" % (r["lane"], r["settled"], r["stray_before"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
