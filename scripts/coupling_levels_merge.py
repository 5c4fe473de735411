#!/usr/bin/env python3
import argparse
import re
import sys

POINT = re.compile(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|\(\s*(-?\d+|\*)\s+(-?\d+|\*)((?:\s+-?\d+)?)\s*\)")
FLIPS = {"N": (0, 0), "FN": (1, 0), "FS": (0, 1), "S": (1, 1)}
ORIENTS = {flips: name for name, flips in FLIPS.items()}

failures = []


def fail(message):
    failures.append(message)


# lef: macro sizes in database units
def read_sizes(paths, scale):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if len(words) > 1 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) > 3 and words[0] == "SIZE":
                    sizes[macro] = (round(float(words[1]) * scale), round(float(words[3]) * scale))
                    macro = None
    return sizes


# a copy of the partition's abstract without its obstructions, so that its own wires stand in their place
def open_abstract(source, target):
    skipping = False
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            words = line.split()
            if words[:1] == ["OBS"]:
                skipping = True
            elif skipping and words[:1] == ["END"] and len(words) == 1:
                skipping = False
                continue
            if not skipping:
                out.write(line)


# def: header lines and sections as lists of statements
def read_def(path):
    header, sections, order = [], {}, []
    name = None
    statement = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if name is None:
                if len(words) == 3 and words[2] == ";" and words[0] in (
                        "VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                    name = words[0]
                    sections[name] = []
                    order.append(name)
                elif words[:2] != ["END", "DESIGN"]:
                    header.append(line)
                continue
            if words[:2] == ["END", name]:
                name = None
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                sections[name].append("".join(statement))
                statement = []
    return header, sections, order


def statement_name(statement):
    return statement.split(None, 2)[1]


class Placement:
    def __init__(self, origin, orient, width, height):
        if orient not in FLIPS:
            sys.exit(f"placement orientation {orient} is not handled (N, S, FN, FS)")
        self.x, self.y = origin
        self.flip_x, self.flip_y = FLIPS[orient]
        self.width, self.height = width, height

    def point(self, x, y):
        return (self.x + (self.width - x if self.flip_x else x), self.y + (self.height - y if self.flip_y else y))

    def rect(self, x1, y1, x2, y2):
        ax, ay = self.point(x1, y1)
        bx, by = self.point(x2, y2)
        return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)

    def orient(self, orient):
        flips = FLIPS[orient]
        return ORIENTS[(flips[0] ^ self.flip_x, flips[1] ^ self.flip_y)]

    def box(self):
        return self.x, self.y, self.x + self.width, self.y + self.height


# routing points moved into the top; a star keeps the last coordinate, which stays valid under a mirror
def move_routing(text, placement, points=None):
    def replace(match):
        if match.group(1) is not None:
            dx1, dy1, dx2, dy2 = (int(match.group(index)) for index in range(1, 5))
            if placement.flip_x:
                dx1, dx2 = -dx2, -dx1
            if placement.flip_y:
                dy1, dy2 = -dy2, -dy1
            return f"RECT ( {dx1} {dy1} {dx2} {dy2} )"
        x, y = match.group(5), match.group(6)
        new_x = x if x == "*" else str(placement.point(int(x), 0)[0])
        new_y = y if y == "*" else str(placement.point(0, int(y))[1])
        if points is not None:
            points.append((new_x, new_y))
        return f"( {new_x} {new_y}{match.group(7)} )"
    return POINT.sub(replace, text)


def split_connections(statement):
    cut = statement.find(" + ")
    if cut < 0:
        cut = statement.rstrip().rfind(";")
    return statement[:cut], statement[cut:]


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def connections(head):
    parts = head.split(None, 2)
    return CONNECTION.findall(parts[2]) if len(parts) > 2 else []


# the routing points of a net by layer: path points on their layer, vias on both of theirs
def routed_points(text, via_layers):
    points = []
    for part in re.split(r"\bNEW\b|\+ ROUTED\b|\+ FIXED\b|\+ COVER\b", text)[1:]:
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        last = None
        index = 1
        while index < len(words):
            if words[index] == "(" and index + 3 < len(words):
                close = words.index(")", index)
                coordinates = words[index + 1:close]
                if len(coordinates) >= 2:
                    x = last[0] if coordinates[0] == "*" else int(coordinates[0])
                    y = last[1] if coordinates[1] == "*" else int(coordinates[1])
                    last = (x, y)
                    points.append((layer, x, y))
                index = close + 1
            elif words[index] == "RECT":
                index = words.index(")", index) + 1
            else:
                if last and words[index] in via_layers:
                    points.extend((via_layer, last[0], last[1]) for via_layer in via_layers[words[index]])
                index += 1
    return points


def pin_shapes(statement):
    match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)",
                      statement, re.S)
    if not match:
        return None
    layer = match.group(1)
    x1, y1, x2, y2, px, py = (int(match.group(index)) for index in range(2, 8))
    flip_x, flip_y = FLIPS[match.group(8)]
    xs = sorted((-x1 if flip_x else x1, -x2 if flip_x else x2))
    ys = sorted((-y1 if flip_y else y1, -y2 if flip_y else y2))
    return layer, (px + xs[0], py + ys[0], px + xs[1], py + ys[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--master", default="kvsu_bank")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--open-abstract", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--supply-only", action="store_true", help="leave out the top's signal nets")
    args = parser.parse_args()

    top_header, top, top_order = read_def(args.top)
    part_header, part, _ = read_def(args.partition)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "".join(top_header)).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", "".join(part_header)).groups()]
    sizes = read_sizes(args.lef + [args.abstract], units)
    width, height = sizes[args.master]
    if die != [0, 0, width, height]:
        fail(f"the partition's die {die} is not its abstract's outline (0 0 {width} {height})")
    open_abstract(args.abstract, args.open_abstract)

    # placements of the partition in the top
    placements = {}
    for statement in top["COMPONENTS"]:
        words = statement.split()
        if words[2] == args.master:
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            placements[words[1]] = Placement((int(place.group(1)), int(place.group(2))), place.group(3), width, height)
    if not placements:
        sys.exit(f"FAIL coupling levels: no placement of {args.master} in {args.top}")

    # the top's nets at each partition pin, with their routing points
    tech_layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
    via_layers = {}
    for statement in top.get("VIAS", []) + part.get("VIAS", []):
        found = set(re.findall(r"\b(M\d|Pad)\b", statement))
        if found:
            via_layers[statement_name(statement)] = found
    for lower, upper in zip(tech_layers, tech_layers[1:]):
        via_layers[f"VIA{lower[1:]}{upper[1:]}"] = {lower, upper}
    at_pin = {}
    for statement in top["NETS"]:
        head, tail = split_connections(statement)
        for instance, pin in connections(head):
            if instance in placements:
                at_pin.setdefault((instance, pin), []).append((statement_name(head), tail))

    if args.supply_only:
        top["NETS"], at_pin = [], {}
    merged = {name: list(top.get(name, [])) for name in top_order}
    for name in ("VIAS", "NONDEFAULTRULES", "PINS", "SPECIALNETS", "NETS", "COMPONENTS"):
        merged.setdefault(name, [])

    # vias and rules of the partition, which must agree with the top's of the same name
    for name in ("VIAS", "NONDEFAULTRULES"):
        known = {statement_name(statement): statement for statement in merged[name]}
        for statement in part.get(name, []):
            other = known.get(statement_name(statement))
            if other is None:
                merged[name].append(statement)
            elif " ".join(other.split()) != " ".join(statement.split()):
                fail(f"{name.lower()} {statement_name(statement)} differs between the levels")

    checked = missed = 0
    for instance, placement in placements.items():
        prefix = instance + "/"
        box = placement.box()
        outside = 0

        for statement in part["COMPONENTS"]:
            words = statement.split()
            place = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            if not place:
                fail(f"{instance}: component {words[1]} has no placement")
                continue
            cell_width, cell_height = sizes[words[2]]
            x, y = int(place.group(2)), int(place.group(3))
            x1, y1, _, _ = placement.rect(x, y, x + cell_width, y + cell_height)
            moved = f"+ {place.group(1)} ( {x1} {y1} ) {placement.orient(place.group(4))}"
            merged["COMPONENTS"].append(f"    - {prefix}{words[1]} {words[2]} {moved} ;\n")

        for statement in part["PINS"]:
            if "+ SPECIAL" in statement:
                continue
            name = statement_name(statement)
            shape = pin_shapes(statement)
            if shape is None:
                fail(f"{instance}: pin {name} has no shape")
                continue
            layer, rect = shape
            x1, y1, x2, y2 = placement.rect(*rect)
            center_x, center_y = (x1 + x2) // 2, (y1 + y2) // 2
            net = re.search(r"\+ NET (\S+)", statement).group(1)
            direction = re.search(r"\+ DIRECTION (\S+)", statement).group(1)
            merged["PINS"].append(
                f"    - {prefix}{name} + NET {prefix}{net} + DIRECTION {direction} + USE SIGNAL\n"
                f"      + PORT\n        + LAYER {layer} ( {x1 - center_x} {y1 - center_y} ) ( {x2 - center_x} {y2 - center_y} )\n"
                f"        + FIXED ( {center_x} {center_y} ) N ;\n")

            # the top's wire must end on the pin as the partition stands here
            for top_net, tail in at_pin.get((instance, name), []):
                checked += 1
                points = routed_points(tail, via_layers)
                if not any(point_layer == layer and x1 <= x <= x2 and y1 <= y <= y2 for point_layer, x, y in points):
                    missed += 1
                    if missed <= 5:
                        fail(f"{instance}/{name}: no wire of the top's net {top_net} ends on the pin ({layer} {x1} {y1} {x2} {y2})")

        for statement in part["NETS"]:
            head, tail = split_connections(statement)
            words = head.split(None, 2)
            pins = connections(head)
            named = " ".join(f"( PIN {prefix}{pin} )" if owner == "PIN" else f"( {prefix}{owner} {pin} )" for owner, pin in pins)
            points = []
            tail = move_routing(tail, placement, points)
            outside += sum(1 for x, y in points if x != "*" and not box[0] <= int(x) <= box[2]
                           or y != "*" and not box[1] <= int(y) <= box[3])
            merged["NETS"].append(f"    - {prefix}{words[1]} {named}{tail}")

        for statement in part.get("SPECIALNETS", []):
            head, tail = split_connections(statement)
            points = []
            tail = move_routing(tail, placement, points)
            outside += sum(1 for x, y in points if x != "*" and not box[0] <= int(x) <= box[2]
                           or y != "*" and not box[1] <= int(y) <= box[3])
            merged["SPECIALNETS"].append(f"    - {prefix}{statement_name(head)}{tail}")

        if outside:
            fail(f"{instance}: {outside} routing points of the partition lie outside its box {box}")

    if missed > 5:
        fail(f"{missed} of {checked} partition pins have no wire of their top net ending on them")

    with open(args.out, "w") as out:
        out.writelines(top_header)
        for name in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
            if name not in merged:
                continue
            out.write(f"{name} {len(merged[name])} ;\n")
            out.writelines(merged[name])
            out.write(f"END {name}\n")
        out.write("END DESIGN\n")

    for message in failures:
        print(f"FAIL coupling levels: {message}")
    if failures:
        return 1
    pins = "the top's signal nets left out" if args.supply_only else f"{checked} partition pins on their top wires"
    print(f"PASS coupling levels: {len(placements)} placements, {pins}, every partition wire inside its placement")
    return 0


if __name__ == "__main__":
    sys.exit(main())
