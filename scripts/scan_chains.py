#!/usr/bin/env python3
import argparse
import collections
import re
import sys

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.aliases = []


def expression(stream, token):
    # bits of one connection, most significant first
    if token == "{":
        bits = []
        token = next(stream)
        while token != "}":
            if token != ",":
                more, token = expression(stream, token)
                bits += more
            else:
                token = next(stream)
        return bits, next(stream)
    name = token
    token = next(stream)
    if token == "[":
        index = next(stream)
        token = next(stream)
        if token == ":":
            low = next(stream)
            next(stream)
            step = 1 if int(index) >= int(low) else -1
            return [f"{name}[{bit}]" for bit in range(int(index), int(low) - step, -step)], next(stream)
        return [f"{name}[{index}]"], next(stream)
    return [name], token


def read_netlist(path):
    modules = {}
    stream = tokens(open(path).read())
    module = None
    for token in stream:
        if token == "module":
            module = Module(next(stream))
            modules[module.name] = module
            while next(stream) != ";":
                pass
        elif token == "endmodule":
            module = None
        elif token in ("input", "output", "inout", "wire"):
            direction = token
            token = next(stream)
            width = None
            if token == "[":
                high = int(next(stream))
                next(stream)
                low = int(next(stream))
                next(stream)
                width = (high, low)
                token = next(stream)
            names = []
            while token != ";":
                if token != ",":
                    names.append(token)
                token = next(stream)
            if direction != "wire":
                for name in names:
                    bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                    for bit in bits:
                        module.ports[bit] = direction
        elif token == "assign":
            left, token = expression(stream, next(stream))
            right, token = expression(stream, next(stream))
            module.aliases += list(zip(left, right))
        elif module is not None and token not in (";",):
            cell = token
            name = next(stream)
            if next(stream) != "(":
                continue
            pins = {}
            token = next(stream)
            while token != ")":
                if token == ".":
                    pin = next(stream)
                    next(stream)
                    token = next(stream)
                    if token == ")":
                        bits = []
                    else:
                        bits, token = expression(stream, token)
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for position, bit in enumerate(reversed(bits)):
                            pins[f"{pin}[{position}]"] = bit
                token = next(stream)
            next(stream)
            module.instances[name] = (cell, pins)
    return modules


class Graph:
    def __init__(self, module):
        self.module = module
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.aliases:
            parent[root(left)] = root(right)
        self.root = root
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in module.instances.items():
            for pin, net in pins.items():
                self.loads[root(net)].append((name, pin))
        self.outputs = collections.defaultdict(list)
        for port, direction in module.ports.items():
            if direction == "output":
                self.outputs[root(port)].append(port)

    def next_stops(self, net):
        # scan inputs, partition scan pins and output ports behind buffers, and the inverters on the way
        found = []
        seen = set()
        waiting = [(self.root(net), 0)]
        while waiting:
            net, inverted = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.outputs.get(net, []):
                found.append(("port", port, inverted))
            for name, pin in self.loads.get(net, []):
                cell, pins = self.module.instances[name]
                if SCAN_FLOP.match(cell):
                    if pin == "SI":
                        found.append(("flop", name, inverted))
                elif not cell.endswith(tuple(f"_ASAP7_75t_{flavour}" for flavour in ("R", "L", "SL"))):
                    if pin.startswith("scan_in["):
                        found.append(("partition", (name, pin), inverted))
                elif BUFFER.match(cell) or INVERTER.match(cell):
                    step = 1 if INVERTER.match(cell) else 0
                    if "Y" in pins:
                        waiting.append((self.root(pins["Y"]), inverted ^ step))
        return found


def trace(graph, start, end_port, partitions):
    flops = []
    inversions = 0
    net = start
    seen = set()
    while True:
        stops = [stop for stop in graph.next_stops(net) if stop[0] != "port" or stop[1] == end_port]
        chain_stops = [stop for stop in stops if stop[0] in ("flop", "partition")]
        ends = [stop for stop in stops if stop[0] == "port"]
        if ends and not chain_stops:
            return flops, (inversions + ends[0][2]) % 2, None
        if len(chain_stops) != 1:
            return flops, inversions, f"breaks after {len(flops)} flops: {len(chain_stops)} scan inputs follow"
        kind, what, inverted = chain_stops[0]
        inversions += inverted
        if kind == "flop":
            if what in seen:
                return flops, inversions, f"loops at {what}"
            seen.add(what)
            flops.append(what)
            inversions += 1
            net = graph.module.instances[what][1].get("QN")
        else:
            name, pin = what
            cell, pins = graph.module.instances[name]
            if cell not in partitions:
                return flops, inversions, f"reaches {name}/{pin}, which has no netlist"
            chain = int(pin[len("scan_in["):-1])
            inner = partitions[cell][chain]
            if inner["fault"]:
                return flops, inversions, f"in {name}: chain {chain} {inner['fault']}"
            flops += [f"{name}/{flop}" for flop in inner["flops"]]
            inversions += inner["inversions"]
            net = pins.get(f"scan_out[{chain}]")
        if net is None:
            return flops, inversions, f"stops at an open output after {len(flops)} flops"


def chains_of(module, count, partitions):
    graph = Graph(module)
    result = []
    for chain in range(count):
        flops, inversions, fault = trace(graph, f"scan_in[{chain}]", f"scan_out[{chain}]", partitions)
        result.append({"flops": flops, "inversions": inversions % 2, "fault": fault})
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--partition", action="append", default=[], help="NETLIST:MODULE:CHAINS")
    parser.add_argument("--plusargs", required=True)
    options = parser.parse_args()

    partitions = {}
    flop_count = 0
    faults = []
    for entry in options.partition:
        path, name, count = entry.rsplit(":", 2)
        module = read_netlist(path)[name]
        partitions[name] = chains_of(module, int(count), {})
    modules = read_netlist(options.netlist)
    top = modules[options.top]
    chains = chains_of(top, options.chains, partitions)

    # every scan flop on exactly one chain, partitions counted once per instance
    on_chains = collections.Counter(flop for chain in chains for flop in chain["flops"])
    for name, (cell, pins) in top.instances.items():
        if SCAN_FLOP.match(cell):
            flop_count += 1
            if on_chains[name] != 1:
                faults.append(f"scan flop {name} is on {on_chains[name]} chains")
        elif cell in partitions:
            inner = sum(len(chain["flops"]) for chain in partitions[cell])
            flop_count += inner
            reached = sum(1 for flop in on_chains if flop.startswith(f"{name}/"))
            if reached != inner:
                faults.append(f"{reached} of the {inner} scan flops of {name} are on the port chains")
    for flop, times in on_chains.items():
        if times > 1:
            faults.append(f"scan flop {flop} is on {times} chains")

    lines = []
    for number, chain in enumerate(chains):
        if chain["fault"]:
            faults.append(f"chain {number} {chain['fault']}")
        if not chain["flops"]:
            faults.append(f"chain {number} holds no flop")
        lines.append(f"+length_{number}={len(chain['flops'])} +invert_{number}={chain['inversions']}")
        print(f"chain {number}: {len(chain['flops'])} flops, {'inverts' if chain['inversions'] else 'keeps polarity'}")
    print(f"{flop_count} scan flops, {sum(len(chain['flops']) for chain in chains)} on the chains")
    with open(options.plusargs, "w") as stream:
        stream.write(f"+chains={options.chains}\n" + "\n".join(lines) + "\n")
    for fault in faults:
        print(f"FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
