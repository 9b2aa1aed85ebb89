#!/usr/bin/env python3
"""Closed-loop model runs of the automatic allocation at chosen INTEG_LOG2 and HYSTERESIS."""

import argparse
import json
import os
import random
import sys
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gen_cases import Channel, error_value, spread_places, sweeps_channel, workload_channel  # noqa: E402
from ymir_model import LANES, Lane, read_segments  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GAPS = (2, 2, 2, 3)
ERROR_DELAY = 3
MAX_JOBS = 8


# channels of the bench runs, with the STEP that each run uses

def workload_lanes(rng, segments):
    return workload_channel(rng, segments)[0].clusters


def sweeps_lanes(rng, segments):
    return sweeps_channel(rng, segments)[0].clusters[:4]


def spread_lanes(rng, segments):
    return Channel.make(rng, [spread_places(rng, segments) for _ in range(LANES)]).clusters


CHANNELS = {"workload": (workload_lanes, 3), "sweeps": (sweeps_lanes, 2), "spread": (spread_lanes, 3)}


def energy(taps):
    return sum(v * v for v in taps)


def best_places(clusters, segments):
    strongest = sorted(clusters, key=lambda c: -energy(c[2]))[:segments]
    return sorted((q, idx) for q, idx, _ in strongest)


class Probe(Lane):
    """A lane that notes, at every sweep end, its moves, the strongest clusters it covers and the margin
    of the walk's first step."""

    def __init__(self, segments, best):
        super().__init__(segments, strict=False)
        self.best = best
        self.ends = []

    def _sweep_end(self, ratings):
        excess = self.table[0][2] - min(ratings) if self.table else None
        super()._sweep_end(ratings)
        self.ends.append({"excess": excess,
                          "moves": len(self.last_moves),
                          "stray": sum(1 for _, q, idx in self.last_moves if (q, idx) not in self.best),
                          "covered": sorted({p for p in self.place if p in self.best})})


def hold_placement(lane, best):
    covered = set()
    free = []
    for s, spot in enumerate(lane.place):
        if spot in best and spot not in covered:
            covered.add(spot)
        else:
            free.append(s)
    for s, spot in zip(free, [p for p in best if p not in covered]):
        lane.write(0x10 + s, spot[0] | spot[1] << 8)


def run_lane(job):
    run, recipe, seed, index, clusters, step, k, hysteresis, sweeps, segments = job
    channel = Channel(random.Random("%s-%d-%d" % (recipe, seed, index)), [clusters])
    best = best_places(clusters, segments)
    lane = Probe(segments, best)
    lane.write(0x00, int(run == "hold") | step << 4 | k << 8)
    lane.write(0x01, hysteresis)
    if run == "hold":
        hold_placement(lane, best)
    outputs = []
    t = 0
    n = 0
    while lane.sweeps < sweeps:
        err = len(outputs) > ERROR_DELAY
        value = error_value(outputs[-ERROR_DELAY - 1]) if err else 0
        outputs.append(lane.step(t, True, channel.next_refs(0), channel.rx(0), True, err, value))
        t += GAPS[n % 4]
        n += 1
        if lane.manual and lane.sweeps:
            lane.write(0x00, step << 4 | k << 8)

    # settled from the first sweep end after which the strongest clusters stay covered
    settled = None
    for end in range(len(lane.ends), 0, -1):
        if lane.ends[end - 1]["covered"] != best:
            break
        settled = end
    search = lane.ends[:settled] if settled is not None else lane.ends
    after = lane.ends[settled:] if settled is not None else []
    excess = [end["excess"] for end in after if end["excess"] is not None]
    return {"run": run, "recipe": recipe, "seed": seed, "lane": index, "k": k, "hysteresis": hysteresis,
            "settled": settled, "symbols": n,
            "stray_before": sum(end["stray"] for end in search),
            "moves_after": sum(end["moves"] for end in after),
            "excess": max(excess) if excess else None}


def summarize(results):
    groups = {}
    for result in results:
        groups.setdefault((result["run"], result["k"], result["recipe"]), []).append(result)
    lines = ["%-6s %2s %-8s %5s %7s %9s %12s %11s %10s" % (
        "run", "K", "channel", "lanes", "settled", "sweeps", "stray before", "moves after", "excess")]
    for key in sorted(groups, key=lambda key: (key[0], key[1], key[2])):
        group = groups[key]
        settled = [r["settled"] for r in group if r["settled"] is not None]
        excess = [r["excess"] for r in group if r["excess"] is not None]
        lines.append("%-6s %2d %-8s %5d %7d %9s %12d %11d %10s" % (
            key[0], key[1], key[2], len(group), len(settled),
            "%d to %d" % (min(settled), max(settled)) if settled else "-",
            sum(r["stray_before"] for r in group), sum(r["moves_after"] for r in group),
            max(excess) if excess else "-"))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", choices=["search", "hold"],
                        help="search starts from the reset placement, hold from the strongest clusters "
                        "after one sweep in manual mode")
    parser.add_argument("--k", type=int, nargs="+", required=True)
    parser.add_argument("--hysteresis", type=int, default=4096)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--sweeps", type=int, default=12)
    parser.add_argument("--channels", nargs="+", choices=sorted(CHANNELS), default=sorted(CHANNELS))
    parser.add_argument("--settle-within", type=int,
                        help="fail unless every lane settles within this many sweeps and never moves after")
    parser.add_argument("--json", help="also write every lane's result to this file")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS)
    parser.add_argument("--package", default=os.path.join(ROOT, "rtl", "ymir_pkg.sv"))
    args = parser.parse_args()
    if args.settle_within is not None and args.sweeps < args.settle_within + 2:
        parser.error("--sweeps must leave two sweeps after --settle-within")
    segments = read_segments(args.package)

    jobs = []
    for k in args.k:
        for recipe in args.channels:
            build, step = CHANNELS[recipe]
            for seed in args.seeds:
                for index, clusters in enumerate(build(random.Random(seed), segments)):
                    jobs.append((args.run, recipe, seed, index, clusters, step, k, args.hysteresis, args.sweeps,
                                 segments))
    jobs.sort(key=lambda job: -job[6])
    with Pool(min(args.jobs, MAX_JOBS)) as pool:
        results = pool.map(run_lane, jobs, chunksize=1)

    if args.json:
        with open(args.json, "w") as handle:
            json.dump(results, handle, indent=1)
    print("%s run, HYSTERESIS %d, seeds %s, %d sweeps, %d segments" % (
        args.run, args.hysteresis, " ".join(map(str, args.seeds)), args.sweeps, segments))
    for line in summarize(results):
        print(line)
    if args.settle_within is None:
        return 0
    failures = [r for r in results if r["settled"] is None or r["settled"] > args.settle_within or r["moves_after"]]
    for r in failures:
        print("FAIL  K %d, %s seed %d lane %d: settled at sweep %s, %d moves after" % (
            r["k"], r["recipe"], r["seed"], r["lane"], r["settled"], r["moves_after"]))
    print("%s: %d of %d lanes settled within %d sweeps and stayed" % (
        "PASS" if not failures else "FAIL", len(results) - len(failures), len(results), args.settle_within))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
