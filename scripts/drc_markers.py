#!/usr/bin/env python3
"""Sort the DRC deck's markers by the via cut that each one lies on.

Reads the sign-off's marker list (one "RULE x1 y1 x2 y2" line a marker, in um),
the DEF that was checked and the technology LEF, and prints for each rule the
markers on supply vias and on signal vias, by via name, and those on neither
(cells and hardened blocks, whose geometry only the GDS holds). With the
folder of the deck's windows the markers are also given per mm2 of checked
window area, and each via kind with the share of its cuts in those windows
that carry a marker. Exits 2 when a file cannot be read or a line is not
understood, so that an empty or wrong input never gives a table.
"""
import argparse
import glob
import math
import os
import re
import sys
from collections import Counter, defaultdict

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
CUT_LAYERS = {"V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"}
ROUTE_WORDS = {"NEW", "RECT", "VIRTUAL", "MASK"}
GDS_CUT_LAYERS = ((18, 0), (21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0))


class InputError(Exception):
    pass


def read_lef_vias(path, dbu):
    vias = {}
    name = layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) >= 2:
                name, layer = words[1], None
                vias[name] = []
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT" and layer in CUT_LAYERS:
                x1, y1, x2, y2 = (round(float(value) * dbu) for value in words[1:5])
                vias[name].append((layer, x1, y1, x2, y2))
    return vias


def generated_cuts(fields):
    width, height = int(fields["CUTSIZE"][0]), int(fields["CUTSIZE"][1])
    space_x, space_y = int(fields["CUTSPACING"][0]), int(fields["CUTSPACING"][1])
    rows, columns = int(fields["ROWCOL"][0]), int(fields["ROWCOL"][1])
    origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", (0, 0)))
    offset = [int(value) for value in fields.get("OFFSET", (0, 0, 0, 0))]
    cut_layer = fields["LAYERS"][1]
    span_x = columns * width + (columns - 1) * space_x
    span_y = rows * height + (rows - 1) * space_y
    left, bottom = origin_x - span_x // 2, origin_y - span_y // 2
    cuts = []
    for row in range(rows):
        for column in range(columns):
            x1 = left + column * (width + space_x)
            y1 = bottom + row * (height + space_y)
            cuts.append((cut_layer, x1, y1, x1 + width, y1 + height))
    if any(offset):
        raise InputError("via offsets are not supported")
    return cuts


def parse_def_via(text):
    words = text.replace(";", " ").split()
    name = words[1]
    if "VIARULE" in words:
        fields = {}
        index = 2
        while index < len(words):
            if words[index] == "+":
                key = words[index + 1]
                count = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4,
                         "ROWCOL": 2, "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}.get(key)
                if count is None:
                    raise InputError(f"via {name}: field {key} not understood")
                fields[key] = words[index + 2:index + 2 + count]
                index += 2 + count
            else:
                raise InputError(f"via {name}: word {words[index]} not understood")
        return name, generated_cuts(fields), fields["VIARULE"][0]
    cuts = []
    for match in re.finditer(r"\+\s*RECT\s+(\w+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        if match.group(1) in CUT_LAYERS:
            cuts.append((match.group(1), *(int(match.group(index)) for index in range(2, 6))))
    if not cuts:
        raise InputError(f"via {name} has no cut")
    return name, cuts, None


def read_def(path, lef_vias):
    via_cuts = dict(lef_vias)
    rules = {}
    placements = []
    macros = []
    die = None
    dbu = None
    section = None
    statement = ""
    net = None
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                die = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(die) == 2:
                    (x1, y1), (x2, y2) = die
                    die = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
            elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "VIAS":
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    name, cuts, rule = parse_def_via(statement.strip())
                    via_cuts[name] = cuts
                    rules[name] = rule
                    statement = ""
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+\s*(FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
                if match:
                    macros.append((words[1], words[2], int(match.group(2)), int(match.group(3)), match.group(4)))
            elif section in ("SPECIALNETS", "NETS"):
                if words[0] == "-":
                    net = words[1]
                if " DO " in line:
                    raise InputError(f"via arrays (DO ... BY) are not supported: {line.strip()[:80]}")
                last = None
                position = 0
                while True:
                    match = POINT.search(line, position)
                    if not match:
                        break
                    x = last[0] if match.group(1) == "*" else int(match.group(1))
                    y = last[1] if match.group(2) == "*" else int(match.group(2))
                    last = (x, y)
                    position = match.end()
                    after = line[position:].split()
                    if after and after[0] in via_cuts:
                        placements.append((section == "SPECIALNETS", net, after[0], x, y))
                    elif after and re.match(r"[A-Za-z]\w*$", after[0]) and after[0] not in ROUTE_WORDS:
                        raise InputError(f"via {after[0]} is not defined")
    if dbu is None or die is None:
        raise InputError(f"{path} has no UNITS or DIEAREA")
    if not placements:
        raise InputError(f"{path} places no via")
    return {"dbu": dbu, "die": die, "via_cuts": via_cuts, "rules": rules, "placements": placements, "macros": macros}


def read_markers(path, dbu):
    markers = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 5:
                raise InputError(f"{path}:{number}: not a marker line: {line.strip()[:80]}")
            try:
                box = tuple(round(float(value) * dbu) for value in words[1:])
            except ValueError:
                raise InputError(f"{path}:{number}: not a marker line: {line.strip()[:80]}")
            markers.append((words[0], box))
    return markers


def read_macro_sizes(paths, dbu):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and words and words[0] == "SIZE":
                    sizes[name] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
    return sizes


def read_windows(folder, die, dbu):
    import klayout.db as db
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    width, height = max(xs) - min(xs), max(ys) - min(ys)
    columns, rows = math.ceil(width / (10 * dbu)), math.ceil(height / (10 * dbu))
    step_x, step_y = width / columns, height / rows
    paths = glob.glob(os.path.join(folder, "window*.gds"))
    if not paths:
        raise InputError(f"{folder} holds no window*.gds")
    windows = set()
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        region = db.Region()
        for layer, datatype in GDS_CUT_LAYERS:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                region += db.Region(top.shapes(index))
        if region.is_empty():
            raise InputError(f"{path} holds no cut")
        box = region.bbox()
        scale = dbu * layout.dbu
        center_x, center_y = box.center().x * scale, box.center().y * scale
        windows.add((int((center_x - min(xs)) // step_x), int((center_y - min(ys)) // step_y)))
    return {"count": len(paths), "grid": columns * rows, "cells": windows, "origin": (min(xs), min(ys)),
            "area": len(paths) * step_x * step_y, "step": (step_x, step_y)}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("markers", help="the deck's violations.txt")
    parser.add_argument("def_file", metavar="def", help="the DEF that was checked")
    parser.add_argument("--lef", required=True, help="technology LEF, for the fixed vias")
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--windows", help="folder of the deck's window*.gds")
    parser.add_argument("--rule", action="append", help="rules to sort (default: every via rule)")
    args = parser.parse_args()

    try:
        lef_vias = read_lef_vias(args.lef, 1000)
        design = read_def(args.def_file, lef_vias)
        dbu = design["dbu"]
        if dbu != 1000:
            lef_vias = read_lef_vias(args.lef, dbu)
            design = read_def(args.def_file, lef_vias)
        markers = read_markers(args.markers, dbu)
        sizes = read_macro_sizes(args.macro_lef, dbu)
        windows = read_windows(args.windows, design["die"], dbu) if args.windows else None
    except (OSError, InputError, ValueError, IndexError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2

    cut_owner = {}
    cuts_by_kind = defaultdict(list)
    for supply, net, via, x, y in design["placements"]:
        for layer, x1, y1, x2, y2 in design["via_cuts"][via]:
            kind = ("supply" if supply else "signal", via, layer)
            cut = (layer, x + x1, y + y1, x + x2, y + y2)
            cut_owner[cut] = (kind, net)
            cuts_by_kind[kind].append(cut)

    blocks = []
    for name, master, x, y, orient in design["macros"]:
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            blocks.append((name, x, y, x + width, y + height))

    def in_windows(box):
        if windows is None:
            return True
        column = int(((box[1] + box[3]) / 2 - windows["origin"][0]) // windows["step"][0])
        row = int(((box[2] + box[4]) / 2 - windows["origin"][1]) // windows["step"][1])
        return (column, row) in windows["cells"]

    rules = Counter(rule for rule, _ in markers)
    wanted = args.rule or sorted(rule for rule in rules if re.match(r"V\d\.", rule))
    per_kind = Counter()
    per_rule = defaultdict(Counter)
    nets = defaultdict(Counter)
    for rule, box in markers:
        if rule not in wanted:
            continue
        layer = rule.split(".")[0]
        owner = cut_owner.get((layer, *box))
        if owner:
            kind, net = owner
            per_rule[rule][kind] += 1
            per_kind[kind] += 1
            nets[rule][net if kind[0] == "supply" else "signal nets"] += 1
            continue
        center_x, center_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        block = next((name for name, x1, y1, x2, y2 in blocks if x1 <= center_x <= x2 and y1 <= center_y <= y2), None)
        per_rule[rule][("block" if block else "other", "-", layer)] += 1

    area_mm2 = windows["area"] / dbu ** 2 / 1e6 if windows else None
    print(f"markers {len(markers)} in {len(rules)} rules")
    if windows:
        print(f"windows {windows['count']} of {windows['grid']}, {windows['step'][0] / dbu:.3f} x "
              f"{windows['step'][1] / dbu:.3f} um, {windows['area'] / dbu ** 2:.0f} um2, "
              f"{len(markers) / area_mm2:.4g} markers per mm2")
    print()
    print(f"{'rule':16} {'markers':>8} {'per mm2':>10}  where")
    for rule, count in rules.most_common():
        density = f"{count / area_mm2:10.4g}" if area_mm2 else f"{'-':>10}"
        where = ", ".join(f"{kind[0]} {kind[1]} {number}" for kind, number in per_rule[rule].most_common()) \
            if rule in per_rule else ""
        print(f"{rule:16} {count:8d} {density}  {where}")
    print()
    print(f"{'via':34} {'kind':7} {'cut':4} {'rule':22} {'cuts':>8} {'checked':>8} {'marked':>8} {'share':>7}")
    for kind in sorted(cuts_by_kind, key=lambda kind: (kind[2], kind[0], kind[1])):
        if windows is None and not per_kind[kind]:
            continue
        checked = sum(1 for cut in cuts_by_kind[kind] if in_windows(cut))
        share = f"{100.0 * per_kind[kind] / checked:6.1f}%" if checked else f"{'-':>7}"
        print(f"{kind[1]:34} {kind[0]:7} {kind[2]:4} {design['rules'].get(kind[1], 'kit') or '-':22} "
              f"{len(cuts_by_kind[kind]):8d} {checked:8d} {per_kind[kind]:8d} {share}")
    print()
    for rule in wanted:
        if nets[rule]:
            print(f"{rule}: " + ", ".join(f"{net} {number}" for net, number in nets[rule].most_common()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
