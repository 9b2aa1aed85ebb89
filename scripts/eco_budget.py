#!/usr/bin/env python3
"""Count what an ECO changed in a partition against its base layout.

Exits 1 when the changed instances or the hold-buffer area are over their
limits, or a macro has moved, and 2 when a layout cannot be read.
"""
import argparse
import re
import sys


class Unreadable(Exception):
    pass


def read_lefs(paths):
    masters = {}
    for path in paths:
        with open(path, encoding="utf-8", errors="replace") as lef:
            text = lef.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not size or not kind:
                raise Unreadable(f"{path}: {name} has no SIZE or CLASS")
            pins = re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M)
            uses = [re.search(r"\bUSE\s+(\w+)", pin) for _, pin in pins]
            masters[name] = {
                "area": float(size.group(1)) * float(size.group(2)),
                "class": " ".join(kind.group(1).split()),
                "signals": any(not use or use.group(1) not in ("POWER", "GROUND") for use in uses),
            }
    return masters


def read_def(path):
    with open(path, encoding="utf-8", errors="replace") as layout:
        text = layout.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise Unreadable(f"{path}: no UNITS or COMPONENTS section")
    components = {}
    for entry in section.group(2).split(";"):
        fields = entry.split()
        if not fields:
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\w+))?", entry)
        if fields[0] != "-" or len(fields) < 3 or not place:
            raise Unreadable(f"{path}: cannot read component {' '.join(fields[:3])}")
        components[fields[1].replace("\\", "")] = (fields[2], place.group(2, 3, 4))
    if len(components) != int(section.group(1)):
        raise Unreadable(f"{path}: {len(components)} components read of {section.group(1)}")
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base", help="DEF of the base layout")
    parser.add_argument("eco", help="DEF of the ECO revision")
    parser.add_argument("--lef", action="append", default=[], required=True, help="cell and macro LEFs")
    parser.add_argument("--changed-limit", type=float, default=3.0, help="largest share of changed instances, percent")
    parser.add_argument("--hold-limit", type=float, default=8.0, help="largest hold-buffer share of cell area, percent")
    parser.add_argument("--hold-pattern", default=r"hold\d+", help="instance names of hold buffers")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=DEF",
                        help="layout of a hardened block, whose copies count into the cell area")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        base, eco = read_def(args.base), read_def(args.eco)
        blocks = {}
        for entry in args.block:
            name, _, path = entry.partition("=")
            if not path:
                raise Unreadable(f"--block {entry}: give NAME=DEF")
            blocks[name] = read_def(path)
        placed = [one for layout in [base, eco, *blocks.values()] for one in layout.values()]
        unknown = sorted({master for master, _ in placed} - masters.keys())
        if unknown:
            raise Unreadable(f"no LEF gives {', '.join(unknown[:5])}")
    except (OSError, Unreadable) as error:
        print(f"eco_budget: {error}", file=sys.stderr)
        return 2

    # fill cells come and go with every route
    def kept(components):
        return {name: one for name, one in components.items() if masters[one[0]]["class"] != "CORE SPACER"}

    base, eco = kept(base), kept(eco)
    if not base or not eco:
        print("eco_budget: a layout holds no instance", file=sys.stderr)
        return 2
    added = eco.keys() - base.keys()
    removed = base.keys() - eco.keys()
    common = base.keys() & eco.keys()
    resized = {name for name in common if base[name][0] != eco[name][0]}
    moved = {name for name in common if base[name][1] != eco[name][1]}
    changed = added | removed | resized | moved
    macros = sorted(name for name in common | removed if masters[base[name][0]]["class"].startswith("BLOCK")
                    and (name in removed or name in moved))

    def cell_area(components, names):
        return sum(masters[components[name][0]]["area"] for name in names
                   if masters[components[name][0]]["class"] == "CORE" and masters[components[name][0]]["signals"])

    hold = re.compile(args.hold_pattern)

    def hold_buffers(components):
        return [name for name in components if hold.fullmatch(name)]

    area = cell_area(eco, eco)
    hold_names = hold_buffers(eco)
    hold_area = cell_area(eco, hold_names)
    if area <= 0:
        print("eco_budget: the ECO layout has no standard-cell area", file=sys.stderr)
        return 2

    # The limit holds for each level's own cells, and for the design as a whole, where each copy
    # of a block adds its own areas.
    total_area, total_hold_area, copies = area, hold_area, {}
    for name, layout in blocks.items():
        copies[name] = sum(master == name for master, _ in eco.values())
        if not copies[name]:
            print(f"eco_budget: the ECO layout has no copy of {name}", file=sys.stderr)
            return 2
        total_area += copies[name] * cell_area(layout, layout)
        total_hold_area += copies[name] * cell_area(layout, hold_buffers(layout))
    changed_share = 100 * len(changed) / len(base)
    own_hold_share = 100 * hold_area / area
    hold_share = 100 * total_hold_area / total_area

    print(f"instances        {len(base)} in the base, {len(eco)} in the ECO revision")
    print(f"added            {len(added)}")
    print(f"removed          {len(removed)}")
    print(f"resized          {len(resized)}")
    print(f"moved            {len(moved)}")
    print(f"changed          {len(changed)} ({changed_share:.2f}% of the base's instances)")
    print(f"hold buffers     {len(hold_names)}, {hold_area:.1f} um2 of {area:.1f} um2 cell area ({own_hold_share:.2f}%)")
    for name, count in copies.items():
        print(f"with blocks      {count} of {name}, {total_hold_area:.1f} um2 of {total_area:.1f} um2 ({hold_share:.2f}%)")
    checks = [
        (changed_share <= args.changed_limit, f"changed instances {changed_share:.2f}% (at most {args.changed_limit:g}%)"),
        (own_hold_share < args.hold_limit, f"hold-buffer area {own_hold_share:.2f}% (under {args.hold_limit:g}%)"),
        (not macros, "macros in place" + (f" ({len(macros)} moved, such as {macros[0]})" if macros else "")),
    ]
    if blocks:
        checks.append((hold_share < args.hold_limit,
                       f"hold-buffer area with the blocks {hold_share:.2f}% (under {args.hold_limit:g}%)"))
    for ok, text in checks:
        print(("pass  " if ok else "FAIL  ") + text)
    return 0 if all(ok for ok, _ in checks) else 1


if __name__ == "__main__":
    sys.exit(main())
