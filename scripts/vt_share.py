#!/usr/bin/env python3
"""Count the threshold flavours of ASAP7 cells in a gate netlist.

Exits 1 when the SLVT share of logic cells is above the limit, and 2 when a
netlist cannot be read, holds no ASAP7 cell or a cell line that is not
understood, or does not instantiate a block that is named, so that a wrong or
empty file never passes. With --block, the block's own netlist is counted once
for each of its instances, for the share of the whole chip.
"""
import argparse
import os
import re
import sys
from collections import Counter

CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL|SRAM)\s+\S")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
MODULE = re.compile(r"^\s*module\s+(\w+)")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
FLAVOURS = ("RVT", "LVT", "SLVT", "SRAM")


class NetlistError(Exception):
    pass


def count(path):
    flavours = Counter()
    instances = Counter()
    physical = 0
    modules = []
    unparsed = []
    with open(path, encoding="utf-8", errors="replace") as netlist:
        for line in netlist:
            match = CELL.match(line)
            if match:
                if match.group(1).startswith(PHYSICAL):
                    physical += 1
                else:
                    flavours[NAMES[match.group(2)]] += 1
                continue
            if "_ASAP7_75t_" in line:
                unparsed.append(line.strip())
                continue
            match = MODULE.match(line)
            if match:
                modules.append(match.group(1))
                continue
            match = INSTANCE.match(line)
            if match:
                instances[match.group(1)] += 1
    if unparsed:
        raise NetlistError(f"{len(unparsed)} cell lines not understood in {path}, such as {unparsed[0][:120]}")
    if not sum(flavours.values()):
        raise NetlistError(f"no ASAP7 logic cell in {path}")
    return {"path": path, "modules": modules, "flavours": flavours, "instances": instances, "physical": physical}


def over(flavours, limit):
    return 100 * flavours["SLVT"] > limit * sum(flavours.values())


def print_row(name, flavours, limit):
    total = sum(flavours.values())
    share = 100.0 * flavours["SLVT"] / total
    verdict = "FAIL" if over(flavours, limit) else "pass"
    print(f"{name:32} " + " ".join(f"{flavours[flavour]:8d}" for flavour in FLAVOURS)
          + f" {total:8d} {share:7.2f}%  {verdict}")


def plant(netlist, out, limit):
    flavours = count(netlist)["flavours"]
    total = sum(flavours.values())
    needed = int(limit * total // 100) + 1 - flavours["SLVT"]
    if needed <= 0:
        raise NetlistError(f"{netlist} is above the limit already")
    with open(netlist, encoding="utf-8", errors="replace") as source:
        lines = source.readlines()

    # the first RVT cells, then LVT ones, until the share is just above the limit
    renamed = 0
    for flavour in ("R", "L"):
        for number, line in enumerate(lines):
            match = CELL.match(line)
            if renamed < needed and match and match.group(2) == flavour and not match.group(1).startswith(PHYSICAL):
                lines[number] = line[:match.start(2)] + "SL" + line[match.end(2):]
                renamed += 1
    if renamed < needed:
        raise NetlistError(f"only {renamed} of {needed} cells in {netlist} could be renamed")
    with open(out, "w") as copy:
        copy.writelines(lines)
    print(f"planted: {renamed} cells of {netlist} renamed to SLVT in {out}, "
          f"{flavours['SLVT'] + renamed} of {total} cells")


def label(netlist):
    return f"{'+'.join(netlist['modules'])} ({os.path.basename(netlist['path'])})"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="a hardened block that the netlist instantiates, and the block's own netlist")
    parser.add_argument("--plant", metavar="OUT",
                        help="write a copy of the netlist whose SLVT share is just above the limit, and judge nothing")
    args = parser.parse_args()

    try:
        if args.plant:
            plant(args.netlist, args.plant, args.limit)
            return 0

        top = count(args.netlist)
        blocks = []
        for entry in args.block:
            module, _, path = entry.partition("=")
            if not path:
                raise NetlistError(f"--block {entry} names no netlist")
            block = count(path)
            copies = top["instances"][module]
            if not copies:
                raise NetlistError(f"{args.netlist} holds no instance of {module}")
            if block["modules"] != [module]:
                raise NetlistError(f"{path} defines {' '.join(block['modules']) or 'no module'}, not {module} alone")
            blocks.append((module, copies, block))
    except (OSError, NetlistError) as error:
        print(f"vt_share: {error}", file=sys.stderr)
        return 2

    print(f"{'netlist':32} " + " ".join(f"{flavour:>8}" for flavour in FLAVOURS) + f" {'cells':>8} {'SLVT':>8}")
    rows = [(label(top), top["flavours"])]
    rows += [(label(block), block["flavours"]) for _, _, block in blocks]
    if blocks:
        chip = Counter(top["flavours"])
        for _, copies, block in blocks:
            for flavour, cells in block["flavours"].items():
                chip[flavour] += copies * cells
        parts = " + ".join(f"{copies} x {module}" for module, copies, _ in blocks)
        rows.append((f"chip ({'+'.join(top['modules'])} + {parts})", chip))
    for row in rows:
        print_row(*row, args.limit)
    print()

    for netlist in [top] + [block for _, _, block in blocks]:
        physical = netlist["physical"]
        macros = {cell: number for cell, number in netlist["instances"].items()
                  if cell not in {module for module, _, _ in blocks}}
        held = [f"{physical} fill, tap and decap cells"] + [f"{number} {cell}" for cell, number in sorted(macros.items())]
        print(f"{label(netlist)} holds {' and '.join(held)}, which are not counted")

    failed = [row for row in rows if over(row[1], args.limit)]
    print(f"SLVT share at most {args.limit:g}% of the logic cells: "
          + ("above it in " + ", ".join(f"{row[0]} with {row[1]['SLVT']} of {sum(row[1].values())}" for row in failed)
             if failed else "met in every row"))
    print("SLVT FAIL" if failed else "SLVT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
