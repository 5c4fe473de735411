import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--pins", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--anchors", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--avoid", required=True, help="pins on which the router found no access")
parser.add_argument("--layers", required=True, help="metal layers that may change")
parser.add_argument("--vias", required=True, help="vias that may change")
arguments = parser.parse_args()
avoid = set()
try:
    avoid = {line.strip().replace("\\", "") for line in open(arguments.avoid) if line.strip()}
except FileNotFoundError:
    pass
low_layers = set(arguments.layers.split())
low_vias = set(arguments.vias.split())

# default wire widths, in database units
units = None
with open(arguments.layout) as stream:
    text = stream.read()
match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
if not match:
    sys.exit("FAIL eco prune: the layout gives no units")
units = int(match.group(1))
widths = {}
layer = None
for line in open(arguments.tech_lef):
    words = line.split()
    if len(words) == 2 and words[0] == "LAYER":
        layer = words[1]
    elif layer and words[:1] == ["WIDTH"] and layer not in widths:
        widths[layer] = round(float(words[1]) * units)
    elif words[:1] == ["END"]:
        layer = None


def via_layers(name):
    match = re.match(r"VIA(\d)(\d)$", name)
    if not match:
        sys.exit(f"FAIL eco prune: via {name} is not one of the kit's stacked vias")
    return f"M{match.group(1)}", f"M{match.group(2)}"


# pins of each touched net
pins = {}
for line in open(arguments.pins):
    words = line.split()
    if not words:
        continue
    if len(words) != 8:
        sys.exit(f"FAIL eco prune: unreadable pin line: {line.strip()}")
    net, state, inst, pin = words[:4]
    box = tuple(int(value) for value in words[4:])
    pins.setdefault(net.replace("\\", ""), []).append((state, inst, pin, box))


def elements(statement):
    """The wires, vias and patches of one net's routing, each with its text."""
    body = statement.split("+ ROUTED", 1)
    if len(body) < 2:
        return []
    routing = re.sub(r"\s+;\s*$", "", body[1])
    result = []
    for part in re.split(r"\s+NEW\s+", " " + routing.strip()):
        part = part.strip()
        if not part:
            continue
        tokens = re.findall(r"\([^)]*\)|\S+", part)
        layer = tokens[0]
        points = []
        via = None
        patch = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                values = token.strip("()").split()
                if len(values) < 2:
                    sys.exit(f"FAIL eco prune: unreadable point {token}")
                last = points[-1] if points else (None, None)
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                points.append((x, y))
            elif token == "RECT":
                values = [int(value) for value in tokens[index + 1].strip("()").split()]
                patch = values
                index += 1
            elif re.match(r"VIA\d\d$", token):
                via = token
            else:
                sys.exit(f"FAIL eco prune: unreadable routing word {token} in {part}")
            index += 1
        result.append({"text": part, "layer": layer, "points": points, "via": via, "patch": patch})
    return result


def boxes(element):
    """Shapes of an element as (layer, x1, y1, x2, y2)."""
    found = []
    layer = element["layer"]
    points = element["points"]
    half = widths.get(layer, 0) // 2
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        found.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    if element["patch"]:
        x, y = points[-1]
        dx1, dy1, dx2, dy2 = element["patch"]
        found.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
        # a patch belongs to the point that it is drawn from, which it need not cover
        found.append((layer, x, y, x, y))
    if element["via"]:
        x, y = points[-1]
        for via_layer in via_layers(element["via"]):
            found.append((via_layer, x, y, x, y))
    if not found and points:
        x, y = points[-1]
        found.append((layer, x, y, x, y))
    return found


def touch(first, second):
    for layer, x1, y1, x2, y2 in boxes(first):
        for other_layer, u1, v1, u2, v2 in boxes(second):
            if layer == other_layer and x1 <= u2 and u1 <= x2 and y1 <= v2 and v1 <= y2:
                return True
    return False


def dangling(element, neighbours):
    """A via that meets nothing on one of its two layers, whose pad alone would break min area."""
    if not element["via"]:
        return False
    x, y = element["points"][-1]
    for via_layer in via_layers(element["via"]):
        probe = {"layer": via_layer, "points": [(x, y)], "via": None, "patch": None}
        if not any(touch(probe, other) for other in neighbours):
            return True
    return False


def dead_end(element, neighbours):
    """A wire with an end that meets nothing: the stub that led to a pin which left the net, past a
    junction where other elements meet its far end."""
    points = element["points"]
    if element["via"] or len(points) < 2:
        return False
    for x, y in (points[0], points[-1]):
        probe = {"layer": element["layer"], "points": [(x, y)], "via": None, "patch": None}
        if not any(touch(probe, other) for other in neighbours):
            return True
    return False


def landing(element, box):
    """A V1 via of the element inside a pin's box."""
    if element["via"] != "VIA12":
        return False
    x, y = element["points"][-1]
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


entry_pattern = re.compile(r"^(\s*- )(\S+)(.*?;)\s*$", re.S | re.M)
lines = text.split("\n")
start = next(i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
end = next(i for i, line in enumerate(lines) if line.strip() == "END NETS")
entries = []
current = []
for line in lines[start + 1:end]:
    if re.match(r"^\s*- ", line) and current:
        entries.append(current)
        current = []
    current.append(line)
if current:
    entries.append(current)

report = []
anchors = []
output = []
pruned_layers = set()
for entry in entries:
    name = re.match(r"^\s*- (\S+)", entry[0]).group(1).replace("\\", "")
    if name not in pins:
        output.extend(entry)
        continue
    statement = "\n".join(entry)
    parts = elements(statement)
    kept_boxes = [pin[3] for pin in pins[name] if pin[0] == "kept"]
    removed_boxes = [pin[3] for pin in pins[name] if pin[0] == "removed"]

    # a net whose wires all lie on the masks that may change is routed again whole, which frees its
    # tracks over the pins; a net with wires above them keeps those and is pruned and branched
    low = all(part["layer"] in low_layers and (part["via"] is None or part["via"] in low_vias) for part in parts)
    if low:
        header = re.sub(r"\s*;\s*$", "", statement.split("+ ROUTED", 1)[0].rstrip())
        output.extend((header + " ;").split("\n"))
        for part in parts:
            pruned_layers.add(part["layer"])
            if part["via"]:
                pruned_layers.add(part["via"])
        report.append(f"{name}: all {len(parts)} wire elements taken off, to be routed again whole")
        continue

    # the landings on removed pins go, then every element left without two neighbours that is no
    # landing on a kept pin, from there outwards
    removed = set()
    queue = [i for i, part in enumerate(parts) if any(landing(part, box) for box in removed_boxes)]
    if removed_boxes and not queue and parts:
        sys.exit(f"FAIL eco prune: net {name} has no wire landing on a removed pin")
    while queue:
        index = queue.pop()
        if index in removed:
            continue
        removed.add(index)
        for other, part in enumerate(parts):
            if other in removed or not touch(parts[index], part):
                continue
            if any(landing(part, box) for box in kept_boxes):
                continue
            neighbours = [element for third, element in enumerate(parts)
                          if third != other and third not in removed and touch(part, element)]
            if len(neighbours) <= 1 or dangling(part, neighbours) or dead_end(part, neighbours):
                queue.append(other)
    for index in removed:
        pruned_layers.add(parts[index]["layer"])
        if parts[index]["via"]:
            pruned_layers.add(parts[index]["via"])
    left = [part for index, part in enumerate(parts) if index not in removed]
    header = statement.split("+ ROUTED", 1)[0].rstrip()
    header = re.sub(r"\s*;\s*$", "", header)
    if left:
        routing = "\n      + ROUTED " + "\n      NEW ".join(part["text"] for part in left) + " ;"
    else:
        routing = " ;"
    output.extend((header + routing).split("\n"))
    layers = sorted({parts[index]["layer"] for index in removed} | {parts[index]["via"] for index in removed if parts[index]["via"]})
    report.append(f"{name}: {len(removed)} of {len(parts)} wire elements taken off with "
                  f"{len(removed_boxes)} removed pins, on {' '.join(layers) or 'none'}")

    # an added pin joins the net's wires at the nearest kept pin
    for state, inst, pin, box in pins[name]:
        if state != "added" or not kept_boxes:
            continue
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        kept = [pin for pin in pins[name] if pin[0] == "kept" and f"{pin[1]}/{pin[2]}" not in avoid]
        if not kept:
            kept = [pin for pin in pins[name] if pin[0] == "kept"]
        best = min(kept,
                   key=lambda kept: abs((kept[3][0] + kept[3][2]) / 2 - centre[0]) + abs((kept[3][1] + kept[3][3]) / 2 - centre[1]))
        anchors.append(f"{name} {inst} {pin} {best[1]} {best[2]}")

with open(arguments.out, "w") as stream:
    stream.write("\n".join(lines[:start + 1] + output + lines[end:]))
with open(arguments.anchors, "w") as stream:
    stream.write("\n".join(anchors) + ("\n" if anchors else ""))
with open(arguments.report, "w") as stream:
    stream.write("\n".join(report) + "\n")
    stream.write(f"layers of the wires taken off: {' '.join(sorted(pruned_layers))}\n")
print(open(arguments.report).read(), end="")
