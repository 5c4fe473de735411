#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import pathlib
import re
import sys

INSTANCES = ["u_bank0", "u_bank1", "u_bank2", "u_bank3"]
GROUPS = ["append", "descriptors", "read_data", "errors", "scan", "scan_shift"]
GROUP_NAMES = {"append": "append", "descriptors": "descriptors", "read_data": "read data", "errors": "errors",
               "scan": "scan", "scan_shift": "scan, shift mode"}

# The top's repair keeps its setup and hold margins on the abstract (--setup-margin, --hold-margin),
# so an abstract that is optimistic by more than them can hide a flat miss.

# the sign-off skew bound at the port registers is 5% of the grade's period (--period) or 30 ps;
# the top's share of the drop
TOP_DROP_PCT = 2.0

# DEF orientations by their usual names
ORIENTATIONS = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}

# a router marker counts for a partition when it touches the outline grown by the partition's halo
HALO_UM = 1.08


class InputError(Exception):
    pass


def read_file(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise InputError(f"no file at {path}")
    return path.read_text()


def signoff_layouts(report):
    # the digests of the layouts that the sign-off run read
    inputs = json.loads(read_file(report)).get("inputs")
    if not inputs:
        raise InputError(f"{report} lists no inputs")
    return set(inputs.values())


def parse_lef(path):
    size = None
    pins = {}
    name = None
    layer = None
    for line in read_file(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and size is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            name = words[1]
            pins[name] = {"use": "SIGNAL", "shapes": []}
        elif name and words[0] == "USE":
            pins[name]["use"] = words[1]
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT":
            pins[name]["shapes"].append((layer, *map(float, words[1:5])))
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    if size is None or not pins:
        raise InputError(f"{path} gives no macro size or no pins")
    return size, pins


def via_layers(tech_lef, def_text):
    layers = {}
    name = None
    for line in read_file(tech_lef).splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            name = words[1]
            layers[name] = set()
        elif name and words[0:1] == ["LAYER"]:
            layers[name].add(words[1].rstrip(";"))
        elif name and words[0:1] == ["END"]:
            name = None
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)", entry)
            if not match:
                continue
            found = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", entry)
            names = set(found.groups()) if found else set(re.findall(r"\+ RECT (\S+)", entry))
            layers[match.group(1)] = names
    return layers


def parse_def(path, tech_lef):
    text = read_file(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise InputError(f"{path} has no UNITS line")
    scale = float(units.group(1))
    tracks = {}
    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        axis, start, count, step, layer = match.groups()
        tracks.setdefault((layer, axis), []).append((int(start), int(count), int(step)))
    places = {}
    for match in re.finditer(r"^\s*- (u_bank\d) kvsu_bank \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        name, x, y, orient = match.groups()
        if orient not in ORIENTATIONS:
            raise InputError(f"{path} places {name} in orientation {orient}, which is not handled")
        places[name] = (int(x), int(y), orient)
    missing = [name for name in INSTANCES if name not in places]
    if missing:
        raise InputError(f"{path} does not place {', '.join(missing)}")
    if not tracks:
        raise InputError(f"{path} has no TRACKS")

    layers = via_layers(tech_lef, text)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path} has no SPECIALNETS")
    vias = {}
    net = None
    for line in section.group(1).splitlines():
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
            continue
        match = re.search(r"\( (-?\d+) (-?\d+) \) (\S+)\s*;?$", line)
        if not match or not re.search(r"\b(ROUTED|NEW|FIXED|COVER)\b", line):
            continue
        via = match.group(3)
        if via not in layers:
            raise InputError(f"{path}: special net {net} uses via {via}, which neither the DEF nor the technology LEF defines")
        if layers[via] >= {"M6", "M7"}:
            vias.setdefault(net, []).append((int(match.group(1)), int(match.group(2))))
    return scale, tracks, places, vias


def place_box(box, origin, orient, size, scale):
    # a box of the partition's own coordinates, in the top's database units
    x1, y1, x2, y2 = box
    width, height = size
    transforms = {
        "N": lambda x, y: (x, y),
        "FS": lambda x, y: (x, height - y),
        "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y),
    }
    if orient not in transforms:
        raise InputError(f"orientation {orient} is not handled")
    ax, ay = transforms[orient](x1, y1)
    bx, by = transforms[orient](x2, y2)
    return (round(origin[0] + min(ax, bx) * scale), round(origin[1] + min(ay, by) * scale),
            round(origin[0] + max(ax, bx) * scale), round(origin[1] + max(ay, by) * scale))


def on_track(centre, patterns):
    for start, count, step in patterns:
        index, rest = divmod(centre - start, step)
        if rest == 0 and 0 <= index < count:
            return True
    return False


def parse_drc(path, route_log):
    markers = []
    lines = read_file(path).splitlines()
    index = 0
    while index < len(lines):
        if not lines[index].strip():
            index += 1
            continue
        block = lines[index:index + 3]
        kind = re.match(r"violation type: (.+)$", block[0]) if block else None
        box = re.match(r"\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$",
                       block[2]) if len(block) == 3 else None
        if not kind or not block[1].lstrip().startswith("srcs:") or not box:
            raise InputError(f"{path}, line {index + 1}: not a router marker: {lines[index]!r}")
        markers.append((kind.group(1), *map(float, box.groups()[:4]), box.group(5)))
        index += 3
    counts = re.findall(r"Number of violations = (\d+)", read_file(route_log))
    if not counts:
        raise InputError(f"{route_log} gives no violation count")
    return markers, int(counts[-1])


def parse_ir(folder):
    folder = pathlib.Path(folder)
    supply = re.search(r"Supply voltage\s*:\s*([-+0-9.eE]+)", read_file(folder / "VDD.log"))
    if not supply or float(supply.group(1)) <= 0:
        raise InputError(f"{folder / 'VDD.log'} gives no supply voltage")
    supply = float(supply.group(1))
    drops = {}
    for net in ("VDD", "VSS"):
        path = folder / f"{net}.voltage.csv"
        read_file(path)
        with open(path, newline="") as stream:
            for row in csv.DictReader(stream):
                if row.get("Instance") in INSTANCES:
                    volts = float(row["Voltage"])
                    drop = supply - volts if net == "VDD" else volts
                    drops[(row["Instance"], net)] = max(drops.get((row["Instance"], net), 0.0), drop)
    missing = [f"{name} {net}" for name in INSTANCES for net in ("VDD", "VSS") if (name, net) not in drops]
    if missing:
        raise InputError(f"the IR results in {folder} give no voltage at {', '.join(missing)}")
    return supply, drops


def parse_timing(paths):
    slacks = {}
    arrivals = {}
    lines = [(path, number, line) for path in paths for number, line in enumerate(read_file(path).splitlines(), 1)]
    for path, number, line in lines:
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) == 5:
            slacks[(fields[1], fields[2])] = float(fields[4])
        elif fields[0] == "arrival" and len(fields) == 5:
            arrivals[(fields[1], fields[2])] = (int(fields[3]), float(fields[4]))
        else:
            raise InputError(f"{path}, line {number}: not a timing figure: {line!r}")
    missing = [f"{name} {group}" for name in INSTANCES for group in GROUPS if (name, group) not in slacks]
    if missing:
        raise InputError(f"{' and '.join(map(str, paths))} give no slack for {', '.join(missing)}")
    return slacks, arrivals


def view_latency(path, kind):
    match = re.search(kind + r";\s*cell_rise\([^)]*\)\s*\{\s*values\(\"([0-9.]+)", read_file(path))
    if not match:
        raise InputError(f"{path} gives no {kind}")
    return float(match.group(1))


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--route-log", required=True)
    parser.add_argument("--ir", required=True)
    parser.add_argument("--signoff-report", required=True, help="the top's sign-off report.json")
    parser.add_argument("--timing", required=True, help="folder with the timing figures of each view, corner and mode")
    parser.add_argument("--slow-view", required=True)
    parser.add_argument("--fast-view", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--setup-margin", type=float, required=True, help="the top's setup repair margin, ps")
    parser.add_argument("--hold-margin", type=float, required=True, help="the top's hold repair margin, ps")
    parser.add_argument("--period", type=float, required=True, help="the grade's core clock period, ps")
    options = parser.parse_args()
    skew_limit = max(0.05 * options.period, 30.0)

    try:
        size, pins = parse_lef(options.lef)
        scale, tracks, places, vias = parse_def(options.def_file, options.tech_lef)
        signed = signoff_layouts(options.signoff_report)
        markers, logged = parse_drc(options.drc, options.route_log)
        supply, drops = parse_ir(options.ir)
        folder = pathlib.Path(options.timing)
        timing = {name: parse_timing([folder / f"{name}_func.tsv", folder / f"{name}_shift.tsv"])
                  for name in ("flat_slow", "flat_fast", "abstract_slow", "abstract_fast")}
        # the latest sink at both corners; the earliest is an SRAM's clock, which is early on purpose
        latency = {"slow": view_latency(options.slow_view, "max_clock_tree_path"),
                   "fast": view_latency(options.fast_view, "max_clock_tree_path")}
    except (InputError, ValueError) as error:
        print(f"FAIL abstract study: {error}")
        return 1

    faults = []
    if hashlib.sha256(pathlib.Path(options.def_file).read_bytes()).hexdigest() not in signed:
        faults.append(f"the sign-off outputs of {options.signoff_report} were not made on {options.def_file}")
    if logged != len(markers):
        faults.append(f"the router's log ends with {logged} violations and its report holds {len(markers)}")

    # pins on the top's tracks, markers at the edge, supply straps and drop
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    straps = {net: [shape for shape in pins[net]["shapes"] if shape[0] == "M6"] for net in ("VDD", "VSS") if net in pins}
    if set(straps) != {"VDD", "VSS"} or not all(straps.values()):
        print(f"FAIL abstract study: {options.lef} has no M6 supply pins on VDD and VSS")
        return 1
    placement_rows = []
    for name in INSTANCES:
        x, y, orient = places[name]
        total = 0
        off = []
        for pin_name, pin in sorted(signal.items()):
            for layer, *box in pin["shapes"]:
                x1, y1, x2, y2 = place_box(box, (x, y), orient, size, scale)
                upright = (x2 - x1) < (y2 - y1)
                axis = "X" if upright else "Y"
                # twice the centre line, which stays in whole database units
                doubled = (x1 + x2) if upright else (y1 + y2)
                if (layer, axis) not in tracks:
                    faults.append(f"{name}: the top has no {axis} tracks on {layer} for {pin_name}")
                    continue
                total += 1
                if doubled % 2 or not on_track(doubled // 2, tracks[(layer, axis)]):
                    off.append(pin_name)
        outline = place_box((0, 0, size[0], size[1]), (x, y), "N", size, scale)
        grown = [outline[0] / scale - HALO_UM, outline[1] / scale - HALO_UM,
                 outline[2] / scale + HALO_UM, outline[3] / scale + HALO_UM]
        near = [marker for marker in markers
                if marker[1] <= grown[2] and marker[3] >= grown[0] and marker[2] <= grown[3] and marker[4] >= grown[1]]
        joined = {}
        for net in ("VDD", "VSS"):
            boxes = [place_box(shape[1:], (x, y), orient, size, scale) for shape in straps[net]]
            inside = [(vx, vy) for vx, vy in vias.get(net, [])
                      if outline[0] <= vx <= outline[2] and outline[1] <= vy <= outline[3]]
            hits = [next((index for index, box in enumerate(boxes)
                          if box[0] <= vx <= box[2] and box[1] <= vy <= box[3]), None) for vx, vy in inside]
            joined[net] = (len([hit for hit in hits if hit is not None]), len(set(hits) - {None}), len(boxes),
                           len([hit for hit in hits if hit is None]))
        drop = {net: 100.0 * drops[(name, net)] / supply for net in ("VDD", "VSS")}

        if off:
            faults.append(f"{name}: {len(off)} of {total} pins lie off the top's tracks ({', '.join(off[:4])})")
        if near:
            faults.append(f"{name}: {len(near)} router markers over the partition or within {HALO_UM} um of its edge")
        for net, (count, strapped, strap_count, stray) in joined.items():
            if strapped < strap_count:
                faults.append(f"{name}: {strap_count - strapped} of its {strap_count} M6 {net} straps meet no M7 strap")
            if stray:
                faults.append(f"{name}: {stray} M6 to M7 vias of {net} over the partition miss its pins")
        for net, value in drop.items():
            if value > TOP_DROP_PCT:
                faults.append(f"{name}: {net} drops {value:.2f}% at the top, above its share of {TOP_DROP_PCT}%")
        placement_rows.append([
            f"``{name}``", f"{ORIENTATIONS[orient]} at ({x / scale:g}, {y / scale:g})", f"{total - len(off)} of {total}",
            str(len(near)),
            f"{joined['VDD'][0]}, {joined['VSS'][0]}",
            f"{joined['VDD'][1] + joined['VSS'][1]} of {joined['VDD'][2] + joined['VSS'][2]}",
            f"{drop['VDD']:.2f}, {drop['VSS']:.2f}"])

    # timing of each port group against flat timing
    timing_rows = []
    for name in INSTANCES:
        for group in GROUPS:
            setup_flat = timing["flat_slow"][0][(name, group)]
            setup_view = timing["abstract_slow"][0][(name, group)]
            hold_flat = timing["flat_fast"][0][(name, group)]
            hold_view = timing["abstract_fast"][0][(name, group)]
            label = f"{name} {GROUP_NAMES[group]}"
            for check, flat, view, margin in (("setup", setup_flat, setup_view, options.setup_margin),
                                              ("hold", hold_flat, hold_view, options.hold_margin)):
                if flat < 0:
                    faults.append(f"{label}: flat {check} slack is {flat:.1f} ps")
                if view - flat > margin:
                    faults.append(f"{label}: the abstract reads {check} {view - flat:.1f} ps better than flat timing, "
                                  f"over the {margin:g} ps margin")
            timing_rows.append([f"``{name}``", GROUP_NAMES[group], f"{setup_flat:.1f}", f"{setup_view:.1f}",
                                f"{setup_view - setup_flat:+.1f}", f"{hold_flat:.1f}", f"{hold_view:.1f}",
                                f"{hold_view - hold_flat:+.1f}"])

    # clock arrival at the port registers on both sides
    clock_rows = []
    for corner in ("slow", "fast"):
        flat = timing[f"flat_{corner}"][1]
        view = timing[f"abstract_{corner}"][1]
        for name in INSTANCES:
            try:
                inner_count, inner = flat[(name, "partition")]
                outer_count, outer = flat[(name, "top")]
                pin = view[(name, "pin")][1]
            except KeyError as error:
                print(f"FAIL abstract study: no clock arrival for {error} at the {corner} corner")
                return 1
            estimate = pin + latency[corner]
            skew = inner - outer
            if abs(skew) > skew_limit:
                faults.append(f"{name}, {corner} corner: its port registers are clocked {skew:+.1f} ps from the top's "
                              f"registers, over {skew_limit:.1f} ps")
            clock_rows.append([f"``{name}``", corner, f"{inner:.1f}", f"{outer:.1f}", f"{skew:+.1f}", f"{estimate:.1f}",
                               f"{estimate - inner:+.1f}", f"{inner_count}, {outer_count}"])

    text = f"Abstract study of run {options.run}\n\n"
    text += table(["instance", "placement (um)", "signal pins on tracks", "router markers",
                   "M6 to M7 vias, VDD and VSS", "M6 straps joined", "drop at the top, VDD and VSS (%)"],
                  placement_rows) + "\n"
    text += table(["instance", "port group", "setup, flat (ps)", "setup, abstract (ps)", "abstract less flat",
                   "hold, flat (ps)", "hold, abstract (ps)", "abstract less flat"], timing_rows) + "\n"
    text += table(["instance", "corner", "port registers (ps)", "top registers (ps)", "port registers less top",
                   "abstract estimate (ps)", "estimate less port registers", "registers, port and top"],
                  clock_rows) + "\n"
    text += "Misses:\n\n" + ("".join(f"* {fault}\n" for fault in faults) if faults else "* none\n")
    out = pathlib.Path(options.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)

    print(f"NOTE abstract study of run {options.run} written to {out}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print("PASS the partition abstract is valid in all four placements")
    return 0


if __name__ == "__main__":
    sys.exit(main())
