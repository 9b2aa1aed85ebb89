#!/usr/bin/env python3
import argparse
import os
import re
import sys

NUMBER = r"-?\d+(?:\.\d+)?"
DESIGNS = {"lane": "ymir_lane", "top": "ymir_ec"}
CLOCKS = {"lane": ["clk"], "top": ["clk", "clk_reg"]}

LINES = {
    "level": re.compile(r"level (lane|top)$"),
    "corner": re.compile(r"corner (\w+)$"),
    "liberty": re.compile(r"liberty (\S+)$"),
    "database": re.compile(r"database (\S+) (\S+)$"),
    "parasitics": re.compile(r"parasitics (\S+)$"),
    "constraints": re.compile(r"constraints (\S+)$"),
    "clock": re.compile(rf"clock (\S+) period ({NUMBER}) sources (.+)$"),
    "net": re.compile(rf"net (\S+) (source|buffer|inverter|gate|logic) (\S+) ({NUMBER}) (\S+) (\d+)$"),
    "sinks": re.compile(rf"sinks (\S+) (register|block) (\S+) (\d+) ({NUMBER}) ({NUMBER}) ({NUMBER}) (\S+) (\S+)$"),
    "others": re.compile(r"others (\S+) (\d+)(?: (.*))?$"),
    "registers": re.compile(r"registers (\S+) (\d+) missed (\d+)(?: (.*))?$"),
    "gates": re.compile(r"gates (\d+) missed (\d+)(?: (.*))?$"),
    "outside": re.compile(r"outside (\d+)(?: (.*))?$"),
    "unannotated": re.compile(r"unannotated (\d+)(?: (.*))?$"),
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
    with open(path, errors="replace") as report:
        for line in report:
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


def check_level(report, level, path, limit, lanes):
    design = DESIGNS[level]
    if not report.check(os.path.isfile(path), f"{level}: report {path}"):
        return None
    found = read_report(path)
    ok = report.check(found["complete"], f"{level}: report complete")
    ok &= report.check(not found["unparsed"], f"{level}: every result line parsed"
                       + "".join(f"\n      {line}" for line in found["unparsed"][:5]))
    ok &= report.check(one(found, "level") == (level,) and one(found, "corner") == ("slow",),
                       f"{level}: level and corner as named")

    libraries = [os.path.basename(entry[0]) for entry in found["liberty"]]
    cells = [name for name in libraries if name.startswith("asap7sc7p5t_")]
    views = [name for name in libraries if name.startswith("ymir_lane_")]
    wanted_views = ["ymir_lane_slow.lib"] if level == "top" else []
    ok &= report.check(cells and all("_SS_" in name for name in cells)
                       and "fakeregfile_64x64.lib" in libraries and views == wanted_views,
                       f"{level}: {len(cells)} cell libraries at SS, the macro's view"
                       + (", the lane's slow view" if level == "top" else ""))

    database = one(found, "database")
    ok &= report.check(database is not None and database[0] == design and os.path.isfile(database[1]),
                       f"{level}: routed database of {design}")
    spef = one(found, "parasitics")
    ok &= report.check(spef is not None and os.path.isfile(spef[0]),
                       f"{level}: extracted parasitics {spef[0] if spef else 'missing'}")
    sdc = one(found, "constraints")
    ok &= report.check(sdc is not None and os.path.basename(sdc[0]) == f"{design}.func.sdc",
                       f"{level}: constraints {design}.func.sdc")

    clocks = [entry[0] for entry in found["clock"]]
    ok &= report.check(sorted(clocks) == sorted(CLOCKS[level]),
                       f"{level}: clocks {' '.join(clocks)}, {' '.join(CLOCKS[level])} expected")

    nets = [(clock, driver, name, float(slew), pin, int(loads))
            for clock, driver, name, slew, pin, loads in found["net"]]
    sinks = [(clock, kind, ref, int(count), float(early), float(first), float(last), first_pin, last_pin)
             for clock, kind, ref, count, early, first, last, first_pin, last_pin in found["sinks"]]
    for clock in clocks:
        ok &= report.check(any(net[0] == clock for net in nets) and any(sink[0] == clock for sink in sinks),
                           f"{level} {clock}: traced to {sum(net[0] == clock for net in nets)} nets and "
                           f"{sum(sink[3] for sink in sinks if sink[0] == clock)} sinks")
    for clock in clocks:
        entries = [entry for entry in found["registers"] if entry[0] == clock]
        ok &= report.check(len(entries) == 1 and entries[0][2] == "0",
                           f"{level} {clock}: register clock pins reached"
                           + "".join(f", {int(total) - int(missed)} of {total}" + (f", missed {names}" if names else "")
                                     for _, total, missed, names in entries))
        ok &= report.check(sum(entry[0] == clock for entry in found["others"]) == 1,
                           f"{level} {clock}: other loads of the clock counted")
    if level == "top":
        blocks = sum(sink[3] for sink in sinks if sink[0] == "clk" and sink[2] == "ymir_lane")
        ok &= report.check(blocks == lanes, f"{level} clk: {blocks} lane clk pins among the sinks, {lanes} expected")

    gates = one(found, "gates")
    ok &= report.check(gates is not None and gates[1] == "0",
                       f"{level}: clock gates traced, {gates[0] if gates else '?'} in the netlist"
                       + (f", missed {gates[2]}" if gates and gates[2] else ""))
    ok &= report.check(sum(net[1] == "gate" for net in nets) == (int(gates[0]) if gates else -1),
                       f"{level}: {sum(net[1] == 'gate' for net in nets)} nets behind the clock gates")
    outside = one(found, "outside")
    ok &= report.check(outside is not None and outside[0] == "0",
                       f"{level}: no clock pin of the timer outside the trace"
                       + (f", {outside[0]} such as {outside[1]}" if outside and outside[1] else ""))
    unannotated = one(found, "unannotated")
    ok &= report.check(unannotated is not None and unannotated[0] == "0",
                       f"{level}: every clock net has parasitics"
                       + (f", {unannotated[0]} without, such as {unannotated[1]}" if unannotated and unannotated[1] else ""))
    for clock, count, names in found["others"]:
        if count != "0":
            print(f"note  {level} {clock}: the clock reaches {count} pins that are no clock pins, such as {names}")

    slow = [net for net in nets if net[3] > limit]
    for clock, driver, name, slew, pin, loads in sorted(slow, key=lambda net: -net[3]):
        report.check(False, f"{level} {clock} net {name}: {slew:.1f} ps at {pin}, limit {limit:g} ps")
    worst = max(nets, key=lambda net: net[3]) if nets else None
    report.check(worst is not None and not slow,
                 f"{level}: {len(nets)} clock nets, worst {worst[3] if worst else float('nan'):.1f} ps, "
                 f"limit {limit:g} ps")
    return {"nets": nets, "sinks": sinks, "clocks": clocks} if ok else None


def summary(results, limit):
    print()
    print(f"{'level':5} {'clock':7} {'nets':>5} {'gated':>5} {'over':>4} {'worst ps':>8}  worst net, pin")
    for level, entry in results.items():
        for clock in entry["clocks"]:
            nets = [net for net in entry["nets"] if net[0] == clock]
            worst = max(nets, key=lambda net: net[3])
            print(f"{level:5} {clock:7} {len(nets):5d} {sum(net[1] == 'gate' for net in nets):5d} "
                  f"{sum(net[3] > limit for net in nets):4d} {worst[3]:8.1f}  {worst[2]}, {worst[4]}")

    print()
    print("slowest clock nets, ps")
    for level, entry in results.items():
        for clock, driver, name, slew, pin, loads in sorted(entry["nets"], key=lambda net: -net[3])[:5]:
            print(f"  {level:5} {clock:7} {slew:6.1f}  {driver:8} {name}, at {pin}, fanout {loads}")

    print()
    print("clock arrival at the sinks, SS, propagated, in ps; the skew is the spread of the late arrivals")
    print(f"{'level':5} {'clock':7} {'sinks':28} {'count':>5} {'early min':>9} {'late min':>8} "
          f"{'late max':>8} {'skew':>6}")
    for level, entry in results.items():
        for clock in entry["clocks"]:
            rows = [sink for sink in entry["sinks"] if sink[0] == clock]
            for sink in rows:
                name = "flops" if sink[1] == "register" else f"{sink[2]} clock pins"
                print(f"{level:5} {clock:7} {name:28} {sink[3]:5d} {sink[4]:9.1f} {sink[5]:8.1f} "
                      f"{sink[6]:8.1f} {sink[6] - sink[5]:6.1f}")
            if len(rows) > 1:
                early = min(sink[4] for sink in rows)
                first = min(sink[5] for sink in rows)
                last = max(sink[6] for sink in rows)
                print(f"{level:5} {clock:7} {'all':28} {sum(sink[3] for sink in rows):5d} {early:9.1f} "
                      f"{first:8.1f} {last:8.1f} {last - first:6.1f}")
    if "top" in results:
        print("At the top, each lane's clk pin counts as one sink. Its arrival leaves out the lane's own insertion.")
    print()


def check(args):
    report = Report()
    levels = {"lane": args.lane, "top": args.top}
    results = {}
    for level, path in levels.items():
        if path is None:
            continue
        entry = check_level(report, level, path, args.limit, args.lanes)
        if entry:
            results[level] = entry
    report.check(results and results.keys() == {level for level, path in levels.items() if path},
                 f"levels judged: {' '.join(results) or 'none'}")
    if results:
        summary(results, args.limit)
    print(f"{report.failures} failed")
    print("CLOCK FAIL" if report.failures else "CLOCK PASS")
    return 1 if report.failures else 0


def plant(args):
    found = read_report(args.report)
    gated = [entry for entry in found["net"] if entry[1] == "gate"]
    if not gated:
        print(f"no net behind a clock gate in {args.report}")
        return 1
    net = max(gated, key=lambda entry: float(entry[3]))[2]

    with open(args.spef) as spef:
        lines = spef.read().split("\n")
    key = None
    for line in lines:
        if line.startswith("*D_NET"):
            break
        match = re.match(r"(\*\d+) (\S+)$", line)
        if match and match.group(2).replace("\\", "") == net:
            key = match.group(1)
    start = next((number for number, line in enumerate(lines)
                  if key and line.startswith(f"*D_NET {key} ")), None)
    if start is None:
        print(f"net {net} not in {args.spef}")
        return 1

    fields = lines[start].split()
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
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"planted: net {net}, behind a clock gate, at {args.scale:g} times its wire capacitance")
    return 0


def sink_range(report, path):
    found = read_report(path)
    corner = one(found, "corner")
    registers = [entry for entry in found["sinks"] if entry[1] == "register"]
    ok = report.check(found["complete"] and not found["unparsed"] and corner and len(registers) == 1,
                      f"{path}: complete, every line read, one register group"
                      + "".join(f"; unparsed line: {line}" for line in found["unparsed"][:3]))
    if not ok:
        return None, None
    entry = registers[0]
    return corner[0], (float(entry[4]), float(entry[6]))


def insertion(args):
    report = Report()
    for released, new in zip(args.released, args.new):
        corner, before = sink_range(report, released)
        new_corner, after = sink_range(report, new)
        if before is None or after is None:
            continue
        report.check(corner == new_corner, f"{new}: corner {new_corner}, as the released report's {corner}")
        for name, old, value in (("earliest", before[0], after[0]), ("latest", before[1], after[1])):
            report.check(abs(value - old) <= args.limit,
                         f"{corner} {name} register clock arrival {value:.1f} ps, released {old:.1f} ps, "
                         f"{value - old:+.1f} ps (at most {args.limit:g} ps either way)")
    report.check(args.released and len(args.released) == len(args.new), "each new report has a released one")
    print(f"{report.failures} failed")
    print("INSERTION FAIL" if report.failures else "INSERTION PASS")
    return 1 if report.failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    judge = commands.add_parser("check", help="judge the clock transition reports")
    judge.add_argument("--lane", help="report of the lane")
    judge.add_argument("--top", help="report of the top")
    judge.add_argument("--limit", type=float, required=True, help="largest transition on a clock net, ps")
    judge.add_argument("--lanes", type=int, default=8, help="lane instances at the top")

    fault = commands.add_parser("plant", help="load the slowest net behind a clock gate in a copy of the SPEF")
    fault.add_argument("report")
    fault.add_argument("spef")
    fault.add_argument("out")
    fault.add_argument("--scale", type=float, required=True)

    delay = commands.add_parser("insertion", help="compare a lane's clock arrival at its registers with a released lane's")
    delay.add_argument("--released", action="append", required=True, help="report of the released lane, a corner each")
    delay.add_argument("--new", action="append", required=True, help="report of the new lane, in the same order")
    delay.add_argument("--limit", type=float, required=True, help="largest change of the earliest and latest arrival, ps")

    args = parser.parse_args()
    return {"check": check, "plant": plant, "insertion": insertion}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
