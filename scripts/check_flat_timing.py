#!/usr/bin/env python3
import argparse
import os
import re
import sys

PROCESS = {"slow": "SS", "fast": "FF", "typical": "TT"}
NUMBER = r"-?\d+(?:\.\d+)?"

LINES = {
    "corner": re.compile(r"corner (\w+)$"),
    "run": re.compile(r"run (flat|own)$"),
    "liberty": re.compile(r"liberty (\S+)$"),
    "netlist": re.compile(r"netlist (\S+)$"),
    "lanes": re.compile(r"lanes (\d+)((?: \S+)*)$"),
    "parasitics": re.compile(r"parasitics (\S+) (\S+)$"),
    "constraints": re.compile(r"constraints (\S+)$"),
    "reference": re.compile(rf"reference (\S+) (\S+) mean ({NUMBER})$"),
    "setup": re.compile(rf"setup worst ({NUMBER}) tns ({NUMBER}) violating (\d+)$"),
    "hold": re.compile(rf"hold worst ({NUMBER}) tns ({NUMBER}) violating (\d+)$"),
    "unconstrained": re.compile(r"unconstrained (\d+)$"),
    "unannotated": re.compile(r"unannotated (\d+)(?: .*)?$"),
    "path": re.compile(rf"path (setup|hold) (cross|inside (\S+)) ({NUMBER}) (\S+) (\S+)$"),
    "end": re.compile(r"end of report$"),
}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        ok = bool(ok)
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1
        return ok


def read_report(path):
    found = {key: [] for key in LINES}
    unparsed = []
    last = ""
    for line in open(path, errors="replace"):
        line = line.rstrip()
        if not line:
            continue
        last = line
        key = line.split()[0]
        if key not in LINES:
            continue
        match = LINES[key].match(line)
        if match:
            found[key].append(match.groups())
        else:
            unparsed.append(line)
    found["complete"] = last == "end of report"
    found["unparsed"] = unparsed
    return found


def one(found, key):
    return found[key][0] if len(found[key]) == 1 else None


def check_report(report, path, run, mode, corner, lanes):
    label = f"{run} {mode} {corner}"
    if not report.check(os.path.exists(path), f"{label}: report {path}"):
        return None
    found = read_report(path)
    ok = report.check(found["complete"], f"{label}: report complete")
    ok &= report.check(not found["unparsed"], f"{label}: every result line parsed"
                       + "".join(f"\n      {line}" for line in found["unparsed"][:5]))
    ok &= report.check(one(found, "run") == (run,) and one(found, "corner") == (corner,),
                       f"{label}: run and corner as named")

    sdc = one(found, "constraints")
    ok &= report.check(sdc is not None and os.path.basename(sdc[0]) == f"ymir_ec.{mode}.sdc"
                       and os.path.exists(sdc[0]), f"{label}: constraints ymir_ec.{mode}.sdc read")

    libraries = [os.path.basename(entry[0]) for entry in found["liberty"]]
    cells = [name for name in libraries if name.startswith("asap7sc7p5t_")]
    lane_views = [name for name in libraries if name.startswith("ymir_lane_")]
    wanted_views = [] if run == "flat" else [f"ymir_lane_{corner}.lib"]
    ok &= report.check(cells and all(f"_{PROCESS[corner]}_" in name for name in cells)
                       and "fakeregfile_64x64.lib" in libraries and lane_views == wanted_views,
                       f"{label}: {len(cells)} cell libraries at {PROCESS[corner]}, the macro's view"
                       + (", no lane view" if run == "flat" else f", the lane's {corner} view"))

    netlists = [entry[0] for entry in found["netlist"]]
    ok &= report.check(len(netlists) == (2 if run == "flat" else 1) and all(map(os.path.exists, netlists)),
                       f"{label}: {len(netlists)} netlists read")

    count = one(found, "lanes")
    names = count[1].split() if count else []
    ok &= report.check(count is not None and int(count[0]) == lanes == len(names),
                       f"{label}: {len(names)} lane instances, {lanes} expected")
    spefs = {instance: file for instance, file in found["parasitics"]}
    wanted = ["ymir_ec"] + (names if run == "flat" else [])
    ok &= report.check(sorted(spefs) == sorted(wanted) and len(found["parasitics"]) == len(wanted)
                       and all(map(os.path.exists, spefs.values())),
                       f"{label}: parasitics of the top" + (f" and of {len(names)} lanes by path" if run == "flat" else ""))

    results = {}
    for check in ("setup", "hold"):
        entry = one(found, check)
        ok &= report.check(entry is not None, f"{label}: {check} result")
        if entry:
            results[check] = (float(entry[0]), float(entry[1]), int(entry[2]))
    for key in ("unconstrained", "unannotated"):
        entry = one(found, key)
        ok &= report.check(entry is not None, f"{label}: {key} count")
        if entry:
            results[key] = int(entry[0])
    if "unannotated" in results:
        ok &= report.check(results["unannotated"] == 0,
                           f"{label}: {results['unannotated']} loaded nets without parasitics")

    paths = [(check, kind.split()[0], lane, float(slack), start, end)
             for check, kind, lane, slack, start, end in found["path"]]
    for check in ("setup", "hold"):
        ok &= report.check(any(p[0] == check and p[1] == "cross" for p in paths),
                           f"{label}: {check} paths across a lane's edge")
        if run == "flat":
            inside = {p[2] for p in paths if p[0] == check and p[1] == "inside"}
            ok &= report.check(inside == set(names), f"{label}: {check} paths inside {len(inside)} lanes")
    results["paths"] = paths
    results["reference"] = {clock: pin for clock, pin, _ in found["reference"]}
    return results if ok else None


def lane_hold(path):
    if not os.path.exists(path):
        return None
    text = open(path, errors="replace").read()
    if not re.search(r"^mode ymir_lane\.func\.sdc, fast corner", text, re.M):
        return None
    found = re.search(rf"^worst slack min ({NUMBER})$", text, re.M)
    return float(found.group(1)) if found else None


def worst(paths, check, kind):
    chosen = [p for p in paths if p[0] == check and p[1] == kind]
    return min(chosen, key=lambda p: p[3]) if chosen else None


def summary(results, modes, corners, lane_report):
    print()
    print(f"{'run':5} {'mode':5} {'corner':6} {'setup ps':>9} {'tns':>8} {'fail':>5} "
          f"{'hold ps':>8} {'tns':>8} {'fail':>5} {'unconstrained':>13}")
    for mode in modes:
        for corner in corners:
            for run in ("flat", "own"):
                entry = results.get((run, mode, corner))
                if not entry:
                    print(f"{run:5} {mode:5} {corner:6} no result")
                    continue
                setup, hold = entry["setup"], entry["hold"]
                print(f"{run:5} {mode:5} {corner:6} {setup[0]:9.1f} {setup[1]:8.1f} {setup[2]:5d} "
                      f"{hold[0]:8.1f} {hold[1]:8.1f} {hold[2]:5d} {entry['unconstrained']:13d}")

    print()
    print("worst flat paths across a lane's edge and inside a lane")
    for mode in modes:
        for corner in corners:
            entry = results.get(("flat", mode, corner))
            if not entry:
                continue
            for check in ("setup", "hold"):
                for kind in ("cross", "inside"):
                    path = worst(entry["paths"], check, kind)
                    if path:
                        print(f"  {mode:5} {corner:4} {check:5} {kind:6} {path[3]:8.1f}  {path[4]} -> {path[5]}")

    flat = results.get(("flat", "func", "fast"))
    if flat and lane_report is not None:
        path = worst(flat["paths"], "hold", "inside")
        print()
        print(f"hold inside a lane, func at FF: {path[3]:.1f} ps flat, {lane_report:.1f} ps in the lane's own "
              f"final report, {path[3] - lane_report:+.1f} ps flat")
    print()


def check(args):
    report = Report()
    results = {}
    for mode in args.modes:
        for corner in args.corners:
            for run, folder in (("flat", args.flat), ("own", args.own)):
                path = os.path.join(folder, f"{run}_{mode}_{corner}.txt")
                entry = check_report(report, path, run, mode, corner, args.lanes)
                if entry:
                    results[(run, mode, corner)] = entry

    for mode in args.modes:
        for corner in args.corners:
            flat, own = results.get(("flat", mode, corner)), results.get(("own", mode, corner))
            label = f"{mode} {corner}"
            if not report.check(flat is not None and own is not None, f"{label}: both runs read"):
                continue
            for name in ("setup", "hold"):
                slack, tns, failing = flat[name]
                report.check(slack >= 0 and failing == 0,
                             f"{name} {label}: worst {slack:.1f} ps, {failing} endpoints failing")
            report.check(flat["unconstrained"] <= own["unconstrained"],
                         f"unconstrained {label}: {flat['unconstrained']} flat, {own['unconstrained']} in the top's own run")
            for clock, pin in own["reference"].items():
                if flat["reference"].get(clock) != pin:
                    print(f"note  {label}: port budgets of {clock} count from {flat['reference'].get(clock)} flat, "
                          f"from {pin} in the top's own run")

    lane_report = None
    if "func" in args.modes and "fast" in args.corners:
        lane_report = lane_hold(args.lane_report)
        report.check(lane_report is not None, f"lane's own hold at FF read from {args.lane_report}")

    summary(results, args.modes, args.corners, lane_report)
    print(f"{report.failures} failed")
    print("FLAT FAIL" if report.failures else "FLAT PASS")
    return 1 if report.failures else 0


def plant(args):
    found = read_report(args.report)
    paths = [entry for entry in found["path"] if entry[0] == "setup" and entry[1].startswith("inside")]
    if not paths:
        print(f"no setup path inside a lane in {args.report}")
        return 1
    endpoint = min(paths, key=lambda entry: float(entry[3]))[5]
    instance, pin = endpoint.split("/", 1)[1].rsplit("/", 1)

    lines = open(args.spef).read().split("\n")
    names = {}
    for line in lines:
        if line.startswith("*D_NET"):
            break
        match = re.match(r"(\*\d+) (\S+)$", line)
        if match:
            names[match.group(2).replace("\\", "")] = match.group(1)
    if instance not in names:
        print(f"{instance} not in {args.spef}")
        return 1
    load = f"*I {names[instance]}:{pin} I "

    start = None
    for number, line in enumerate(lines):
        if line.startswith("*D_NET"):
            start = number
        elif line.startswith(load) and start is not None:
            break
    else:
        print(f"no net of {args.spef} loads {instance}/{pin}")
        return 1

    fields = lines[start].split()
    net = next((name for name, key in names.items() if key == fields[1]), fields[1])
    lines[start] = f"{fields[0]} {fields[1]} {float(fields[2]) * args.scale:g}"
    section = None
    for number in range(start + 1, len(lines)):
        line = lines[number]
        if line.startswith("*END"):
            break
        if line.startswith("*"):
            section = line.split()[0]
        elif section == "*CAP" and line.strip():
            fields = line.split()
            lines[number] = " ".join(fields[:-1] + [f"{float(fields[-1]) * args.scale:g}"])
    open(args.out, "w").write("\n".join(lines))
    print(f"planted: net {net}, which loads {instance}/{pin}, at {args.scale:g} times its capacitance")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    judge = commands.add_parser("check", help="judge the flat reports against the top's own")
    judge.add_argument("--flat", required=True, help="folder of flat_MODE_CORNER.txt")
    judge.add_argument("--own", required=True, help="folder of own_MODE_CORNER.txt")
    judge.add_argument("--modes", nargs="+", required=True)
    judge.add_argument("--corners", nargs="+", required=True, choices=sorted(PROCESS))
    judge.add_argument("--lanes", type=int, required=True)
    judge.add_argument("--lane-report", required=True, help="the lane's own final timing, func at FF")

    fault = commands.add_parser("plant", help="scale the net into the worst setup endpoint inside a lane")
    fault.add_argument("spef", help="the lane's SPEF")
    fault.add_argument("out")
    fault.add_argument("--report", required=True, help="a flat report")
    fault.add_argument("--scale", type=float, required=True)

    args = parser.parse_args()
    return check(args) if args.command == "check" else plant(args)


if __name__ == "__main__":
    sys.exit(main())
