#!/usr/bin/env python3
"""Sort the top's hold cells by the path that each one serves.

Reads the reports of flow/scripts/hold_cells.tcl, one a mode and corner, and
prints the cells, their area and the hold slack of their ends with and
without them, class by class. Exits 2 when a report cannot be read.
"""
import argparse
import statistics
import sys

CLASSES = [
    ("input", "input ports, core clock"),
    ("register_port", "register port, clk_reg"),
    ("into_lane", "into the lanes' pins"),
    ("out_of_lane", "out of the lanes' pins"),
    ("output", "output ports"),
    ("scan", "scan links"),
    ("register", "register to register, core clock"),
    ("test", "test pins, constant at sign-off"),
]
STAGES = ["routed", "without hold cells", "without hold cells and resized port buffers"]


class Unreadable(Exception):
    pass


def read_report(path):
    with open(path, encoding="utf-8", errors="replace") as report:
        lines = report.read().splitlines()
    if "end of report" not in lines:
        raise Unreadable(f"{path}: incomplete, no 'end of report'")
    cells, ends, shapes, buffers, worst = {}, {}, {}, {}, {}
    own = None
    for line in lines:
        fields = line.split()
        if not fields or line == "end of report":
            continue
        try:
            if fields[0] == "cell" and len(fields) == 5 and fields[4] == "none":
                cells[fields[1]] = {"master": fields[2], "area": float(fields[3]), "path": None}
            elif fields[0] == "cell" and len(fields) == 9:
                cells[fields[1]] = {"master": fields[2], "area": float(fields[3]), "path": {
                    "slack": float(fields[4]), "start": fields[5], "start_clock": fields[6],
                    "end": fields[7], "end_clock": fields[8]}}
            elif fields[0] == "end" and len(fields) == 2 + len(STAGES):
                ends[fields[1]] = [float(value) for value in fields[2:]]
            elif fields[0] == "shape" and len(fields) == 7:
                shapes[fields[1]] = dict(zip(["launch", "capture", "crpr", "check", "data"], map(float, fields[2:])))
                shapes[fields[1]]["crpr"] = abs(shapes[fields[1]]["crpr"])
            elif line.startswith("own area ") and len(fields) == 3:
                own = float(fields[2])
            elif fields[0] == "port_buffer" and len(fields) == 5:
                buffers[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
            elif line.startswith("worst hold ") and len(fields) > 3:
                worst[" ".join(fields[2:-1])] = float(fields[-1])
            elif fields[0] in ("cell", "end", "shape", "port_buffer"):
                raise ValueError
        except ValueError:
            raise Unreadable(f"{path}: cannot read '{line}'") from None
    missing = [stage for stage in STAGES if stage not in worst]
    if not cells or missing or own is None:
        raise Unreadable(f"{path}: no {'hold cells' if not cells else 'own area' if own is None else 'worst hold ' + missing[0]}")
    for cell in cells.values():
        if cell["path"]:
            end = cell["path"]["end"].split(":", 1)[1]
            if end not in ends or end not in shapes:
                raise Unreadable(f"{path}: no slacks for the end {end}")
    return {"cells": cells, "ends": ends, "shapes": shapes, "buffers": buffers, "worst": worst, "own": own}


def read_all(entries):
    reports = []
    for entry in entries:
        label, _, path = entry.partition("=")
        if not path:
            raise Unreadable(f"{entry}: give LABEL=REPORT")
        reports.append((label, read_report(path)))
    return reports


def classify(path):
    start_kind, start = path["start"].split(":", 1)
    end_kind, end = path["end"].split(":", 1)
    if start_kind == "port" and start in ("scan_en", "test_mode"):
        return "test"
    if end.endswith("/SI") or start.startswith("scan_in") or end.startswith("scan_out"):
        return "scan"
    if "clk_reg" in (path["start_clock"], path["end_clock"]):
        return "register_port"
    if start_kind == "block":
        return "out_of_lane"
    if end_kind == "block":
        return "into_lane"
    if start_kind == "port":
        return "input"
    if end_kind == "port":
        return "output"
    return "register"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+", metavar="LABEL=REPORT",
                        help="session reports under the sign-off constraints")
    parser.add_argument("--layout", action="append", default=[], metavar="LABEL=REPORT",
                        help="session reports under the layout's constraints, for cells that sign-off does not time")
    parser.add_argument("--own-area", type=float, help="the top's own cell area, um2; the sessions' count by default")
    parser.add_argument("--margin", type=float, default=10.0, help="hold margin of the layout's repair, ps")
    parser.add_argument("--budgets", default="10,20,30,40", help="minimum input delays to try on the input ports, ps")
    parser.add_argument("--early", type=float, default=0.95, help="early derate of the constraints")
    parser.add_argument("--late", type=float, default=1.05, help="late derate of the constraints")
    args = parser.parse_args()

    try:
        signoff, layout = read_all(args.reports), read_all(args.layout)
        names = set(signoff[0][1]["cells"])
        for label, report in signoff[1:] + layout:
            if set(report["cells"]) != names:
                raise Unreadable(f"{label}: another set of hold cells than {signoff[0][0]}")
    except (OSError, Unreadable) as error:
        print(f"hold_cells: {error}", file=sys.stderr)
        return 2

    own_area = args.own_area or signoff[0][1]["own"]

    # each cell by the first session that times a path through it, the sign-off modes first
    classes = {key: {"cells": [], "area": 0.0, "ends": {}, "masters": {}} for key, _ in CLASSES}
    end_cells, areas, budgets = {}, {}, {}
    for name in sorted(names):
        for group in (signoff, layout):
            found = [report["cells"][name] for _, report in group if report["cells"][name]["path"]]
            if found:
                break
        else:
            print(f"hold_cells: no session times a path through {name}", file=sys.stderr)
            return 2
        cell = found[0]
        entry = classes[classify(cell["path"])]
        end = cell["path"]["end"].split(":", 1)[1]
        entry["cells"].append(name)
        entry["area"] += cell["area"]
        entry["ends"][end] = group
        entry["masters"][cell["master"]] = entry["masters"].get(cell["master"], 0) + 1
        end_cells.setdefault(end, []).append(name)
        areas[name] = cell["area"]

    # an end's slack is its worst over the sessions of its group that time it
    def slack(end, stage, group):
        return min((report["ends"][end][stage], label, report) for label, report in group if end in report["ends"])

    total_cells = sum(len(entry["cells"]) for entry in classes.values())
    total_area = sum(entry["area"] for entry in classes.values())
    print(f"{total_cells} hold cells, {total_area:.2f} um2, {100 * total_area / own_area:.2f}% "
          f"of {own_area:.1f} um2 of the top's own cells")
    print()
    print("hold slack of the ends each class serves, ps; 'met' and 'beyond' count the cells and their um2 at ends that")
    print(f"meet hold without them, and that keep the layout's {args.margin:g} ps margin without them")
    print(f"{'class':34} {'cells':>5} {'um2':>6} {'share':>6} {'ends':>5} {'routed':>7} "
          f"{'without':>8} {'median':>7} {'failing':>7} {'met':>9} {'beyond':>9} {'bare':>7}  worst without at")
    shapes = []
    for key, title in CLASSES:
        entry = classes[key]
        if not entry["cells"]:
            continue
        routed = [slack(end, 0, group)[0] for end, group in entry["ends"].items()]
        without = {end: slack(end, 1, group) for end, group in entry["ends"].items()}
        bare = [slack(end, 2, group)[0] for end, group in entry["ends"].items()]
        worst_end = min(without, key=lambda end: without[end][0])
        worst, label, report = without[worst_end]
        failing = sum(1 for value, _, _ in without.values() if value < 0)
        met = [name for end, (value, _, _) in without.items() if value >= 0 for name in end_cells[end]]
        beyond = [name for end, (value, _, _) in without.items() if value >= args.margin for name in end_cells[end]]
        print(f"{title:34} {len(entry['cells']):5d} {entry['area']:6.2f} "
              f"{100 * entry['area'] / own_area:5.2f}% {len(entry['ends']):5d} {min(routed):7.1f} "
              f"{worst:8.1f} {statistics.median(value for value, _, _ in without.values()):7.1f} {failing:7d} "
              f"{len(met):4d} {sum(areas[name] for name in met):4.1f} {len(beyond):4d} "
              f"{sum(areas[name] for name in beyond):4.1f} {min(bare):7.1f}  {label}")
        if key == "input":
            budgets = without
        for label, report in signoff if entry["ends"][worst_end] is signoff else layout:
            ends = [end for end in entry["ends"] if end in report["shapes"]]
            if ends:
                shapes.append((title, label, report, ends, worst_end))

    # what the hold requirement of each class is made of, without the cells
    print()
    print("without hold cells, ps: skew is capture less launch, of which the derates; check is the library hold time")
    print(f"{'class':34} {'session':9} {'ends':>5} {'launch':>7} {'capture':>7} {'skew':>6} {'derate':>6} "
          f"{'crpr':>5} {'check':>5} {'data':>6} {'slack':>6}  (medians)")
    for title, label, report, ends, _ in shapes:
        rows = []
        for end in ends:
            shape = report["shapes"][end]
            derate = shape["launch"] * (1 / args.early - 1) + shape["capture"] * (1 - 1 / args.late)
            rows.append([shape["launch"], shape["capture"], shape["capture"] - shape["launch"], derate,
                         shape["crpr"], shape["check"], shape["data"], report["ends"][end][1]])
        medians = [statistics.median(column) for column in zip(*rows)]
        print(f"{title:34} {label:9} {len(ends):5d} " + " ".join(f"{value:{width}.1f}" for value, width in
                                                             zip(medians, [7, 7, 6, 6, 5, 5, 6, 6])))

    # An input delay adds to every arrival from its port, so a larger minimum shifts the slack by itself.
    if budgets:
        print()
        print("input ports without hold cells under a larger minimum input delay")
        print(f"{'min delay':>9} {'worst':>7} {'failing':>7} {'their cells':>11} {'under margin':>12}")
        for budget in [0.0] + [float(value) for value in args.budgets.split(",") if value]:
            shifted = {end: value + budget for end, (value, _, _) in budgets.items()}
            failing = [end for end, value in shifted.items() if value < 0]
            short = [end for end, value in shifted.items() if value < args.margin]
            print(f"{budget:9.0f} {min(shifted.values()):7.1f} {len(failing):7d} "
                  f"{sum(len(end_cells[end]) for end in failing):11d} {len(short):12d}")

    print()
    for key, title in CLASSES:
        if classes[key]["cells"]:
            print(f"{title:34} " + ", ".join(f"{count} {master}" for master, count in
                                             sorted(classes[key]["masters"].items())))

    buffers = signoff[0][1]["buffers"]
    if buffers:
        grown = sum(area - original for _, area, original in buffers.values())
        print()
        print(f"{len(buffers)} port buffers sized to hold cells, "
              f"{sum(area for _, area, _ in buffers.values()):.2f} um2, {grown:+.2f} um2 against the port buffer")
    print()
    for label, report in signoff + layout:
        print(f"{label:9} worst hold " + ", ".join(f"{stage} {report['worst'][stage]:.1f}" for stage in STAGES))
    return 0


if __name__ == "__main__":
    sys.exit(main())
