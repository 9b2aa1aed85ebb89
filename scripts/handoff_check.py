#!/usr/bin/env python3
import argparse
import os
import re
import sys

SIDES = {"max": "setup", "min": "hold"}
NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"

# the check session's report, every line of it
SESSION = {
    "design": re.compile(r"design\t(\S+)$"),
    "corner": re.compile(r"corner\t(SS|FF|TT)$"),
    "constraints": re.compile(r"constraints\t(\S+)$"),
    "liberty": re.compile(r"liberty\t(\S+)$"),
    "port": re.compile(r"port\t(\S+)\t(input|output|bidirect|tristate)$"),
    "slack": re.compile(rf"slack\t(max|min)\t([^\t]+)\t({NUMBER})\t(\S+)\t(\S+)$"),
    "end": re.compile(r"end$"),
}

# the records of sign-off's sta.tsv that the comparison reads; the others are passed over
SIGNOFF = {
    "port": re.compile(r"port\t(\S+)\t(input|output|bidirect|tristate)(?:\t.*)?$"),
    "slack": re.compile(rf"slack\t(max|min)\t([^\t]+)\t[01]\t({NUMBER})\t(\S+)\t(\S+)$"),
    "end": re.compile(r"end$"),
}


class Unreadable(Exception):
    pass


def read(path, patterns, every_line):
    """Records by kind, in file order; an unknown kind fails only where every line must parse."""
    found = {kind: [] for kind in patterns}
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    last = None
    for number, line in enumerate(open(path, errors="replace"), 1):
        line = line.rstrip("\n")
        kind = line.split("\t", 1)[0]
        if kind not in patterns:
            if every_line:
                raise Unreadable(f"{path}:{number}: unparsed line: {line[:120]}")
            continue
        match = patterns[kind].match(line)
        if not match:
            raise Unreadable(f"{path}:{number}: unparsed line: {line[:120]}")
        found[kind].append(match.groups())
        last = kind
    if last != "end" or len(found["end"]) != 1:
        raise Unreadable(f"{path}: incomplete, it does not close with its end line")
    return found


def port_slacks(found):
    """{(side, port): worst slack in ns} over the paths that start or end at a top-level port."""
    ports = {record[0] for record in found["port"]}
    worst = {}
    for side, role, slack, endpoint, startpoint in found["slack"]:
        for pin in {endpoint, startpoint} & ports:
            key = (side, pin)
            worst[key] = min(worst.get(key, float("inf")), float(slack))
    return worst


def compare(label, session, signoff, limit, inputs, corner):
    """Failures of one mode and corner, and the largest difference in ps with its port."""
    failures = []
    ours = read(session, SESSION, True)
    theirs = read(signoff, SIGNOFF, False)
    if [record[0] for record in ours["corner"]] != [corner]:
        failures.append(f"{label}: session timed corner {ours['corner']}, not {corner}")
    for path in [record[0] for record in ours["liberty"] + ours["constraints"]]:
        if not any(os.path.abspath(path).startswith(os.path.abspath(folder) + os.sep) for folder in inputs):
            failures.append(f"{label}: session read {path}, outside the hand-off and the kit")
    mine = port_slacks(ours)
    reference = port_slacks(theirs)
    if not mine or not reference:
        failures.append(f"{label}: no port path on {'either side' if not mine and not reference else 'one side'}")
    for key in sorted(set(reference) - set(mine)):
        failures.append(f"{label}: {SIDES[key[0]]} at port {key[1]} only in sign-off")
    for key in sorted(set(mine) - set(reference)):
        failures.append(f"{label}: {SIDES[key[0]]} at port {key[1]} only in the hand-off session")
    largest = (0.0, "-")
    for key in sorted(set(mine) & set(reference)):
        difference = abs(mine[key] - reference[key]) * 1000
        if difference > largest[0]:
            largest = (difference, f"{SIDES[key[0]]} {key[1]}")
        if difference > limit:
            failures.append(f"{label}: {SIDES[key[0]]} at port {key[1]} {mine[key] * 1000:.3f} ps, "
                            f"sign-off {reference[key] * 1000:.3f} ps")
    counts = {side: len({port for check, port in mine if check == side}) for side in SIDES}
    return failures, largest, counts


def check(args):
    passed = failed = 0
    print(f"{'run':<32} {'setup ports':>11} {'hold ports':>10} {'largest (ps)':>12}  at")
    problems = []
    for label, corner, session, signoff in args.run:
        name = f"{label} {corner}"
        try:
            failures, largest, counts = compare(name, session, signoff, args.limit_ps, args.inputs, corner)
        except Unreadable as error:
            failures, largest, counts = [f"{name}: {error}"], (float("nan"), "-"), {"max": 0, "min": 0}
        print(f"{name:<32} {counts['max']:>11} {counts['min']:>10} {largest[0]:>12.3f}  {largest[1]}")
        problems += failures
        if failures:
            failed += 1
        else:
            passed += 1
    for text in problems[:args.show]:
        print(f"FAIL  {text}")
    if len(problems) > args.show:
        print(f"FAIL  ... and {len(problems) - args.show} more")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def plant(args):
    """A copy of a session's report in which every path of the port with the worst slack is moved."""
    found = read(args.session, SESSION, True)
    worst = port_slacks(found)
    if not worst:
        print(f"no port path in {args.session}", file=sys.stderr)
        return 1
    side, port = min(worst, key=worst.get)
    lines = open(args.session).read().split("\n")
    for index, line in enumerate(lines):
        match = SESSION["slack"].match(line)
        if match and port in (match.group(4), match.group(5)):
            fields = line.split("\t")
            fields[3] = f"{float(fields[3]) + args.ps / 1000:.6f}"
            lines[index] = "\t".join(fields)
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"planted: port {port} {args.ps:+g} ps on every path, {SIDES[side]} slack {worst[(side, port)] * 1000:.3f} ps before")
    return 0


def main():
    parser = argparse.ArgumentParser(description="port slacks of the hand-off against sign-off's")
    commands = parser.add_subparsers(dest="command", required=True)
    compare_command = commands.add_parser("check")
    compare_command.add_argument("--run", nargs=4, action="append", required=True,
                                 metavar=("LABEL", "CORNER", "SESSION", "SIGNOFF_TSV"))
    compare_command.add_argument("--inputs", nargs="+", required=True,
                                 help="folders that the session may read Liberty and constraints from")
    compare_command.add_argument("--limit-ps", type=float, default=1.0)
    compare_command.add_argument("--show", type=int, default=40)
    plant_command = commands.add_parser("plant")
    plant_command.add_argument("session")
    plant_command.add_argument("out")
    plant_command.add_argument("--ps", type=float, default=2.0)
    args = parser.parse_args()
    try:
        return check(args) if args.command == "check" else plant(args)
    except Unreadable as error:
        print(f"error: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
