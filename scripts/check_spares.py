#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

import numpy

SPARE_NAME = re.compile(r"spare_(-?\d+)_(-?\d+)_(\w+?)_(\d+)$")
SCAN_PORT = re.compile(r"scan_(in|out|en)(\\?\[\d+\\?\])?$")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TIE_CLASSES = {"CORE TIELOW", "CORE TIEHIGH"}
CELL_CLASSES = {"CORE"} | TIE_CLASSES
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)")


class ReadError(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.size = None
        self.pins = {}

    def pin(self, name):
        found = self.pins.get(name.replace("\\", ""))
        if found is None:
            raise ReadError(f"{self.name} has no pin {name}")
        return found


def lef_statements(path):
    for number, line in enumerate(path.read_text().splitlines(), 1):
        tokens = line.split("#", 1)[0].split()
        if tokens:
            yield number, tokens


def read_lefs(paths):
    masters = {}
    layers = set()
    vias = set()
    for path in paths:
        block = []
        master = None
        pin = None
        for number, tokens in lef_statements(path):
            word = tokens[0]
            if word == "END":
                if not block:
                    if tokens[1:] not in ([], ["LIBRARY"]):
                        raise ReadError(f"{path}:{number}: END without a block")
                    continue
                name = block.pop()
                if len(tokens) > 1 and tokens[1] != name:
                    raise ReadError(f"{path}:{number}: END {tokens[1]} closes {name}")
                if pin is not None and name == pin[0]:
                    if pin[1].get("use") not in ("POWER", "GROUND") and "direction" not in pin[1]:
                        raise ReadError(f"{path}:{number}: pin {pin[0]} of {master.name} has no direction")
                    pin = None
                elif master is not None and name == master.name and not block:
                    if master.kind is None or master.size is None:
                        raise ReadError(f"{path}:{number}: {master.name} has no class or size")
                    masters[master.name] = master
                    master = None
                continue
            if not block:
                if word in ("MACRO", "LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE"):
                    block.append(tokens[1])
                    if word == "MACRO":
                        master = Master(tokens[1])
                    elif word == "LAYER":
                        layers.add(tokens[1])
                    elif word == "VIA":
                        vias.add(tokens[1])
                elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                    block.append(word)
                continue
            if master is None:
                if word in ("LAYER", "VIA") and tokens[-1] != ";":
                    block.append(tokens[1])
                continue
            if pin is not None and len(block) == 2:
                if word == "DIRECTION":
                    pin[1]["direction"] = tokens[1]
                elif word == "USE":
                    pin[1]["use"] = tokens[1]
                elif word == "PORT":
                    block.append("PORT")
            elif len(block) == 1:
                if word == "CLASS":
                    master.kind = " ".join(tokens[1:]).rstrip(" ;")
                elif word == "SIZE":
                    master.size = (float(tokens[1]), float(tokens[3]))
                elif word == "PIN":
                    pin = (tokens[1], {})
                    master.pins[tokens[1]] = pin[1]
                    block.append(tokens[1])
                elif word == "OBS":
                    block.append("OBS")
            elif word in ("PORT", "OBS"):
                block.append(word)
        if block:
            raise ReadError(f"{path}: {block[-1]} is not closed")
    return masters, layers, vias


class Layout:
    def __init__(self, path, masters, layers, vias):
        self.path = path
        self.masters = masters
        self.layers = layers
        self.vias = set(vias)
        self.rules = set()
        self.units = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.net_use = {}
        self.signal_nets = 0
        self.pin_net = {}
        self.wildcards = {}
        self.read()

    def fail(self, number, text):
        raise ReadError(f"{self.path}:{number}: {text}")

    def read(self):
        sections = {"COMPONENTS": self.component, "PINS": self.port, "NETS": self.net, "SPECIALNETS": self.special_net}
        skipped = {"VIAS", "NONDEFAULTRULES", "BLOCKAGES", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "FILLS",
                   "STYLES", "SCANCHAINS", "PINPROPERTIES", "SLOTS"}
        simple = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
                  "HISTORY", "TECHNOLOGY"}
        section = None
        declared = 0
        statement = []
        start = 0
        seen = set()
        with open(self.path) as source:
            for number, line in enumerate(source, 1):
                tokens = line.split()
                if not tokens or tokens[0].startswith("#"):
                    continue
                if section is None:
                    word = tokens[0]
                    if word == "END" and tokens[1:] == ["DESIGN"]:
                        section = "done"
                    elif word in sections or word in skipped:
                        if word in sections and (len(tokens) != 3 or not tokens[1].isdigit() or tokens[2] != ";"):
                            self.fail(number, f"bad {word} header")
                        section = word
                        declared = int(tokens[1]) if word in sections else 0
                        statement = []
                        parsed = 0
                        seen.add(word)
                    elif word in simple:
                        if tokens[-1] != ";":
                            self.fail(number, f"{word} does not end on its line")
                        if word == "UNITS":
                            if tokens[1:3] != ["DISTANCE", "MICRONS"]:
                                self.fail(number, "units are not microns")
                            self.units = float(tokens[3])
                    elif section != "done":
                        self.fail(number, f"unknown statement {word}")
                    continue
                if section == "done":
                    self.fail(number, "text after END DESIGN")
                if tokens[0] == "END" and not statement:
                    if tokens[1:] != [section]:
                        self.fail(number, f"END {' '.join(tokens[1:])} inside {section}")
                    if section in sections and parsed != declared:
                        self.fail(number, f"{section} declares {declared} statements and holds {parsed}")
                    section = None
                    continue
                if section == "VIAS" and tokens[0] == "-":
                    self.vias.add(tokens[1])
                if section == "NONDEFAULTRULES" and tokens[0] == "-":
                    self.rules.add(tokens[1])
                if section not in sections:
                    continue
                if not statement:
                    if tokens[0] != "-":
                        self.fail(number, f"{section} statement does not start with '-'")
                    start = number
                statement.extend(tokens)
                if statement[-1] == ";":
                    if ";" in statement[:-1]:
                        self.fail(start, "two statements on one line")
                    sections[section](start, statement[1:-1])
                    parsed += 1
                    statement = []
                elif ";" in tokens:
                    self.fail(number, "statement continues after ';'")
        if section != "done":
            self.fail("end", "no END DESIGN")
        for word in sections:
            if word not in seen and word != "SPECIALNETS":
                self.fail("end", f"no {word} section")
        if self.units is None:
            self.fail("end", "no UNITS")

    def component(self, number, tokens):
        if len(tokens) < 2:
            self.fail(number, "component without a master")
        name, master_name = tokens[0], tokens[1]
        master = self.masters.get(master_name)
        if master is None:
            self.fail(number, f"{name} is a {master_name}, which no LEF holds")
        place = None
        index = 2
        while index < len(tokens):
            if tokens[index] != "+" or index + 1 >= len(tokens):
                self.fail(number, f"{name}: unexpected '{tokens[index]}'")
            word = tokens[index + 1]
            index += 2
            if word in ("PLACED", "FIXED", "COVER"):
                point = tokens[index:index + 5]
                if len(point) < 5 or point[0] != "(" or point[3] != ")" or point[4] not in ORIENTS:
                    self.fail(number, f"{name}: bad location")
                place = (int(point[1]), int(point[2]), point[4])
                index += 5
            elif word == "UNPLACED":
                pass
            elif word in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER"):
                index += 1
            elif word == "HALO":
                index += 5 if tokens[index] == "SOFT" else 4
            elif word == "ROUTEHALO":
                index += 3
            elif word == "PROPERTY":
                index += 2
            else:
                self.fail(number, f"{name}: unknown component option {word}")
        if index != len(tokens):
            self.fail(number, f"{name}: statement is cut short")
        if name in self.components:
            self.fail(number, f"{name} is placed twice")
        self.components[name] = (master, place)

    def port(self, number, tokens):
        name = tokens[0]
        options = {}
        words = {"NET", "SPECIAL", "DIRECTION", "USE", "PORT", "LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER",
                 "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "ANTENNAPINPARTIALMETALAREA",
                 "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA", "ANTENNAMODEL",
                 "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR"}
        values = {"(", ")", "MASK", "SPACING", "DESIGNRULEWIDTH"} | ORIENTS | self.layers | self.vias
        index = 1
        while index < len(tokens):
            if tokens[index] != "+" or index + 1 >= len(tokens) or tokens[index + 1] not in words:
                self.fail(number, f"port {name}: unexpected '{' '.join(tokens[index:index + 2])}'")
            word = tokens[index + 1]
            index += 2
            end = index
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            body = tokens[index:end]
            if word in ("NET", "DIRECTION", "USE"):
                if len(body) != 1:
                    self.fail(number, f"port {name}: bad {word}")
                options[word] = body[0]
            elif word in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER"):
                odd = [token for token in set(body) if token not in values and not token.lstrip("-").isdigit()]
                if odd:
                    self.fail(number, f"port {name}: cannot read {' '.join(sorted(odd))}")
            index = end
        if "NET" not in options:
            self.fail(number, f"port {name} names no net")
        self.ports[name] = options

    def connections(self, number, name, tokens):
        pins = []
        index = 0
        while index < len(tokens) and tokens[index] == "(":
            end = index + 4
            if tokens[index + 3:index + 4] != [")"]:
                if tokens[index + 3:index + 6] == ["+", "SYNTHESIZED", ")"]:
                    end = index + 6
                else:
                    self.fail(number, f"net {name}: bad connection {' '.join(tokens[index:index + 6])}")
            owner, pin = tokens[index + 1], tokens[index + 2]
            if owner == "PIN":
                if pin not in self.ports:
                    self.fail(number, f"net {name} connects port {pin}, which PINS does not hold")
            elif owner == "*":
                self.wildcards[pin.replace("\\", "")] = name
            elif owner not in self.components:
                self.fail(number, f"net {name} connects {owner}, which COMPONENTS does not hold")
            else:
                try:
                    self.components[owner][0].pin(pin)
                except ReadError as error:
                    self.fail(number, f"net {name}: {error}")
            pins.append((owner, pin.replace("\\", "") if owner != "PIN" else pin))
            index = end
        return pins, index

    def net(self, number, tokens):
        name = tokens[0]
        pins, index = self.connections(number, name, tokens[1:])
        index += 1
        wiring = {"(", ")", "*", "NEW", "RECT", "VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE"} | ORIENTS \
            | self.layers | self.vias | self.rules
        use = "SIGNAL"
        while index < len(tokens):
            if tokens[index] != "+" or index + 1 >= len(tokens):
                self.fail(number, f"net {name}: unexpected '{tokens[index]}'")
            word = tokens[index + 1]
            index += 2
            end = index
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            body = tokens[index:end]
            if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                odd = set(body) - wiring
                odd = [token for token in odd if not token.lstrip("-").isdigit()]
                if odd:
                    self.fail(number, f"net {name}: cannot read {' '.join(sorted(odd)[:4])} in its wiring")
                if body.count("(") != body.count(")"):
                    self.fail(number, f"net {name}: unbalanced brackets in its wiring")
            elif word == "USE":
                if body not in (["SIGNAL"], ["CLOCK"], ["POWER"], ["GROUND"], ["RESET"], ["SCAN"], ["TIEOFF"],
                                ["ANALOG"]):
                    self.fail(number, f"net {name}: bad USE {' '.join(body)}")
                use = body[0]
            elif word in ("SOURCE", "WEIGHT", "NONDEFAULTRULE", "ORIGINAL", "PATTERN", "ESTCAP", "SHIELDNET",
                          "FREQUENCY", "XTALK", "FIXEDBUMP", "PROPERTY"):
                if word != "FIXEDBUMP" and not body:
                    self.fail(number, f"net {name}: {word} without a value")
            else:
                self.fail(number, f"net {name}: unknown net option {word}")
            index = end
        if name in self.nets:
            self.fail(number, f"net {name} is given twice")
        self.nets[name] = pins
        self.net_use[name] = use
        self.signal_nets += 1
        for pin in pins:
            if pin[0] in ("PIN", "*"):
                continue
            if pin in self.pin_net:
                self.fail(number, f"{pin[0]}/{pin[1]} is on nets {self.pin_net[pin]} and {name}")
            self.pin_net[pin] = name

    def special_net(self, number, tokens):
        name = tokens[0]
        pins, index = self.connections(number, name, tokens[1:])
        index += 1
        wiring = {"(", ")", "*", "NEW", "+", "SHAPE", "MASK", "STYLE", "RING", "PADRING", "BLOCKRING", "STRIPE",
                  "FOLLOWPIN", "IOWIRE", "COREWIRE", "BLOCKWIRE", "BLOCKAGEWIRE", "FILLWIRE", "FILLWIREOPC",
                  "DRCFILL", "DO", "BY", "STEP"} | ORIENTS | self.layers | self.vias
        use = None
        while index < len(tokens):
            if tokens[index] != "+" or index + 1 >= len(tokens):
                self.fail(number, f"special net {name}: unexpected '{tokens[index]}'")
            word = tokens[index + 1]
            index += 2
            end = index
            while end < len(tokens) and not (tokens[end] == "+" and tokens[end + 1:end + 2] not in (["SHAPE"], ["MASK"],
                                                                                              ["STYLE"])):
                end += 1
            body = tokens[index:end]
            if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "RECT", "POLYGON", "VIA"):
                odd = [token for token in set(body) - wiring if not token.lstrip("-").isdigit()]
                if word == "SHIELD":
                    odd = [token for token in odd if token != body[0]]
                if odd:
                    self.fail(number, f"special net {name}: cannot read {' '.join(sorted(odd)[:4])} in its wiring")
            elif word == "USE":
                use = body[0] if body else None
            elif word not in ("SOURCE", "WEIGHT", "VOLTAGE", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "PROPERTY"):
                self.fail(number, f"special net {name}: unknown option {word}")
            index = end
        for pin in pins:
            if pin[0] == "*":
                continue
            if pin[0] != "PIN":
                self.pin_net[pin] = name
        self.net_use[name] = use or "POWER"
        self.nets.setdefault(name, []).extend(pins)

    def net_of(self, instance, pin):
        return self.pin_net.get((instance, pin)) or self.wildcards.get(pin)

    def centre(self, name):
        master, place = self.components[name]
        x, y, orient = place
        width, height = master.size
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / self.units + width / 2, y / self.units + height / 2


def short(master_name):
    return re.sub(r"_ASAP7_75t_\w+$", "", master_name)


def check(level, layout, reach_limit, plan):
    faults = []
    notes = []
    masters = {name: master for name, (master, place) in layout.components.items()}

    # instances by role
    spares = {}
    cells = []
    counts = {"standard cells": 0, "spare cells": 0, "taps": 0, "fill and decap": 0, "macros and partitions": 0,
              "other": 0}
    for name, master in masters.items():
        match = SPARE_NAME.match(name)
        if match:
            if short(master.name) != match.group(3):
                faults.append(f"{name} is named as a {match.group(3)} but is a {short(master.name)}")
            spares[name] = master
            counts["spare cells"] += 1
        elif master.kind == "BLOCK" or master.kind.startswith("BLOCK "):
            counts["macros and partitions"] += 1
        elif master.name.startswith("TAPCELL") or master.kind == "CORE WELLTAP":
            counts["taps"] += 1
        elif PHYSICAL.match(master.name) or master.kind == "CORE SPACER":
            counts["fill and decap"] += 1
        elif master.kind in CELL_CLASSES:
            counts["standard cells"] += 1
            cells.append(name)
        else:
            counts["other"] += 1
    notes.append(f"read {layout.path}: {len(masters)} instances, "
                 + ", ".join(f"{count} {what}" for what, count in counts.items() if count or what != "other")
                 + f", {layout.signal_nets} nets, {len(layout.nets) - layout.signal_nets} special nets, "
                 + f"{len(layout.ports)} ports")

    def direction(name, pin):
        return masters[name].pin(pin).get("direction")

    def is_tie(master):
        return master.kind in TIE_CLASSES

    def drivers(net):
        found = []
        for owner, pin in layout.nets.get(net, []):
            if owner == "PIN":
                if layout.ports[pin].get("DIRECTION") in ("INPUT", "INOUT"):
                    found.append((owner, pin))
            elif owner != "*" and direction(owner, pin) in ("OUTPUT", "INOUT"):
                found.append((owner, pin))
        return found

    def loads(net, source):
        return [(owner, pin) for owner, pin in layout.nets.get(net, []) if (owner, pin) != source]

    def signal_pins(name, wanted):
        return [(pin, data) for pin, data in masters[name].pins.items()
                if data.get("use") not in ("POWER", "GROUND") and data.get("direction") in wanted]

    def tie_driven(net):
        if net is None or layout.net_use.get(net) in ("POWER", "GROUND"):
            return False
        found = drivers(net)
        return len(found) == 1 and found[0][0] != "PIN" and is_tie(masters[found[0][0]])

    # scan pins: the data and enable pins of the design's scan flops, the scan ports and the partitions' scan pins
    scan_flop = {name for name, master in masters.items() if "SI" in master.pins and "SE" in master.pins}
    scan_nets = {}
    for name in scan_flop - set(spares):
        for pin in ("SI", "SE"):
            net = layout.net_of(name, pin)
            if net:
                scan_nets.setdefault(net, set()).add(pin)
    for port, options in layout.ports.items():
        match = SCAN_PORT.match(port)
        if match:
            scan_nets.setdefault(options["NET"], set()).add("SE" if match.group(1) == "en" else "SI")
    for (owner, pin), net in layout.pin_net.items():
        match = SCAN_PORT.match(pin)
        if match and masters[owner].kind.startswith("BLOCK"):
            scan_nets.setdefault(net, set()).add("SE" if match.group(1) == "en" else "SI")

    # used spares: a logic spare whose output is on a net
    used = {}
    for name, master in spares.items():
        if is_tie(master):
            continue
        for pin, data in signal_pins(name, ("OUTPUT", "INOUT")):
            net = layout.net_of(name, pin)
            if net:
                used[name] = (pin, net)
    spare_inputs = set()
    for name in spares:
        spare_inputs.update((name, pin) for pin, data in signal_pins(name, ("INPUT",)))

    # a spare tie cell is used once its net reaches a pin of the logic; one that still holds an
    # input of a used spare also holds the unused spares of its cluster
    for name, master in spares.items():
        if not is_tie(master):
            continue
        for pin, data in signal_pins(name, ("OUTPUT", "INOUT")):
            net = layout.net_of(name, pin)
            if net and any(load not in spare_inputs for load in loads(net, (name, pin))):
                used[name] = (pin, net)

    # used spares by name
    for name in sorted(used):
        pin, net = used[name]
        targets = loads(net, (name, pin))
        shown = ", ".join(f"{owner}/{target}" for owner, target in targets[:4]) + (" ..." if len(targets) > 4 else "")
        inputs = ", ".join(f"{input_pin} on {layout.net_of(name, input_pin) or 'nothing'}"
                           for input_pin, data in signal_pins(name, ("INPUT",)))
        notes.append(f"used {name}: {pin} drives net {net}, {len(targets)} load{'' if len(targets) == 1 else 's'}"
                     + (f" ({shown})" if targets else "") + (f", inputs {inputs}" if inputs else ""))

    # tie-offs of the unused spares
    for name, master in sorted(spares.items()):
        if name in used or is_tie(master):
            continue
        for pin, data in signal_pins(name, ("INPUT",)):
            net = layout.net_of(name, pin)
            if net is None:
                faults.append(f"input {name}/{pin} is unconnected")
            elif layout.net_use.get(net) in ("POWER", "GROUND"):
                faults.append(f"input {name}/{pin} is on the supply net {net}")
            elif tie_driven(net):
                continue
            elif data.get("use") == "CLOCK" and (layout.net_use.get(net) == "CLOCK" or any(
                    owner not in spares and owner not in ("PIN", "*") and masters[owner].pin(other).get("use") == "CLOCK"
                    for owner, other in layout.nets[net])):
                continue
            else:
                found = drivers(net)
                source = ", ".join(f"{owner}/{pin}" for owner, pin in found) or "nothing"
                faults.append(f"input {name}/{pin} is on net {net}, which no tie cell drives (driven by {source})")

    # scan chains
    for name, master in sorted(spares.items()):
        if name in scan_flop:
            faults.append(f"{name} is a scan flop ({short(master.name)})")
            continue
        for pin, data in master.pins.items():
            if data.get("use") in ("POWER", "GROUND"):
                continue
            net = layout.net_of(name, pin)
            kinds = scan_nets.get(net, set()) if net else set()
            # a used spare may take a flop's output, which also feeds the next flop's scan input
            if name in used and data.get("direction") == "INPUT":
                kinds = kinds - {"SI"}
            if kinds:
                faults.append(f"{name}/{pin} is on net {net}, which carries scan "
                              + " and ".join("data" if kind == "SI" else "enable" for kind in sorted(kinds)))

    # placement of the cells that the reach is measured from
    for name in cells + list(spares):
        if layout.components[name][1] is None:
            faults.append(f"{name} is not placed")
    placed = [name for name in cells if layout.components[name][1] is not None]
    placed += [name for name in used if layout.components[name][1] is not None]
    points = numpy.array([layout.centre(name) for name in placed]) if placed else numpy.zeros((0, 2))

    # reach and count per kind
    kinds = list(plan) + sorted({master.name for master in spares.values()} - set(plan))
    figures = {"level": level, "def": str(layout.path), "instances": counts, "reach_limit": reach_limit,
               "kinds": {}, "used": {name: {"pin": pin, "net": net} for name, (pin, net) in used.items()}}
    worst_reach = (0.0, None)
    for kind in kinds:
        members = [name for name, master in spares.items() if master.name == kind]
        free = [name for name in members if name not in used and layout.components[name][1] is not None]
        taken = len([name for name in members if name in used])
        wanted = plan.get(kind, 0)
        line = f"{short(kind)}: {len(free)} unused, {taken} used, plan {wanted}"
        entry = {"unused": len(free), "used": taken, "plan": wanted}
        if kind in plan and not members:
            faults.append(f"{short(kind)} has no spare, the plan has {wanted}")
        elif len(free) < wanted - taken:
            faults.append(f"{short(kind)} has {len(free)} unused spares, below the plan's {wanted} less {taken} used")
        tie = is_tie(layout.masters[kind])
        if kind in plan and not tie and len(points):
            if not free:
                faults.append(f"{short(kind)} has no unused spare, so its reach is unbounded")
                line += ", reach unbounded"
            else:
                spots = numpy.array([layout.centre(name) for name in free])
                nearest = numpy.full(len(points), numpy.inf)
                for first in range(0, len(spots), 64):
                    chunk = spots[first:first + 64]
                    distance = numpy.abs(points[:, None, 0] - chunk[None, :, 0]) \
                        + numpy.abs(points[:, None, 1] - chunk[None, :, 1])
                    nearest = numpy.minimum(nearest, distance.min(axis=1))
                worst = int(nearest.argmax())
                reach = float(nearest[worst])
                x, y = points[worst]
                line += f", reach {reach:.1f} um at {placed[worst]} ({x:.1f}, {y:.1f})"
                entry.update(reach=round(reach, 2), worst=placed[worst])
                if reach > worst_reach[0]:
                    worst_reach = (reach, short(kind))
                if reach > reach_limit:
                    faults.append(f"{short(kind)} reach {reach:.1f} um at {placed[worst]} ({x:.1f}, {y:.1f}) "
                                  f"exceeds {reach_limit:g} um")
        notes.append(line)
        figures["kinds"][short(kind)] = entry
    if not len(points):
        faults.append("the layout holds no placed standard cell to measure the reach from")
    figures["faults"] = faults
    summary = (f"{len(spares)} spares, {len(used)} used, every logic kind within {reach_limit:g} um "
               f"(largest {worst_reach[0]:.1f} um, {worst_reach[1]}), counts at or above the plan")
    return notes, faults, figures, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="layout", required=True, type=pathlib.Path)
    parser.add_argument("--lefs", required=True, help="tech, cell and macro LEFs, separated by spaces")
    parser.add_argument("--reach", required=True, type=float, help="largest distance to a spare of each kind, um")
    parser.add_argument("--plan", required=True, help="MASTER:COUNT of every planned kind, separated by spaces")
    parser.add_argument("--figures", type=pathlib.Path)
    options = parser.parse_args()
    prefix = f"spares {options.level}"

    try:
        plan = {}
        for entry in options.plan.split():
            master, count = entry.split(":")
            plan[master] = int(count)
        if not plan:
            raise ReadError("the plan names no kind")
        if not options.layout.exists():
            raise ReadError(f"no layout at {options.layout}")
        lefs = [pathlib.Path(path) for path in options.lefs.split()]
        for path in lefs:
            if not path.exists():
                raise ReadError(f"no LEF at {path}")
        masters, layers, vias = read_lefs(lefs)
        missing = [master for master in plan if master not in masters]
        if missing:
            raise ReadError(f"the plan names {', '.join(missing)}, which no LEF holds")
        layout = Layout(options.layout, masters, layers, vias)
        notes, faults, figures, summary = check(options.level, layout, options.reach, plan)
    except (ReadError, OSError, ValueError) as error:
        print(f"FAIL {prefix}: cannot read the layout: {error}")
        return 1

    for line in notes:
        print(f"NOTE {prefix}: {line}")
    if options.figures:
        options.figures.parent.mkdir(parents=True, exist_ok=True)
        options.figures.write_text(json.dumps(figures, indent=1) + "\n")
    for fault in faults:
        print(f"FAIL {prefix}: {fault}")
    if faults:
        return 1
    print(f"PASS {prefix}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
