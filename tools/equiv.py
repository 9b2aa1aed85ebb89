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


# instances as the reference (word cells with parameters) and the netlists (cells) write them
BLOCK = re.compile(r"^  (\S+) +(?:#\(\n(?:    .*\n)*?  \) )?(\\\S+ |\S+) +\(\n((?:    .*\n)*?)  \);\n", re.M)
PIN = re.compile(r"\.(\w+)\((.*?)\),?$", re.M)
DECLARATION = re.compile(r"^  wire (\[\d+:\d+\] )?(\\\S+ |\w+);\n", re.M)


def plain(name):
    return name.strip().lstrip("\\")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def add_inputs(text, top, inputs):
    header = re.search(r"module\s+(\S+)\s*\((.*?)\);", text, re.S)
    if not header or header.group(1) != top:
        sys.exit(f"equiv.py: no module {top} at the head of the netlist")
    ports = header.group(2) + "".join(", " + escaped(name) for name in inputs)
    text = text[:header.start(2)] + ports + text[header.end(2):]
    body = text.index(";", header.start()) + 1
    declarations = "".join(f"\n  input {f'[{width - 1}:0] ' if width > 1 else ''}{escaped(name)};"
                           for name, width in inputs.items())
    return text[:body] + declarations + text[body:]


# A register of the reference leaves with its cell, and its wire becomes an input of the same name.
def cut_reference(text, registers):
    widths = {}
    declared = {plain(match.group(2)): match for match in DECLARATION.finditer(text)}
    removed = []
    for block in BLOCK.finditer(text):
        pins = dict(PIN.findall(block.group(3)))
        name = plain(pins.get("Q", ""))
        if block.group(1).startswith("\\$") and name in registers:
            removed.append(block.span())
    for register in registers:
        if register not in declared:
            sys.exit(f"equiv.py: the reference has no wire {register}")
        width = declared[register].group(1)
        widths[register] = int(width[1:].split(":")[0]) + 1 if width else 1
    if len(removed) != len(registers):
        sys.exit(f"equiv.py: {len(removed)} register cells for {len(registers)} registers")
    spans = sorted(removed + [declared[name].span() for name in registers], reverse=True)
    for start, end in spans:
        text = text[:start] + text[end:]
    return drop_idle_gates(text), widths


def uses(net, text):
    return len(re.findall(rf"(?<![\w\\$.]){re.escape(net.strip())}(?![\w\[])", text))


# clock gates left with no register on their output go too, as they would in synthesis, and so do
# the names of their outputs
ALIAS = re.compile(r"^  assign (\\\S+ |\w+) = (\\\S+ |\w+);\n", re.M)


def drop_idle_gates(text):
    while True:
        idle = []
        body = DECLARATION.sub("", text)
        for alias in ALIAS.finditer(text):
            if uses(alias.group(1), body) == 1:
                idle.append(alias.span())
        for block in BLOCK.finditer(text):
            pins = dict(PIN.findall(block.group(3)))
            if block.group(1).startswith("ICG") and "GCLK" in pins:
                net = pins["GCLK"].strip()
                if uses(net, body) == 1:
                    idle.append(block.span())
        if not idle:
            return text
        for start, end in sorted(idle, reverse=True):
            text = text[:start] + text[end:]


# Each flip-flop of a cut register becomes a buffer, or an inverter where it drives QN, from the
# input bit, so that the register's stored polarity is kept.
def cut_netlist(text, registers, widths, buffer, inverter, names):
    bits = {name: 0 for name in registers}
    pieces = []
    last = 0
    for block in BLOCK.finditer(text):
        instance = plain(block.group(2))
        match = next(((name, index) for name in registers
                      for index in [re.fullmatch(re.escape(name) + r"(?:\[(\d+)\])?\$_\w+", instance)] if index), None)
        if match is None:
            continue
        name, index = match
        bit = int(index.group(1) or 0)
        pins = dict(PIN.findall(block.group(3)))
        if "QN" in pins:
            cell, net = inverter, pins["QN"]
        elif "Q" in pins:
            cell, net = buffer, pins["Q"]
        else:
            sys.exit(f"equiv.py: {instance} has no Q or QN pin")
        source = f"{escaped(names[name])}[{bit}]" if widths[name] > 1 else escaped(names[name])
        pieces.append(text[last:block.start()])
        pieces.append(f"  {cell} {escaped('cut.' + instance)}(\n    .A({source}),\n    .Y({net})\n  );\n")
        last = block.end()
        bits[name] += 1
    pieces.append(text[last:])
    missing = [name for name, count in bits.items() if count == 0]
    if missing:
        sys.exit(f"equiv.py: no flip-flop of {' '.join(missing)} in the netlist")
    return "".join(pieces), bits


# A line names a register and, where the netlist's release calls it otherwise, that name; the
# input takes the first.
def cut_registers(args):
    lines = [line.split() for line in open(args.registers) if line.strip() and not line.startswith("#")]
    registers = [line[0] for line in lines]
    reference, widths = cut_reference(open(args.reference).read(), registers)
    if args.netlist:
        names = {line[-1]: line[0] for line in lines}
        text, bits = cut_netlist(open(args.netlist).read(), list(names), {old: widths[new] for old, new in names.items()},
                                 args.buffer, args.inverter, names)
        open(args.output, "w").write(add_inputs(text, args.top, widths))
        print(f"{args.output}: {sum(bits.values())} flip-flops of {len(registers)} registers cut")
    else:
        open(args.output, "w").write(add_inputs(reference, args.top, widths))
        print(f"{args.output}: {len(registers)} registers cut, {sum(widths.values())} bits")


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
        "registers: paired" if args.paired else "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {listed(args.clock)}",
    ]
    if args.clock_gates:
        lines.append(f"clock_gates: {args.clock_gates}")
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

cut = commands.add_parser("cut")
cut.add_argument("output")
cut.add_argument("--top", required=True)
cut.add_argument("--registers", required=True, help="file with one register of the reference a line")
cut.add_argument("--reference", required=True, help="reference whose wires give the names and widths")
cut.add_argument("--netlist", help="cut this netlist instead of the reference")
cut.add_argument("--buffer", default="BUFx2_ASAP7_75t_R")
cut.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
cut.set_defaults(run=cut_registers)

job = commands.add_parser("job")
job.add_argument("output")
job.add_argument("--top", required=True)
job.add_argument("--golden", nargs="+", required=True)
job.add_argument("--revised", nargs="+", required=True)
job.add_argument("--lib", nargs="+", required=True)
job.add_argument("--clock", action="append", required=True)
job.add_argument("--constant", action="append", default=[])
job.add_argument("--hints", action="append", default=[])
job.add_argument("--paired", action="store_true", help="registers one to one by name")
job.add_argument("--clock-gates")
job.add_argument("--budget", type=int, default=1800)
job.add_argument("--threads", type=int, default=4)
job.add_argument("--report", default="report.json")
job.add_argument("--log", default="equiv.log")
job.set_defaults(run=write_job)

arguments = parser.parse_args()
arguments.run(arguments)
