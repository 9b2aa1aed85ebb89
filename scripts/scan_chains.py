#!/usr/bin/env python3
import argparse
import json
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"^(DFF|DH|DL|ASYNC)\w*_ASAP7_75t_")
LINK_CELL = re.compile(r"^(BUF|HB|INV)\w*_ASAP7_75t_")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def read_modules(path):
    stream = list(tokens(open(path).read()))
    modules = {}
    position = 0

    def statement(start):
        end = start
        while stream[end] != ";":
            end += 1
        return stream[start:end], end + 1

    while position < len(stream):
        if stream[position] != "module":
            position += 1
            continue
        module = Module(stream[position + 1])
        header, position = statement(position + 2)
        module.ports = [word for word in header if word not in "(),"]
        while stream[position] != "endmodule":
            words, position = statement(position)
            keyword = words[0]
            if keyword in ("input", "output", "inout", "wire"):
                bounds = None
                names = words[1:]
                if names[0] == "[":
                    bounds = (int(names[1]), int(names[3]))
                    names = names[5:]
                for name in (word for word in names if word != ","):
                    if bounds:
                        module.ranges[name] = bounds
                    if keyword != "wire":
                        module.directions[name] = keyword
            elif keyword == "assign":
                split = words.index("=")
                module.aliases.append((words[1:split], words[split + 1:]))
            else:
                module.instances[words[1]] = (keyword, connections(words[2:]))
        modules[module.name] = module
        position += 1
    return modules


def connections(words):
    pins = {}
    index = 1
    while index < len(words) - 1:
        if words[index] == ".":
            name = words[index + 1]
            depth = 0
            start = index + 3
            index = start
            while depth or words[index] != ")":
                depth += {"(": 1, ")": -1}.get(words[index], 0)
                index += 1
            pins[name] = words[start:index]
        index += 1
    return pins


def expand(module, words):
    """Bits of an expression, most significant first."""
    bits = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in "{},":
            index += 1
            continue
        if "'" in word:
            width, value = word.split("'")
            value = value.lstrip("sS")
            if value[0] not in "bB":
                raise NetlistError(f"constant {word} is not binary")
            digits = value[1:].replace("_", "")
            width = int(width) if width else len(digits)
            bits.extend(f"1'b{digit}" for digit in digits.rjust(width, "0")[-width:])
            index += 1
            continue
        if index + 1 < len(words) and words[index + 1] == "[":
            if words[index + 3] == ":":
                high, low = int(words[index + 2]), int(words[index + 4])
                index += 6
            else:
                high = low = int(words[index + 2])
                index += 4
            step = -1 if high >= low else 1
            bits.extend(f"{word}[{bit}]" for bit in range(high, low + step, step))
            continue
        if word in module.ranges:
            high, low = module.ranges[word]
            step = -1 if high >= low else 1
            bits.extend(f"{word}[{bit}]" for bit in range(high, low + step, step))
        else:
            bits.append(word)
        index += 1
    return bits


class Level:
    """Connectivity of one module: the pins on each net, assigns merged."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = set(blocks)
        self.parent = {}
        for left, right in module.aliases:
            for a, b in zip(expand(module, left), expand(module, right)):
                self.parent[self.find(a)] = self.find(b)
        self.loads = {}
        self.pin_net = {}
        for name, (master, pins) in module.instances.items():
            for pin, words in pins.items():
                bits = expand(module, words)
                keys = [pin] if len(bits) == 1 else [f"{pin}[{bit}]" for bit in range(len(bits) - 1, -1, -1)]
                if pin in blocks.get(master, {}):
                    high, low = blocks[master][pin]
                    step = -1 if high >= low else 1
                    keys = [f"{pin}[{bit}]" for bit in range(high, low + step, step)]
                if len(keys) != len(bits):
                    raise NetlistError(f"{name}/{pin} has {len(bits)} bits for {len(keys)}")
                for key, bit in zip(keys, bits):
                    net = self.find(bit)
                    self.pin_net[name, key] = net
                    self.loads.setdefault(net, []).append((name, key))
        self.outputs = {}
        for port, direction in module.directions.items():
            if direction == "output":
                for bit in expand(module, [port]):
                    self.outputs.setdefault(self.find(bit), []).append(bit)

    def find(self, bit):
        while bit in self.parent:
            bit = self.parent[bit]
        return bit

    def master(self, name):
        return self.module.instances[name][0]

    def ends(self, net, inverted=0, seen=None):
        """Chain pins and output ports behind a net, through buffers and inverters."""
        seen = seen if seen is not None else set()
        if net in seen:
            raise NetlistError(f"a loop of buffers through {net}")
        seen.add(net)
        found = [(f"port {bit}", inverted) for bit in self.outputs.get(net, [])]
        for name, pin in self.loads.get(net, []):
            master = self.master(name)
            if LINK_CELL.match(master) and pin == "A":
                output = self.pin_net.get((name, "Y"))
                if output is not None:
                    found += self.ends(output, inverted + master.startswith("INV"), seen)
            elif SCAN_FLOP.match(master) and pin == "SI" or master in self.blocks and pin.startswith("scan_in["):
                found.append(((name, pin), inverted))
        return found


def trace(level, chains, lane_chains):
    module = level.module
    flops = sorted(name for name, (master, _) in module.instances.items() if SCAN_FLOP.match(master))
    blocks = sorted(name for name, (master, _) in module.instances.items() if master in lane_chains)
    on_chain = {}
    results = []
    for chain in range(chains):
        net = level.find(f"scan_in[{chain}]")
        inverted = 0
        stages = []
        blocks_passed = []
        length = 0
        error = None
        while True:
            ends = level.ends(net)
            ports = [(end, odd) for end, odd in ends if isinstance(end, str) and end.startswith("port scan_out[")]
            pins = [(end, odd) for end, odd in ends if not isinstance(end, str)]
            own = [(end, odd) for end, odd in ports if end == f"port scan_out[{chain}]"]
            if len(pins) > 1:
                error = f"forks after {length} flops into " + ", ".join(f"{n}/{p}" for (n, p), _ in pins[:4])
                break
            if own and pins:
                error = f"reaches scan_out[{chain}] and goes on into {pins[0][0][0]} after {length} flops"
                break
            if ports and not own:
                error = f"reaches {ports[0][0][5:]} after {length} flops"
                break
            if own:
                inverted += own[0][1]
                break
            if not pins:
                error = f"breaks after {length} flops, at net {net}"
                break
            (name, pin), odd = pins[0]
            inverted += odd
            if (name, pin) in on_chain:
                error = f"meets {name}/{pin} a second time, first seen on chain {on_chain[name, pin]}"
                break
            on_chain[name, pin] = chain
            if pin == "SI":
                stages.append(name)
                length += 1
                inverted += 1
                net = level.pin_net.get((name, "QN"))
            else:
                lane = lane_chains[level.master(name)][int(pin[8:-1])]
                blocks_passed.append(f"{name} chain {pin[8:-1]}")
                length += lane["length"]
                inverted += lane["inverts"]
                net = level.pin_net.get((name, "scan_out" + pin[7:]))
            if net is None:
                error = f"stops at {name}, whose output is open"
                break
        results.append({
            "chain": chain,
            "length": length,
            "inverts": inverted % 2,
            "own_flops": len(stages),
            "blocks": blocks_passed,
            "first": stages[0] if stages else None,
            "last": stages[-1] if stages else None,
            "error": error,
        })
    return {
        "module": module.name,
        "plain_flops": sorted(name for name, (master, _) in module.instances.items() if PLAIN_FLOP.match(master)),
        "scan_flops": len(flops) + sum(sum(c["length"] for c in lane_chains[level.master(b)]) for b in blocks),
        "own_scan_flops": len(flops),
        "blocks": blocks,
        "chains": results,
    }


def command_trace(arguments):
    modules = {}
    for path in arguments.netlist:
        modules.update(read_modules(path))
    if arguments.top not in modules:
        raise NetlistError(f"no module {arguments.top} in {', '.join(arguments.netlist)}")

    # hard blocks below the top are traced first, each on its own
    lane_chains = {}
    shapes = {}
    for block in arguments.block:
        name, count = block.split(":")
        if name not in modules:
            raise NetlistError(f"no module {name} for the block")
        block_module = modules[name]
        shapes[name] = block_module.ranges
        record = trace(Level(block_module, {}), int(count), {})
        failures = [c for c in record["chains"] if c["error"]]
        if failures:
            raise NetlistError(f"{name} chain {failures[0]['chain']} {failures[0]['error']}")
        lane_chains[name] = record["chains"]

    record = trace(Level(modules[arguments.top], shapes), arguments.chains, lane_chains)
    record["block_chains"] = lane_chains
    passed = [block for chain in record["chains"] for block in chain["blocks"]]
    for name in record["blocks"]:
        for chain in range(len(lane_chains[modules[arguments.top].instances[name][0]])):
            if f"{name} chain {chain}" not in passed:
                record["chains"].append({"chain": None, "error": f"{name} chain {chain} is on no chain"})

    failed = False
    for chain in record["chains"]:
        if chain["error"]:
            failed = True
            label = f"chain {chain['chain']}" if chain["chain"] is not None else "block"
            print(f"FAIL  {label} {chain['error']}")
        else:
            through = f" through {', '.join(chain['blocks'])}" if chain["blocks"] else ""
            polarity = "inverted" if chain["inverts"] else "true"
            print(f"chain {chain['chain']:2d}: {chain['length']:5d} flops ({chain['own_flops']} own{through}), "
                  f"{polarity} at scan_out")
    total = sum(chain.get("length", 0) for chain in record["chains"])
    print(f"{total} of {record['scan_flops']} scan flops on the chains, "
          f"{len(record['plain_flops'])} flops without scan off them")
    if total != record["scan_flops"]:
        failed = True
        print(f"FAIL  {record['scan_flops'] - total} scan flops are on no chain")

    with open(arguments.json, "w") as out:
        json.dump(record, out, indent=1)
    if failed:
        return 1

    lengths = ", ".join(str(chain["length"]) for chain in record["chains"])
    inverts = ", ".join(f"1'b{chain['inverts']}" for chain in record["chains"])
    with open(arguments.svh, "w") as out:
        out.write(f"localparam int CHAINS = {arguments.chains};\n")
        out.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        out.write(f"localparam bit INVERTS [CHAINS] = '{{{inverts}}};\n")
    return 0


def command_plant(arguments):
    """Writes a copy of a netlist in which one flop of a chain is skipped over or left open."""
    modules = read_modules(arguments.netlist)
    if arguments.top not in modules:
        raise NetlistError(f"no module {arguments.top} in {arguments.netlist}")
    level = Level(modules[arguments.top], {})
    record = trace(level, arguments.chain + 1, {})
    chain = record["chains"][arguments.chain]
    if chain["error"]:
        raise NetlistError(f"chain {arguments.chain} {chain['error']}")

    # walk to the chosen flop and the one after it
    net = level.find(f"scan_in[{arguments.chain}]")
    order = []
    while len(order) < arguments.position + 2:
        (name, _), _ = [end for end in level.ends(net) if not isinstance(end[0], str)][0]
        order.append(name)
        net = level.pin_net[name, "QN"]
    skipped, follower = order[arguments.position], order[arguments.position + 1]

    # the follower's scan input moves to the net ahead of the skipped flop, or to none
    text = open(arguments.netlist).read()

    def scan_input(name):
        master = modules[arguments.top].instances[name][0]
        plain = re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name)
        start = text.find(f"{master} {name} " if plain else f"{master} \\{name} ")
        pin = start >= 0 and re.compile(r"\.SI\((.*?)\)", re.S).search(text, start, text.find(";", start))
        if not pin:
            raise NetlistError(f"no scan input of {name} found in the text")
        return pin

    source = scan_input(skipped).group(1).strip() if arguments.fault == "skip" else ""
    pin = scan_input(follower)
    text = text[:pin.start()] + f".SI({source})" + text[pin.end():]
    with open(arguments.output, "w") as out:
        out.write(text)
    if source:
        print(f"chain {arguments.chain}: {follower} now takes its scan input from {source}, ahead of {skipped}")
    else:
        print(f"chain {arguments.chain}: the scan input of {follower} is open")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("trace")
    command.add_argument("netlist", nargs="+")
    command.add_argument("--top", required=True)
    command.add_argument("--chains", type=int, required=True)
    command.add_argument("--block", action="append", default=[], help="MODULE:CHAINS of a hard block")
    command.add_argument("--json", required=True)
    command.add_argument("--svh", required=True)

    command = commands.add_parser("plant")
    command.add_argument("netlist")
    command.add_argument("output")
    command.add_argument("--fault", choices=["skip", "open"], default="skip")
    command.add_argument("--top", required=True)
    command.add_argument("--chain", type=int, default=0)
    command.add_argument("--position", type=int, default=100)

    arguments = parser.parse_args()
    try:
        return command_trace(arguments) if arguments.command == "trace" else command_plant(arguments)
    except (NetlistError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"FAIL  {error.__class__.__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
