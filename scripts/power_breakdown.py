#!/usr/bin/env python3
"""Break a lane's sign-off power down by kind, cell class, unit and register group.

Reads the sign-off run folders given with --run (report.json, power/instances.tsv and
activity/activity.tcl) and writes a reStructuredText record. Exits 2 when a file is
missing or a line cannot be read, and 1 when the per-instance table does not add up to
sign-off's figures.
"""
import argparse
import collections
import json
import os
import re
import sys

CLOCK_HZ = 900e6
SUM_TOLERANCE_MW = 0.01

KINDS = [
    ("power_mw", "total"),
    ("clock_power_mw", "clock network"),
    ("sequential_power_mw", "registers"),
    ("combinational_power_mw", "combinational"),
    ("macro_power_mw", "macros"),
    ("internal_power_mw", "internal"),
    ("switching_power_mw", "switching"),
    ("leakage_power_mw", "leakage"),
]

CLASSES = [
    ("macro", "macros, Liberty power"),
    ("clock", "clock buffers and gates"),
    ("scan_flop", "scan flops"),
    ("hold", "hold cells"),
    ("repair", "repair buffers"),
    ("data", "data cells"),
]

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
BIT = re.compile(r"\[\d+\]")


class Unreadable(Exception):
    pass


def cell_class(instance, cell):
    if cell.startswith("fakeregfile"):
        return "macro"
    if cell.startswith("ICG") or instance.startswith("clkbuf_") or instance.endswith("_clock_buffer"):
        return "clock"
    if cell.startswith("SDF") or cell.startswith("DFF"):
        return "scan_flop"
    if instance.startswith("hold"):
        return "hold"
    if re.match(r"(rebuffer|load_slew|split|wire|max_cap|max_length)\d", instance) or re.match(
            r".*_(input|output)\d*$", instance) or re.match(r"(input|output)\d+$", instance):
        return "repair"
    return "data"


def unit_of(instance):
    if "." not in instance:
        return "lane top level"
    return BIT.sub("[*]", instance.split(".")[0])


def register_group(instance):
    name = re.sub(r"\$.*", "", instance)
    return BIT.sub("[*]", name)


def read_run(folder):
    def path(name):
        full = os.path.join(folder, name)
        if not os.path.isfile(full):
            raise Unreadable(f"{full}: missing")
        return full

    with open(path("report.json"), encoding="utf-8") as file:
        report = json.load(file)
    figures = report.get("figures", {})
    for key, _ in KINDS:
        if key not in figures:
            raise Unreadable(f"{folder}: report.json has no figure {key}")
    power = report.get("checks", {}).get("power", {})
    totals = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    if not totals:
        raise Unreadable(f"{folder}: report.json has no power total item")

    instances = []
    with open(path("power/instances.tsv"), encoding="utf-8") as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Unreadable(f"{folder}: power/instances.tsv has an unknown header")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) * 1e3 for field in fields[2:5]]
            except ValueError:
                raise Unreadable(f"{folder}: power/instances.tsv line {number} unparsed: {line.strip()}")
            instances.append((fields[0], fields[1], values))

    activity, trailer = {}, False
    with open(path("activity/activity.tcl"), encoding="utf-8") as file:
        for number, line in enumerate(file, 1):
            if line.startswith("foreach {objects setter}"):
                trailer = True
                break
            match = ACTIVITY.match(line.strip())
            if not match:
                raise Unreadable(f"{folder}: activity/activity.tcl line {number} unparsed: {line.strip()}")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not trailer:
        raise Unreadable(f"{folder}: activity/activity.tcl ends before its annotation loop")
    return {"figures": figures, "total": totals[0], "instances": instances, "activity": activity,
            "release": report.get("release"), "verdict": report.get("verdict")}


def summarise(run):
    classes = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    groups = collections.defaultdict(lambda: {"flops": 0, "mw": 0.0, "clock": 0.0, "new": [], "missing": 0})
    clock_toggles = 2 * CLOCK_HZ
    for instance, cell, values in run["instances"]:
        kind = cell_class(instance, cell)
        for table, key in ((classes, kind), (units, unit_of(instance))):
            table[key][0] += 1
            for index in range(3):
                table[key][index + 1] += values[index]
        if kind != "scan_flop":
            continue
        group = groups[register_group(instance)]
        group["flops"] += 1
        group["mw"] += sum(values)
        clock = run["activity"].get(instance + ".CLK")
        output = run["activity"].get(instance + ".QN", run["activity"].get(instance + ".Q"))
        if clock is None or output is None:
            group["missing"] += 1
            continue
        group["clock"] += clock[0] / clock_toggles
        group["new"].append(output[0] / CLOCK_HZ)
    return classes, units, groups


def check_sums(label, run, classes):
    figures = run["figures"]
    table = sum(sum(values[1:]) for values in classes.values())
    kinds = sum(figures[key] for key in ("internal_power_mw", "switching_power_mw", "leakage_power_mw"))
    groups = sum(figures[key] for key in
                 ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw"))
    problems = []
    if abs(table - kinds) > SUM_TOLERANCE_MW:
        problems.append(f"{label}: the instances add up to {table:.3f} mW, the kinds to {kinds:.3f} mW")
    if abs(groups - figures["power_mw"]) > SUM_TOLERANCE_MW:
        problems.append(f"{label}: the groups add up to {groups:.3f} mW, the total is {figures['power_mw']:.3f} mW")
    return problems, figures["power_mw"] - kinds


def table(lines, header, rows):
    lines += [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    lines.append("")


def write(labels, runs, summaries, adders, source, limit):
    lines = [f".. Generated by scripts/power_breakdown.py ({source}) from the sign-off runs named below; do not edit.",
             "", "Lane power breakdown", "====================", ""]
    lines += ["Each column is one sign-off run of the lane on the workload run (``+test=workload``, lane 0) at TT:"]
    lines += [""] + [f"- {label}: {runs[label]['total']}, verdict {runs[label]['verdict']}" for label in labels] + [""]
    lines += ["Sign-off's internal, switching and leakage figures cover the cells that Liberty describes, the macros'",
              "own Liberty power included. The total and the macro figure also hold the fixed power that the limits give",
              "each macro, listed as the macros' stated power below. Figures are in mW.", ""]

    lines += ["By kind", "-------", ""]
    rows = [[name] + [f"{runs[label]['figures'][key]:.3f}" for label in labels] for key, name in KINDS]
    rows.append(["macros' stated power"] + [f"{adders[label]:.3f}" for label in labels])
    logic = ["logic (total less macros)"] + [
        f"{runs[label]['figures']['power_mw'] - runs[label]['figures']['macro_power_mw']:.3f}"
        for label in labels]
    rows.append(logic)
    table(lines, ["Figure"] + labels, rows)

    lines += ["By cell class", "-------------", ""]
    lines += ["The per-instance report summed by class. Clock buffers and gates are the clock tree's buffers, the",
              "macros' clock buffers and the clock gates; repair buffers are those that repair inserted for slew,",
              "capacitance and timing; data cells are the rest of the logic.", ""]
    header = ["Class"] + [f"{label} {part}" for label in labels for part in ("cells", "internal", "switching", "total")]
    rows = []
    for key, name in CLASSES:
        row = [name]
        for label in labels:
            count, internal, switching, leakage = summaries[label][0].get(key, [0, 0.0, 0.0, 0.0])
            row += [f"{count}", f"{internal:.3f}", f"{switching:.3f}", f"{internal + switching + leakage:.3f}"]
        rows.append(row)
    table(lines, header, rows)

    lines += ["By unit", "-------", ""]
    units = sorted({unit for label in labels for unit in summaries[label][1]},
                   key=lambda unit: -sum(summaries[labels[0]][1].get(unit, [0, 0, 0, 0])[1:]))
    rows = [[f"``{unit}``"] + [f"{sum(summaries[label][1].get(unit, [0, 0, 0, 0])[1:]):.3f}" for label in labels]
            for unit in units]
    table(lines, ["Unit"] + labels, rows)

    lines += ["Register groups", "---------------", ""]
    lines += ["Each register group is one RTL register, all its bits. The clock share is the share of clock edges",
              "that reach the group's clock pins, averaged over its flops. The load share is the share of edges on",
              "which a bit takes a new value, as the mean and the largest over the group's bits; the share of edges",
              "on which the group as a whole loads a new value is at least the largest. Groups are sorted by power,",
              f"and those under {limit} mW are summed in the last row.", ""]
    header = ["Register"]
    for label in labels:
        header += [f"{label} flops", f"{label} mW", f"{label} clock share", f"{label} load share (mean / max)"]
    names = sorted({name for label in labels for name in summaries[label][2]},
                   key=lambda name: -max(summaries[label][2].get(name, {"mw": 0})["mw"] for label in labels))
    rows, rest = [], {label: [0, 0.0] for label in labels}
    for name in names:
        if max(summaries[label][2].get(name, {"mw": 0})["mw"] for label in labels) < limit:
            for label in labels:
                group = summaries[label][2].get(name)
                if group:
                    rest[label][0] += group["flops"]
                    rest[label][1] += group["mw"]
            continue
        row = [f"``{name}``"]
        for label in labels:
            group = summaries[label][2].get(name)
            if not group:
                row += ["", "", "", ""]
                continue
            timed = group["flops"] - group["missing"]
            share = group["clock"] / timed if timed else float("nan")
            new = group["new"]
            mean = sum(new) / len(new) if new else float("nan")
            row += [f"{group['flops']}", f"{group['mw']:.3f}", f"{share:.3f}",
                    f"{mean:.3f} / {max(new) if new else float('nan'):.3f}"]
        rows.append(row)
    row = ["other registers"]
    for label in labels:
        row += [f"{rest[label][0]}", f"{rest[label][1]:.3f}", "", ""]
    rows.append(row)
    table(lines, header, rows)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, help="LABEL=FOLDER of a sign-off run of the lane")
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", default="make power-breakdown")
    parser.add_argument("--group-limit-mw", type=float, default=0.005)
    parser.add_argument("--measures", help="reStructuredText appended after the tables")
    arguments = parser.parse_args()

    labels, runs, summaries, adders, problems = [], {}, {}, {}, []
    try:
        for entry in arguments.run:
            label, _, folder = entry.partition("=")
            if not folder:
                raise Unreadable(f"--run {entry}: LABEL=FOLDER expected")
            labels.append(label)
            runs[label] = read_run(folder)
            summaries[label] = summarise(runs[label])
            found, adders[label] = check_sums(label, runs[label], summaries[label][0])
            problems += found
        lines = write(labels, runs, summaries, adders, arguments.source, arguments.group_limit_mw)
        if arguments.measures:
            if not os.path.isfile(arguments.measures):
                raise Unreadable(f"{arguments.measures}: missing")
            with open(arguments.measures, encoding="utf-8") as file:
                lines += file.read().rstrip("\n").split("\n") + [""]
    except (Unreadable, OSError, ValueError, KeyError) as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 2
    with open(arguments.out, "w", encoding="utf-8") as file:
        file.write("\n".join(lines).rstrip("\n") + "\n")
    for label in labels:
        classes = summaries[label][0]
        logic = sum(sum(values[1:]) for key, values in classes.items() if key != "macro")
        print(f"{label}: {runs[label]['figures']['power_mw']:.3f} mW, logic cells {logic:.3f} mW")
    for problem in problems:
        print(f"FAIL {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
