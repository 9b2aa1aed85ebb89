#!/usr/bin/env python3
import argparse
import os
import re
import sys

SCRIPT = "scripts/handoff_sdc.py"
MODES = ("func", "shift")
HELPER = re.compile(r"\s*source\s+/opt/signoff/sdc\.tcl\s*$")
ARRIVAL = re.compile(r"(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
SOURCE = re.compile(r"(\s*)source\s+\[file join \[file dirname \[info script\]\]((?:\s+[\w.]+)+)\]\s*$")
OUTSIDE = re.compile(r"at_mean_arrival|mean_clock_arrival|/opt/|\$::env|\bsource\b|\binclude\b|read_sdc")
SAFE_PIN = re.compile(r"[^\s{}\\\"\[\]]*(?:\[\d+\][^\s{}\\\"\[\]]*)*$")


class Failure(Exception):
    pass


def read_references(path, level):
    """(corners, mode, {clock: pin}) from one reference session."""
    design = constraints = corners = None
    chosen = {}
    ended = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or ended:
            raise Failure(f"{path}:{number}: unparsed line: {line.strip()}")
        if words[0] == "design" and len(words) == 2:
            design = words[1]
        elif words[0] == "constraints" and len(words) == 2:
            constraints = words[1]
        elif words[0] == "corners" and len(words) >= 2:
            corners = tuple(words[1:])
        elif words[0] == "reference" and len(words) == 3 and SAFE_PIN.match(words[2]):
            chosen[words[1]] = words[2]
        elif words == ["end"]:
            ended = True
        else:
            raise Failure(f"{path}:{number}: unparsed line: {line.strip()}")
    if not ended:
        raise Failure(f"{path}: incomplete, no end line")
    if design != level or not corners or not chosen:
        raise Failure(f"{path}: no reference pin of {level} recorded")
    mode = re.fullmatch(rf"{level}\.(\w+)\.sdc", os.path.basename(constraints or ""))
    if not mode or mode.group(1) not in MODES:
        raise Failure(f"{path}: constraints {constraints} are of no known mode")
    return corners, mode.group(1), chosen


def group(paths, level, corners):
    """{corners: {clock: pin}}, one entry a corner or one for all; each mode must choose the same pins."""
    groups = {}
    for path in paths:
        covered, mode, chosen = read_references(path, level)
        modes, pins = groups.setdefault(covered, ({}, chosen))
        if chosen != pins:
            raise Failure(f"{path}: {mode} chose {chosen}, another mode at {' '.join(covered)} chose {pins}")
        modes[mode] = path
    for covered, (modes, pins) in groups.items():
        if set(modes) != set(MODES):
            raise Failure(f"no reference of mode {' '.join(set(MODES) - set(modes))} at {' '.join(covered)}")
    listed = sorted(corner for covered in groups for corner in covered)
    if listed != sorted(corners):
        raise Failure(f"references cover corners {' '.join(listed)}, not {' '.join(corners)}")
    if len(groups) > 1 and any(len(covered) > 1 for covered in groups):
        raise Failure("references mix single corners with sets of corners")
    return {covered: pins for covered, (modes, pins) in groups.items()}


def budgets(source, chosen, covered):
    """The port constraints with the helper's lines replaced by the pins it chose."""
    lines = []
    helper = 0
    used = set()
    corners = " and ".join([", ".join(covered[:-1]), covered[-1]] if len(covered) > 1 else covered)
    for number, line in enumerate(open(source), 1):
        if HELPER.match(line):
            helper += 1
            lines.append(f"# the register clock pins nearest that mean at {corners}, chosen on the routed layout\n")
            continue
        match = ARRIVAL.match(line)
        if match:
            indent, variable, clock = match.groups()
            if clock not in chosen:
                raise Failure(f"{source}:{number}: no reference pin recorded for clock {clock}")
            used.add(clock)
            lines.append(f"{indent}set {variable} [list -clock {clock} -reference_pin [get_pins {{{chosen[clock]}}}]]\n")
            continue
        lines.append(line)
    if helper != 1:
        raise Failure(f"{source}: {helper} lines source the sign-off helper, 1 expected")
    if used != set(chosen):
        raise Failure(f"{source}: references recorded for {' '.join(sorted(set(chosen) - used))} but not asked for")
    return lines


def renamed(source, names, suffix):
    """A copy whose sourced files are the ones of the same corner."""
    lines = []
    for line in open(source):
        match = SOURCE.match(line)
        if match and suffix:
            parts = match.group(2).split()
            if parts[-1] in names:
                parts[-1] = parts[-1][:-len(".sdc")] + suffix + ".sdc"
            line = f"{match.group(1)}source [file join [file dirname [info script]] {' '.join(parts)}]\n"
        lines.append(line)
    return lines


def write(folder, name, origin, lines, written):
    """Writes one SDC with its generated line, after checking that it reads nothing outside the folder."""
    for number, line in enumerate(lines, 1):
        if line.lstrip().startswith("#"):
            continue
        match = SOURCE.match(line)
        if match:
            target = os.path.normpath(os.path.join(os.path.dirname(name), *match.group(2).split()))
            if target not in written:
                raise Failure(f"{origin}:{number}: sources {target}, which the folder does not hold")
        elif OUTSIDE.search(line):
            raise Failure(f"{origin}:{number}: reads outside the folder: {line.strip()}")
    path = os.path.join(folder, name)
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as out:
        out.write(f"# generated by {SCRIPT} from {origin}, do not edit\n")
        out.writelines(lines)
    written.add(name)
    print(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser(description="stand-alone constraints of one level for its hand-off folder")
    parser.add_argument("level", help="ymir_lane or ymir_ec")
    parser.add_argument("folder", help="the level's hand-off folder")
    parser.add_argument("--references", nargs="+", required=True, help="reports of the reference sessions")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF", "TT"])
    parser.add_argument("--eco", action="store_true", help="add the ECO revision's constraints under eco/")
    parser.add_argument("--shift-extra", help="constraints that the shift mode takes in the hand-off alone")
    args = parser.parse_args()

    level = args.level
    ports = f"{level}.ports.sdc"
    modes = [f"{level}.{mode}.sdc" for mode in MODES]
    try:
        groups = group(args.references, level, args.corners)
        written = set()
        for covered, chosen in sorted(groups.items(), key=lambda item: args.corners.index(item[0][0])):
            suffix = f".{covered[0]}" if len(groups) > 1 else ""
            for clock, pin in sorted(chosen.items()):
                print(f"reference {' '.join(covered)} {clock} {pin}")
            # in the order they source each other, so that every file sourced is already written
            origin = os.path.join(args.constraints, ports)
            write(args.folder, f"{level}.ports{suffix}.sdc", origin, budgets(origin, chosen, covered), written)
            names = [ports] + modes
            for name in modes + ([f"eco/{mode}" for mode in modes] if args.eco else []):
                origin = os.path.join(args.constraints, name)
                lines = renamed(origin, names, suffix)
                if name == f"{level}.shift.sdc" and args.shift_extra:
                    lines += ["\n"] + open(args.shift_extra).readlines()
                    origin += f" and {args.shift_extra}"
                write(args.folder, name[:-len(".sdc")] + suffix + ".sdc", origin, lines, written)
    except (Failure, OSError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
