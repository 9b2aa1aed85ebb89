#!/usr/bin/env python3
import argparse
import gzip
import re
import sys


# complementary families with the same pins, longest prefix first
COMPLEMENTS = [("AOI", "OAI"), ("OAI", "AOI"), ("AO", "OA"), ("OA", "AO"), ("NAND", "NOR"), ("NOR", "NAND"),
               ("AND", "OR"), ("OR", "AND"), ("XNOR", "XOR"), ("XOR", "XNOR"), ("BUF", "INV"), ("INV", "BUF")]

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);$", re.M | re.S)


def library_cells(paths):
    cells = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            cells.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", library.read(), re.M))
    return cells


def complement(cell, cells):
    family = re.match(r"([A-Z]+)(\d*)x\w*?(_ASAP7_\w+)$", cell)
    if not family:
        return None
    letters, digits, flavour = family.groups()
    for old, new in COMPLEMENTS:
        if letters == old:
            twins = sorted(name for name in cells
                           if re.fullmatch(rf"{new}{digits}x[0-9]+\w*?{flavour}", name))
            return twins[0] if twins else None
    return None


# The first register in the list whose data gate has a complement takes the fault, since a
# new layout can map a register's gate to a cell without one.
def plant_fault(text, registers, cells):
    instances = list(INSTANCE.finditer(text))
    for register in registers:
        flop = next((match for match in instances if match.group(2).strip().lstrip("\\").startswith(register + "$")
                     or match.group(2).strip().lstrip("\\") == register), None)
        if flop is None:
            sys.exit(f"equiv.py: no register {register}")
        data = re.search(r"\.D\(([^)]*)\)", flop.group(3))
        if not data:
            sys.exit(f"equiv.py: {register} has no D pin")
        net = data.group(1).strip()
        driver = next((match for match in instances
                       if re.search(rf"\.Y\({re.escape(net)}\)", match.group(3))), None)
        if driver is None:
            sys.exit(f"equiv.py: no gate drives {net}")
        cell = driver.group(1)
        twin = complement(cell, cells)
        if twin is None:
            print(f"fault: {cell} before {register} has no complement in the libraries")
            continue
        print(f"fault: {driver.group(2).strip()} before {register} changed from {cell} to {twin}")
        return text[:driver.start(1)] + twin + text[driver.end(1):]
    sys.exit("equiv.py: no listed register has a data gate with a complement")


def strip_netlist(args):
    text = open(args.input).read()
    removed = set(args.remove_port)

    # ports named in the header and declared below become plain wires
    header = re.search(r"module\s+(\S+)\s*\((.*?)\);", text, re.S)
    if not header or header.group(1) != args.top:
        sys.exit(f"equiv.py: no module {args.top} at the head of {args.input}")
    ports = [port.strip() for port in header.group(2).split(",")]
    missing = removed - set(ports)
    if missing:
        sys.exit(f"equiv.py: {args.input} has no port {' '.join(sorted(missing))}")
    kept = [port for port in ports if port not in removed]
    text = text[:header.start(2)] + ",\n    ".join(kept) + text[header.end(2):]
    for port in removed:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"equiv.py: no output declaration of {port}")

    # taps and other cells with nothing connected carry no logic
    text, physical = re.subn(r"^\s*[A-Za-z_]\w*\s+(?:\\\S+|\w+)\s*\(\s*\)\s*;\s*\n", "", text, flags=re.M)

    if args.fault:
        text = plant_fault(text, args.fault, library_cells(args.lib))

    open(args.output, "w").write(text)
    print(f"{args.output}: {len(removed)} ports dropped, {physical} unconnected cells left out")


def quoted(name):
    return "'" + name + "'"


def listed(names):
    return "[" + ", ".join(quoted(name) for name in names) + "]"


def write_job(args):
    constants = {}
    for item in args.constant:
        name, value = item.split("=")
        constants[name] = int(value)
    lines = [
        "input_paths:",
        "  - " + listed(args.golden),
        "  - " + listed(args.revised),
        f"verilog_design1_top: {quoted(args.top)}",
        f"verilog_design2_top: {quoted(args.top)}",
        f"liberty_files: {listed(args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {listed(args.clock)}",
    ]
    if constants:
        lines.append("constants: {" + ", ".join(f"{quoted(name)}: {value}" for name, value in constants.items()) + "}")
    if len(args.clock) > 1:
        # glitches and crossings between the clocks are then left to the crossing check
        lines.append("control_rule: off")
    if args.hints:
        lines.append(f"hints: {listed(args.hints)}")
    lines += [
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        f"report_json: {quoted(args.report)}",
        f"log_file: {quoted(args.log)}",
    ]
    open(args.output, "w").write("\n".join(lines) + "\n")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

netlist = commands.add_parser("netlist")
netlist.add_argument("input")
netlist.add_argument("output")
netlist.add_argument("--top", required=True)
netlist.add_argument("--remove-port", action="append", default=[])
netlist.add_argument("--fault", action="append", default=[],
                     help="register whose data input gets a gate of the complementary function; the first that can")
netlist.add_argument("--lib", nargs="+", default=[])
netlist.set_defaults(run=strip_netlist)

job = commands.add_parser("job")
job.add_argument("output")
job.add_argument("--top", required=True)
job.add_argument("--golden", nargs="+", required=True)
job.add_argument("--revised", nargs="+", required=True)
job.add_argument("--lib", nargs="+", required=True)
job.add_argument("--clock", action="append", required=True)
job.add_argument("--constant", action="append", default=[])
job.add_argument("--hints", action="append", default=[])
job.add_argument("--budget", type=int, default=1800)
job.add_argument("--threads", type=int, default=4)
job.add_argument("--report", default="report.json")
job.add_argument("--log", default="equiv.log")
job.set_defaults(run=write_job)

arguments = parser.parse_args()
arguments.run(arguments)
