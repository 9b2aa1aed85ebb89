#!/usr/bin/env python3
"""Writes the pin order of both levels, by edge, from the routed layouts."""

import argparse
import re
import sys

LANE_EDGES = {"W": "west", "E": "east", "S": "south", "N": "north"}


def lane_pins(lef_path):
    text = open(lef_path).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        sys.exit("no SIZE in %s" % lef_path)
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for match in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        name, body = match.group(1), match.group(2)
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        layer = re.search(r"LAYER (\S+)", body)
        rect = re.search(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", body)
        if not layer or not rect:
            sys.exit("pin %s has no shape in %s" % (name, lef_path))
        x1, y1, x2, y2 = (float(v) for v in rect.groups())
        pins.append((name, layer.group(1), (x1 + x2) / 2, (y1 + y2) / 2))
    edges = [("W", 0.0, 0.0, 0.0, height), ("S", 0.0, 0.0, width, 0.0),
             ("E", width, 0.0, width, height), ("N", 0.0, height, width, height)]
    return pins, edges


def top_pins(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA ((?:\( [\d-]+ [\d-]+ \) ?)+);", text)
    if not die:
        sys.exit("no DIEAREA in %s" % def_path)
    corners = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\( ([\d-]+) ([\d-]+) \)", die.group(1))]
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not section:
        sys.exit("no PINS in %s" % def_path)
    pins = []
    for entry in section.group(1).split("\n    - ")[1:]:
        name = entry.split()[0]
        if "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layer = re.search(r"LAYER (\S+)", entry)
        place = re.search(r"(?:FIXED|PLACED) \( ([\d-]+) ([\d-]+) \)", entry)
        if not layer or not place:
            sys.exit("pin %s has no placed shape in %s" % (name, def_path))
        pins.append((name, layer.group(1), int(place.group(1)) / units, int(place.group(2)) / units))
    edges = []
    for i, (x1, y1) in enumerate(corners):
        x2, y2 = corners[(i + 1) % len(corners)]
        edges.append(("%d" % i, x1, y1, x2, y2))
    return pins, edges


def nearest_edge(x, y, edges):
    best = None
    for name, x1, y1, x2, y2 in edges:
        if x1 == x2:
            distance = abs(x - x1) if min(y1, y2) <= y <= max(y1, y2) else float("inf")
        else:
            distance = abs(y - y1) if min(x1, x2) <= x <= max(x1, x2) else float("inf")
        if best is None or distance < best[0]:
            best = (distance, name, x1, y1, x2, y2)
    return best


def runs(names):
    """Joins consecutive bits of a bus into one range."""
    groups = []
    for name in names:
        match = re.match(r"(.*)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        last = groups[-1] if groups else None
        if last and bit is not None and last[0] == base and last[2] is not None and abs(bit - last[2]) == 1 \
                and (last[3] == 0 or bit - last[2] == last[3]):
            last[3] = bit - last[2]
            last[2] = bit
        else:
            groups.append([base, bit, bit, 0])
    text = []
    for base, first, last, _ in groups:
        if first is None:
            text.append(base)
        elif first == last:
            text.append("%s[%d]" % (base, first))
        else:
            text.append("%s[%d:%d]" % (base, first, last))
    return text


def table(title, pins, edges, edge_names):
    placed = {}
    for name, layer, x, y in pins:
        distance, edge, x1, y1, x2, y2 = nearest_edge(x, y, edges)
        if distance > 1.0:
            sys.exit("pin %s at (%.3f, %.3f) is %.3f um off every edge" % (name, x, y, distance))
        along = abs(x - x1) if y1 == y2 else abs(y - y1)
        placed.setdefault(edge, []).append((along, name, layer, x, y))
    lines = [title, "~" * len(title), "", ".. list-table::", "   :header-rows: 1", "",
             "   * - Edge", "     - Layer", "     - Span (um)", "     - Pins in order"]
    for edge, x1, y1, x2, y2 in edges:
        if edge not in placed:
            continue
        entries = sorted(placed[edge])
        layers = sorted({layer for _, _, layer, _, _ in entries})
        first, last = entries[0], entries[-1]
        lines += ["   * - %s, (%.1f, %.1f) to (%.1f, %.1f)" % (edge_names.get(edge, edge), x1, y1, x2, y2),
                  "     - %s" % ", ".join(layers),
                  "     - %.2f to %.2f" % (first[0], last[0]),
                  "     - %d pins: %s" % (len(entries), ", ".join("``%s``" % n for n in runs([e[1] for e in entries])))]
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lane, lane_edges = lane_pins(args.lane_lef)
    top, top_edges = top_pins(args.top_def)
    top_names = {}
    for edge, x1, y1, x2, y2 in top_edges:
        if x1 == x2 == 0:
            top_names[edge] = "west"
        elif y1 == y2 == 0:
            top_names[edge] = "south"
        elif x1 == x2:
            top_names[edge] = "notch west" if 0 < x1 < max(e[1] for e in top_edges) else "east"
        else:
            top_names[edge] = "notch south" if 0 < y1 < max(e[2] for e in top_edges) else "north"
    lines = ["Pin order", "=========", "",
             "Generated by ``scripts/pin_order.py`` from the routed layouts of %s; do not" % args.revision,
             "edit. The pins and their order are the same in both revisions, since the",
             "change for the extended-temperature part freezes them. Each edge is given",
             "from its first corner to its second, and its pins are listed in that",
             "direction, with positions counted from the first corner. Bits of a bus that",
             "lie next to each other are shown as a range in the order they lie.", ""]
    lines += table("ymir_lane", lane, lane_edges, LANE_EDGES)
    lines += table("ymir_ec", top, top_edges, top_names)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print("%d lane pins and %d top pins written to %s" % (len(lane), len(top), args.out))


if __name__ == "__main__":
    main()
