#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict

CLASSES = ("read", "append", "east", "dispatch", "axi", "clock", "rest")
KINDS = ("load_slew", "rebuffer", "wire", "input", "output", "max_length", "remap", "hold", "other")
REPAIR_NAME = re.compile(r"^(load_slew|rebuffer|wire|input|output|max_length|remap|hold)\d+$")
BUFFER_CELL = re.compile(r"^(BUF|INV|HB)")
SYNTHESIS_NAME = re.compile(r"^_\d+_$")
SEQUENTIAL_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
AXI_PORT = re.compile(r"^(s_axi_|irq$)")
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}

errors = []


def fail(message):
    errors.append(message)


def plain(name):
    return name.replace("\\", "")


def base_name(pin):
    return pin.split("[", 1)[0]


# lef: pin directions of every macro
def read_lefs(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = pin = None
    return directions


# def: cells, ports, connections and routed length per layer
def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        return ""
    return text[text.find("\n", start + 1):end]


def route_length(words, start, scale, layers):
    layer = None
    previous = None
    index = start
    count = len(words)
    while index < count:
        word = words[index]
        if word == "+":
            if index + 1 < count and words[index + 1] in ROUTING:
                layer = words[index + 2]
                previous = None
                index += 3
                continue
            index += 2
            continue
        if word == "NEW":
            layer = words[index + 1]
            previous = None
            index += 2
            continue
        if word == "(":
            close = words.index(")", index)
            x, y = words[index + 1], words[index + 2]
            if previous is None:
                previous = (int(x), int(y))
            else:
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                layers[layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / scale
                previous = point
            index = close + 1
            continue
        if word in ("RECT", "VIRTUAL"):
            index = words.index(")", index) + 1
            continue
        if word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
            continue
        index += 1


def read_def(path):
    with open(path) as source:
        text = source.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    scale = float(units.group(1)) if units else 1000.0

    cells = {}
    for statement in section(text, "COMPONENTS").split(";"):
        words = statement.split()
        if len(words) > 2 and words[0] == "-":
            cells[plain(words[1])] = words[2]

    ports = {}
    for statement in section(text, "PINS").split(";"):
        words = statement.split()
        if len(words) > 1 and words[0] == "-":
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
            ports[plain(words[1])] = direction

    nets = {}
    for statement in section(text, "NETS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = plain(words[1])
        pins = []
        index = 2
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            pins.append((plain(words[index + 1]), plain(words[index + 2])))
            index = close + 1
        use = words[words.index("USE") + 1] if "USE" in words[index:] else "SIGNAL"
        layers = defaultdict(float)
        route_length(words, index, scale, layers)
        nets[name] = {"pins": pins, "use": use, "layers": dict(layers)}
    del text
    return cells, ports, nets


# spef: total, ground and coupling capacitance of every net
HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
          "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
CAP_UNITS = {"PF": 1e3, "FF": 1.0, "NF": 1e6}


def read_spef(path):
    names = {}
    sections = {}
    owners = {}
    unit = 1e3
    delimiter = ":"
    state = "header"
    net = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            if state == "cap" and head[0] != "*":
                if len(words) == 3:
                    net["ground"] += float(words[2])
                    continue
                if len(words) == 4:
                    net["pairs"].append((words[1], words[2], float(words[3])))
                    continue
            elif state == "res" and head[0] != "*" and len(words) == 4:
                continue
            elif state == "conn" and head in ("*I", "*P") and len(words) >= 3:
                owners[words[1]] = net["name"]
                continue
            elif state == "names" and head[0] == "*" and head[1:].isdigit() and len(words) == 2:
                names[head] = words[1]
                continue
            elif state == "ports" and (head[0] != "*" or head[1:].isdigit()):
                if len(words) >= 2 and words[1] in ("I", "O", "B"):
                    continue
            elif head == "*D_NET" and len(words) == 3 and state in ("header", "names", "ports", "between"):
                net = {"name": words[1], "total": float(words[2]), "ground": 0.0, "pairs": []}
                if words[1] in sections:
                    fail(f"{path}:{number}: net {words[1]} has a second section")
                sections[words[1]] = net
                state = "dnet"
                continue
            elif head == "*CONN" and state == "dnet":
                state = "conn"
                continue
            elif head == "*CAP" and state == "conn":
                state = "cap"
                continue
            elif head == "*RES" and state == "cap":
                state = "res"
                continue
            elif head == "*END" and state in ("conn", "cap", "res"):
                state = "between"
                net = None
                continue
            elif state == "header" and head in HEADER:
                if head == "*C_UNIT" and len(words) == 3 and words[2].upper() in CAP_UNITS:
                    unit = float(words[1]) * CAP_UNITS[words[2].upper()]
                elif head == "*C_UNIT":
                    fail(f"{path}:{number}: capacitance unit {' '.join(words[1:])} is not known")
                elif head == "*DELIMITER" and len(words) == 2:
                    delimiter = words[1]
                continue
            elif head == "*NAME_MAP" and state == "header":
                state = "names"
                continue
            elif head == "*PORTS" and state in ("header", "names"):
                state = "ports"
                continue
            fail(f"{path}:{number}: line not understood in state {state}: {line.strip()[:100]}")
            if len(errors) > 20:
                break
    if state not in ("between", "header"):
        fail(f"{path}: file ends inside a net section ({state})")

    def owner(node):
        found = owners.get(node)
        if found is None:
            head = node.rsplit(delimiter, 1)[0]
            if head in sections:
                found = head
        return found

    result = {}
    self_coupling = 0
    unresolved = []
    for key, net in sections.items():
        coupling = 0.0
        neighbours = defaultdict(float)
        for first, second, value in net["pairs"]:
            one, other = owner(first), owner(second)
            if one != key:
                one, other = other, one
            if one != key:
                unresolved.append(f"{path}: coupling {first} {second} in the section of {key} names no node of {key}")
                continue
            if other is None:
                unresolved.append(f"{path}: coupling {first} {second} in the section of {key} names no other net "
                                  f"with a section")
                continue
            if other == key:
                self_coupling += 1
                net["ground"] += value
                continue
            coupling += value
            neighbours[other] += value
        name = plain(names.get(key, key))
        result[name] = {
            "total": net["total"] * unit,
            "ground": net["ground"] * unit,
            "coupling": coupling * unit,
            "neighbours": {plain(names.get(other, other)): value * unit for other, value in neighbours.items()},
        }
    return result, self_coupling, unresolved


# tracing through buffers to the root driver and the leaf loads
class Netlist:
    def __init__(self, cells, ports, nets, directions):
        self.cells = cells
        self.directions = directions
        self.pins = defaultdict(dict)
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for name, net in nets.items():
            for instance, pin in net["pins"]:
                if instance == "PIN":
                    direction = ports.get(pin)
                    if direction is None:
                        fail(f"net {name} names port {pin}, which the DEF does not list")
                        continue
                    driving = direction != "OUTPUT"
                else:
                    cell = cells.get(instance)
                    direction = directions.get(cell, {}).get(pin)
                    if direction is None:
                        fail(f"net {name}: no direction for pin {pin} of {instance} ({cell}) in the LEFs")
                        continue
                    self.pins[instance][pin] = name
                    driving = direction == "OUTPUT"
                (self.drivers if driving else self.loads)[name].append((instance, pin))
        self.roots = {}
        self.tags = {False: {}, True: {}}

    def buffer(self, instance):
        return instance != "PIN" and BUFFER_CELL.match(self.cells[instance]) is not None

    def cell_input(self, instance):
        for pin, net in self.pins[instance].items():
            if self.directions[self.cells[instance]][pin] == "INPUT":
                return net
        return None

    def root(self, net):
        path = []
        found = None
        while found is None:
            if net in self.roots:
                found = self.roots[net]
                break
            if net in path:
                fail(f"buffer loop through net {net}")
                found = ("none", "", "")
                break
            path.append(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) > 1:
                fail(f"net {net} has {len(drivers)} drivers")
            if not drivers:
                found = ("none", "", "")
            elif not self.buffer(drivers[0][0]):
                found = self.describe(*drivers[0])
            else:
                net = self.cell_input(drivers[0][0])
                if net is None:
                    found = ("none", drivers[0][0], "")
        for step in path:
            self.roots[step] = found
        return found

    def describe(self, instance, pin):
        if instance == "PIN":
            return ("port", pin, "")
        cell = self.cells[instance]
        if cell == "kvsu_bank":
            return ("partition", instance, pin)
        if SEQUENTIAL_CELL.match(cell):
            return ("register", instance, cell)
        return ("logic", instance, cell)

    def passes(self, instance, logic):
        if instance == "PIN":
            return False
        cell = self.cells[instance]
        if BUFFER_CELL.match(cell):
            return True
        return logic and cell != "kvsu_bank" and not SEQUENTIAL_CELL.match(cell) and not cell.startswith("TIE")

    def cell_outputs(self, instance):
        cell = self.directions[self.cells[instance]]
        return [net for pin, net in self.pins[instance].items() if cell[pin] == "OUTPUT"]

    # tags of the loads reached through buffers, or through all combinational cells with logic set
    def leaf_tags(self, net, logic=False):
        memo = self.tags[logic]
        busy = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            loads = self.loads.get(current, [])
            if not expanded:
                busy.add(current)
                stack.append((current, True))
                for instance, pin in loads:
                    if self.passes(instance, logic):
                        stack.extend((following, False) for following in self.cell_outputs(instance)
                                     if following not in memo and following not in busy)
                continue
            tags = set()
            for instance, pin in loads:
                if self.passes(instance, logic):
                    for following in self.cell_outputs(instance):
                        tags |= memo.get(following, frozenset())
                else:
                    tag = leaf_tag(instance, pin, self.cells.get(instance))
                    if tag:
                        tags.add(tag)
            memo[current] = frozenset(tags)
            busy.discard(current)
        return memo[net]


def leaf_tag(instance, pin, cell):
    if instance == "PIN":
        if pin.startswith("st_"):
            return "east"
        if AXI_PORT.match(pin):
            return "axi"
        return None
    if pin in ("SE", "SI"):
        return None
    if cell == "kvsu_bank":
        stem = base_name(pin)
        if stem.startswith("app_"):
            return "append"
        if stem.startswith(("rdesc_", "adesc_")):
            return "dispatch"
        return None
    if instance.startswith("g_station["):
        if ".u_read." in instance:
            return "read"
        if ".u_append." in instance:
            return "append"
        if ".u_desc." in instance:
            return "dispatch"
    if instance.startswith("u_crossbar."):
        return "read"
    if instance.startswith("u_east."):
        return "east"
    return None


def root_class(root):
    kind, name, detail = root
    if kind == "port":
        if name in ("clk", "axi_clk"):
            return "clock"
        if name.startswith("app_"):
            return "append"
        if AXI_PORT.match(name):
            return "axi"
        return None
    if kind == "partition":
        return "read" if base_name(detail).startswith("rd_") else None
    if kind == "register" and detail.startswith("ICG"):
        return "clock"
    if kind != "register":
        return None
    if name.startswith("g_station["):
        for part, bus in ((".u_read.", "read"), (".u_append.", "append"), (".u_desc.", "dispatch")):
            if part in name:
                return bus
    if name.startswith("u_west.beat_"):
        return "append"
    if name.startswith(("u_crossbar.g_stream[", "u_crossbar.stream_valid")) or name.startswith("u_east."):
        return "east"
    if name.startswith("u_sequencer.u_queue.dispatch_"):
        return "dispatch"
    return None


def classify(netlist, name):
    root = netlist.root(name)
    bus = root_class(root)
    if bus:
        return bus, root
    if "axi" in netlist.leaf_tags(name):
        return "axi", root
    if root[0] in ("logic", "none"):
        tags = netlist.leaf_tags(name, logic=True)
        for bus in ("read", "append", "east", "dispatch"):
            if bus in tags:
                return bus, root
    return "rest", root


def percentile(values, fraction):
    if not values:
        return None
    ordered = sorted(values)
    rank = min(len(ordered), max(1, math.ceil(fraction * len(ordered))))
    return ordered[rank - 1]


def figure(value, digits=3):
    return "none" if value is None else f"{value:.{digits}f}"


def class_figures(rows, bound):
    shares = [row["share"] for row in rows if row["share"] is not None]
    if not rows:
        return ["0"] + ["none"] * 8
    coupling = sum(row["coupling"] for row in rows)
    total = sum(row["total"] for row in rows)
    worst = max(rows, key=lambda row: -1 if row["share"] is None else row["share"])
    return [
        str(len(rows)),
        figure(coupling / total if total else None),
        figure(percentile(shares, 0.5)),
        figure(percentile(shares, 0.95)),
        figure(worst["share"]),
        worst["net"],
        str(sum(1 for share in shares if share > bound)),
        figure(coupling, 1),
        figure(total, 1),
    ]


def main():
    parser = argparse.ArgumentParser(description="coupling capacitance of the top's nets by bus")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--bound", type=float, default=0.5)
    parser.add_argument("--long", type=float, default=50.0)
    parser.add_argument("--nets", required=True)
    arguments = parser.parse_args()

    directions = read_lefs(arguments.lef)
    cells, ports, nets = read_def(arguments.layout)
    parasitics, self_coupling, unresolved = read_spef(arguments.spef)
    netlist = Netlist(cells, ports, nets, directions)

    # the routed nets and the sections must match. A net of one pin without wires has nothing to
    # extract, so it is left out whether or not it has a section
    signal = {name for name, net in nets.items() if net["use"] not in ("POWER", "GROUND")}
    unrouted = sorted(name for name in signal if not nets[name]["layers"] and len(nets[name]["pins"]) < 2)
    signal -= set(unrouted)
    for name in sorted(signal - parasitics.keys()):
        fail(f"net {name} of the DEF is missing from the SPEF")
    for name in sorted(parasitics.keys() - nets.keys()):
        fail(f"net {name} of the SPEF is not in the DEF")
    errors.extend(unresolved)
    if errors:
        for message in errors[:20]:
            print(f"FAIL coupling: {message}", file=sys.stderr)
        if len(errors) > 20:
            print(f"FAIL coupling: {len(errors) - 20} more errors", file=sys.stderr)
        sys.exit(1)

    # per net
    classes = {}
    rows = []
    for name in sorted(signal):
        bus, root = classify(netlist, name)
        classes[name] = bus
        extracted = parasitics[name]
        total = extracted["total"]
        rows.append({
            "net": name,
            "class": bus,
            "total": total,
            "coupling": extracted["coupling"],
            "share": extracted["coupling"] / total if total > 0 else None,
            "length": sum(nets[name]["layers"].values()),
            "layers": nets[name]["layers"],
            "root": ":".join(part for part in root[1:] if part) or root[0],
        })
        # a total above the sum of the entries means coupling listed in one net's section only
        if abs(extracted["ground"] + extracted["coupling"] - total) > max(0.01 * total, 1e-4):
            fail(f"net {name}: total {total:.4f} fF differs from its ground and coupling entries "
                 f"({extracted['ground']:.4f} + {extracted['coupling']:.4f} fF)")
    if errors:
        for message in errors[:20]:
            print(f"FAIL coupling: {message}", file=sys.stderr)
        if len(errors) > 20:
            print(f"FAIL coupling: {len(errors) - 20} more errors", file=sys.stderr)
        sys.exit(1)

    layers = sorted({layer for row in rows for layer in row["layers"]}, key=lambda layer: (len(layer), layer))
    with open(arguments.nets, "w") as out:
        print("\t".join(["net", "class", "total_fF", "coupling_fF", "share", "length_um"]
                        + [f"{layer}_um" for layer in layers] + ["root"]), file=out)
        for row in rows:
            print("\t".join([row["net"], row["class"], f"{row['total']:.4f}", f"{row['coupling']:.4f}",
                             figure(row["share"], 4), f"{row['length']:.2f}"]
                            + [f"{row['layers'].get(layer, 0.0):.2f}" for layer in layers] + [row["root"]]), file=out)

    # per class, all nets and the long ones
    by_class = defaultdict(list)
    for row in rows:
        by_class[row["class"]].append(row)
    bound = arguments.bound
    names = ["nets", "share", "median", "p95", "worst", "worst_net", f"over_{bound:g}", "coupling_fF", "total_fF"]
    print("\t".join(["class"] + names + [f"long_{name}" for name in names]))
    for bus in CLASSES:
        members = by_class.get(bus, [])
        long_members = [row for row in members if row["length"] > arguments.long]
        print("\t".join([bus] + class_figures(members, bound) + class_figures(long_members, bound)))
    print("\t".join(["all"] + class_figures(rows, bound)
                    + class_figures([row for row in rows if row["length"] > arguments.long], bound)))

    # coupling between classes, from each net's own section
    matrix = defaultdict(float)
    for row in rows:
        for other, value in parasitics[row["net"]]["neighbours"].items():
            matrix[row["class"], classes.get(other, "rest")] += value
    print()
    print("\t".join(["coupling_fF"] + list(CLASSES)))
    for bus in CLASSES:
        print("\t".join([bus] + [f"{matrix[bus, other]:.1f}" for other in CLASSES]))

    # repair cells by kind and by the class of the net each drives
    census = defaultdict(int)
    for instance, cell in cells.items():
        match = REPAIR_NAME.match(instance)
        if match:
            kind = match.group(1)
        elif BUFFER_CELL.match(cell) and not cell.startswith("INV") and not SYNTHESIS_NAME.match(instance):
            kind = "other"
        else:
            continue
        net = None
        if instance in netlist.pins:
            outputs = netlist.cell_outputs(instance)
            net = outputs[0] if outputs else netlist.cell_input(instance)
        census[kind, classes.get(net, "unconnected")] += 1
    columns = list(CLASSES) + (["unconnected"] if any(bus == "unconnected" for _, bus in census) else [])
    print()
    print("\t".join(["kind"] + columns + ["all"]))
    for kind in KINDS:
        counts = [census[kind, bus] for bus in columns]
        print("\t".join([kind] + [str(count) for count in counts] + [str(sum(counts))]))

    # routed length per layer and class
    print()
    print("\t".join(["length_um"] + layers + ["all"]))
    for bus in CLASSES:
        lengths = [sum(row["layers"].get(layer, 0.0) for row in by_class.get(bus, [])) for layer in layers]
        print("\t".join([bus] + [f"{length:.0f}" for length in lengths] + [f"{sum(lengths):.0f}"]))

    print(f"coupling: {len(rows)} nets from {arguments.spef}, {len(unrouted)} unrouted nets of one pin "
          f"left out ({' '.join(unrouted[:6])}), {self_coupling} coupling entries within one net "
          f"counted as ground", file=sys.stderr)


if __name__ == "__main__":
    main()
