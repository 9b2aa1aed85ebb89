#!/usr/bin/env python3
"""Finds the nets of a routed lane netlist that the search-window ECO connects to.

The nets are found by their function: the netlist is simulated from random register and
port values with the cells' Liberty functions, and a net is taken when it equals the wanted
signal on every sample. The registers hold their true value, so each QN pin gives its
complement. Writes a Tcl file of 'set' commands for the ECO script. Where several nets carry a signal
(a buffered reset, say), all are listed and the script takes the one nearest its new cell.
"""

import argparse
import glob
import gzip
import os
import random
import re
import sys

SAMPLES = 4096
SEQUENTIAL = ("SDF", "DFF", "DHL", "DLL", "ICG")


def read_functions(lib_dir):
    functions = {}
    paths = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_SS_*")))
    if not paths:
        sys.exit(f"no Liberty files in {lib_dir}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"cell \((\w+)\)\s*\{(.*?)\n  \}", text, re.S):
            outputs = {}
            for pin in re.finditer(r"pin \((\w+)\)\s*\{(.*?)\n    \}", cell.group(2), re.S):
                function = re.search(r'function : "([^"]*)"', pin.group(2))
                if function and "direction : output" in pin.group(2):
                    expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    outputs[pin.group(1)] = compile(expression, cell.group(1), "eval")
            if outputs:
                functions[cell.group(1)] = outputs
    return functions


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\)", body)}
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        sys.exit(f"no instance read from {path}")
    return instances


class Netlist:
    def __init__(self, instances, functions):
        self.instances = instances
        self.driver = {}
        self.loads = {}
        self.gates = {}
        for name, (cell, pins) in instances.items():
            outputs = functions.get(cell, {})
            sequential = cell.startswith(SEQUENTIAL) or "fake" in cell
            for pin, net in pins.items():
                if pin in outputs or (sequential and pin in ("QN", "Q")) or pin.startswith("rd_out"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if not sequential:
                for pin, code in outputs.items():
                    if pin in pins:
                        inputs = {key: net for key, net in pins.items() if key not in outputs}
                        self.gates[pins[pin]] = (code, inputs)
        self.order = []
        state = {}
        for net in self.gates:
            stack = [(net, False)]
            while stack:
                current, done = stack.pop()
                if done:
                    state[current] = 2
                    self.order.append(current)
                    continue
                if state.get(current) or current not in self.gates:
                    if state.get(current) == 1:
                        sys.exit(f"combinational loop through {current}")
                    continue
                state[current] = 1
                stack.append((current, True))
                stack.extend((net_in, False) for net_in in self.gates[current][1].values())

    def register(self, name):
        if name not in self.instances:
            sys.exit(f"register {name} is not in the netlist")
        return self.instances[name][1]["QN"]

    def simulate(self, values):
        full = (1 << SAMPLES) - 1
        nets = dict(values)
        nets["1'b0"] = 0
        nets["1'b1"] = full
        for net in self.order:
            code, inputs = self.gates[net]
            for net_in in inputs.values():
                if net_in not in nets:
                    nets[net_in] = random.getrandbits(SAMPLES)
            nets[net] = eval(code, {}, {pin: nets[net_in] for pin, net_in in inputs.items()}) & full
        return nets


def vector(samples, bit=None):
    if bit is None:
        return sum(int(sample) << index for index, sample in enumerate(samples))
    return sum(((sample >> bit) & 1) << index for index, sample in enumerate(samples))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("points")
    parser.add_argument("--lib-dir", required=True)
    arguments = parser.parse_args()

    random.seed(1)
    full = (1 << SAMPLES) - 1
    netlist = Netlist(read_netlist(arguments.netlist), read_functions(arguments.lib_dir))

    def value_of(register, samples):
        return {netlist.register(register): vector(samples) ^ full}

    # register and port values, the sweep's tick biased to the decoded counts
    tick = [random.choice([14, 32, random.randrange(64)]) for _ in range(SAMPLES)]
    values = {}
    for bit in range(6):
        values[netlist.register(f"u_allocator.tick[{bit}]$_DFFE_PP_")] = vector(tick, bit) ^ full
    integ_log2 = [random.randrange(16) for _ in range(SAMPLES)]
    for bit in range(4):
        values[netlist.register(f"u_lane_regs.integ_log2[{bit}]$_DFFE_PP_")] = vector(integ_log2, bit) ^ full
    integrating = [random.getrandbits(1) for _ in range(SAMPLES)]
    values.update(value_of("u_correlator.integrating$_DFFE_PP_", integrating))
    manual = [random.getrandbits(1) for _ in range(SAMPLES)]
    values.update(value_of("u_lane_regs.manual$_DFFE_PP_", manual))
    average_shift = [random.randrange(16) for _ in range(SAMPLES)]
    for bit in range(4):
        values[netlist.register(f"u_correlator.average_shift[{bit}]$_DFFE_PP_")] = vector(average_shift, bit) ^ full
    reset_q = [random.getrandbits(1) for _ in range(SAMPLES)]
    values.update(value_of("rst_n_q$_DFF_P_", reset_q))
    test_mode = [random.getrandbits(1) for _ in range(SAMPLES)]
    reset_port = [random.getrandbits(1) for _ in range(SAMPLES)]
    values["test_mode"] = vector(test_mode)
    values["rst_n"] = vector(reset_port)
    nets = netlist.simulate(values)

    lane_reset_n = [port if mode else flop for mode, port, flop in zip(test_mode, reset_port, reset_q)]
    wanted = {
        "apply": vector([count == 32 for count in tick]),
        "total": vector([count == 14 for count in tick]),
        "reset": vector(lane_reset_n) ^ full,
        "integrating_n": vector(integrating) ^ full,
        "manual_n": vector(manual) ^ full,
        "integ_log2_3_n": vector(integ_log2, 3) ^ full,
    }
    for bit in range(4):
        wanted[f"average_shift_{bit}"] = vector(average_shift, bit)
    for bit in range(3):
        wanted[f"integ_log2_{bit}"] = vector(integ_log2, bit)

    points = {}
    for name, target in wanted.items():
        found = sorted(net for net, value in nets.items() if value == target and net in netlist.driver)
        if not found:
            sys.exit(f"no net carries {name}")
        points[name] = found

    # each length bit enters its average_shift register's input gate from a net of its K bit
    for bit in range(3):
        flop = f"u_correlator.average_shift[{bit}]$_DFFE_PP_"
        gate, _ = netlist.driver[netlist.instances[flop][1]["D"]]
        pins = [pin for pin, net in netlist.instances[gate][1].items() if net in points[f"integ_log2_{bit}"]]
        if len(pins) != 1:
            sys.exit(f"the input gate {gate} of {flop} takes K bit {bit} on {len(pins)} pins")
        points[f"length_gate_{bit}"] = [gate, pins[0]]

    # The walk's flag comes from an OA331 whose first group holds the total and the flag
    # itself, whose second group holds the total, and whose last input is the reset.
    walking = netlist.instances["u_allocator.walking$_DFFE_PP_"][1]
    wanted_walking = vector([random.getrandbits(1) for _ in range(SAMPLES)])
    flag = netlist.simulate({**values, walking["QN"]: wanted_walking ^ full})
    gate, _ = netlist.driver[walking["D"]]
    cell, pins = netlist.instances[gate]
    role = {}
    for pin, net in pins.items():
        if net in points["total"]:
            role[pin] = "total"
        elif flag.get(net) == wanted_walking:
            role[pin] = "walking"
        elif nets.get(net) == wanted["reset"] ^ full:
            role[pin] = "reset_n"
    expected = {"A1": "total", "A2": "walking", "A3": "walking", "B1": "total", "C1": "reset_n"}
    if not cell.startswith("OA331") or any(role.get(pin) != kind for pin, kind in expected.items()):
        sys.exit(f"the input gate {gate} ({cell}) of the walk's flag has pins {role}, not {expected}")
    points["walking_gate"] = [gate]

    with open(arguments.points, "w") as handle:
        handle.write(f"# generated by scripts/search_points.py from {os.path.basename(arguments.netlist)}\n")
        for name in ("apply", "reset", "integrating_n", "manual_n", "integ_log2_3_n", "average_shift_0",
                     "average_shift_1", "average_shift_2", "average_shift_3"):
            handle.write(f"set search_point({name}) {{{' '.join(points[name])}}}\n")
        for name in ("length_gate_0", "length_gate_1", "length_gate_2", "walking_gate"):
            handle.write(f"set search_point({name}) {{{' '.join(points[name])}}}\n")
    for name, nets in sorted(points.items()):
        print(f"{name}: {' '.join(nets)}")


if __name__ == "__main__":
    main()
