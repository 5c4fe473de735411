import argparse
import re
import sys


def sections(path):
    with open(path) as stream:
        lines = stream.read().split("\n")
    found = {}
    start = None
    for number, line in enumerate(lines):
        match = re.match(r"^(NETS|SPECIALNETS|COMPONENTS) (\d+) ;", line)
        if match:
            start = (match.group(1), number)
        elif start and line.strip() == f"END {start[0]}":
            found[start[0]] = (start[1], number)
            start = None
    for name in ("NETS", "SPECIALNETS", "COMPONENTS"):
        if name not in found:
            sys.exit(f"FAIL eco route: {path} has no {name} section")
    return lines, found


def entries(lines, bounds):
    first, last = bounds
    result = {}
    order = []
    current = None
    for line in lines[first + 1:last]:
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            current = match.group(1).replace("\\", "")
            if current in result:
                sys.exit(f"FAIL eco route: net {current} is given twice")
            result[current] = [line]
            order.append(current)
        elif current is None:
            sys.exit(f"FAIL eco route: a line outside any entry: {line.strip()}")
        else:
            result[current].append(line)
    return result, order


def split(entry):
    """The header of an entry and the texts of its wires, vias and patches."""
    statement = "\n".join(entry)
    header, _, routing = statement.partition("+ ROUTED")
    if not routing:
        return re.sub(r"\s*;\s*$", "", header.rstrip()), []
    routing = re.sub(r"\s*;\s*$", "", routing.strip())
    return header.rstrip(), [part.strip() for part in re.split(r"\s+NEW\s+", routing) if part.strip()]


# two cuts of one layer whose centres lie closer than a cut's width and spacing (0.018 and 0.018 um
# on V1 to V3) overlap or break the spacing
CUT_REACH = 36


def via_at(element):
    """The via name and place of a via element, or None."""
    match = re.match(r"^(\S+) \( (-?\d+) (-?\d+) \) (VIA\w+)$", element)
    return (match.group(4), int(match.group(2)), int(match.group(3))) if match else None


def masks(element):
    found = {element.split()[0]}
    for via in re.findall(r"\b(VIA\d\d)\b", element):
        found.add(via)
    return found


parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--patched", required=True)
parser.add_argument("--pruned", required=True)
parser.add_argument("--routed", required=True)
parser.add_argument("--touched", required=True)
parser.add_argument("--branches", required=True, help="the router's log lines that name each branch's net")
parser.add_argument("--movable", required=True, help="nets that the router was free to move in the region of the change")
parser.add_argument("--layers", required=True, help="metal layers that may change")
parser.add_argument("--vias", required=True, help="vias that may change")
parser.add_argument("--out", required=True)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

touched = {line.strip() for line in open(arguments.touched) if line.strip()}
movable = {line.strip().replace("\\", "") for line in open(arguments.movable) if line.strip()}
start_lines, start_sections = sections(arguments.start)
patched_lines, patched_sections = sections(arguments.patched)
pruned_lines, pruned_sections = sections(arguments.pruned)
routed_lines, routed_sections = sections(arguments.routed)
start_nets, _ = entries(start_lines, start_sections["NETS"])
patched_nets, patched_order = entries(patched_lines, patched_sections["NETS"])
pruned_nets, _ = entries(pruned_lines, pruned_sections["NETS"])
routed_nets, _ = entries(routed_lines, routed_sections["NETS"])
branch_of = {}
for line in open(arguments.branches):
    match = re.match(r"^(branch_\d+): (\S+) from ", line)
    if match:
        branch_of.setdefault(match.group(2).replace("\\", ""), set()).add(match.group(1))

# the cells, the supply wiring and every other net as they were at the start
faults = []
for name in ("COMPONENTS", "SPECIALNETS"):
    first, last = start_sections[name]
    other_first, other_last = patched_sections[name]
    if start_lines[first:last + 1] != patched_lines[other_first:other_last + 1]:
        faults.append(f"the {name} section differs from the start")
held = 0
for name, entry in patched_nets.items():
    if name in touched or name in movable:
        continue
    if name not in start_nets:
        faults.append(f"net {name} is new but not among the touched nets")
    elif start_nets[name] != entry or pruned_nets.get(name) != entry:
        faults.append(f"net {name} is not touched but differs from the start")
    else:
        held += 1
for name in start_nets:
    if name not in patched_nets:
        faults.append(f"net {name} of the start is gone")

# a touched net keeps what the pruning left of its wires and gains its branches, or, new, takes its
# route; what was taken off and what was added must lie on the masks that may change
allowed = set(arguments.layers.split()) | set(arguments.vias.split())
spliced = {}
taken_masks = set()
added_masks = set()
taken = 0
added = 0
shared = 0
for name in sorted(touched):
    if name not in patched_nets or name not in pruned_nets:
        faults.append(f"touched net {name} is missing from the patched layout")
        continue
    header, _ = split(patched_nets[name])
    _, left = split(pruned_nets[name])
    _, old = split(start_nets[name]) if name in start_nets else ("", [])
    if not set(left) <= set(old):
        faults.append(f"net {name} holds wires that the start did not")
    for element in old:
        if element not in left:
            taken += 1
            taken_masks |= masks(element)
    new = []
    kept_vias = [via_at(element) for element in left if via_at(element)]
    for branch in sorted(branch_of.get(name, [])):
        if branch not in routed_nets:
            faults.append(f"{branch} of net {name} was not routed")
            continue
        for element in split(routed_nets[branch])[1]:
            # A branch that ends on its anchor pin through the net's own landing, which the router's
            # session left out, draws that via again: the layout keeps the one cut. A cut of the
            # branch beside a kept one, closer than the cut spacing, is a fault that the router
            # could not see.
            via = via_at(element)
            if via and via in kept_vias:
                shared += 1
                continue
            if via:
                for kept in kept_vias:
                    if kept[0] == via[0] and abs(kept[1] - via[1]) < CUT_REACH and abs(kept[2] - via[2]) < CUT_REACH:
                        faults.append(f"{branch} of net {name} puts a {via[0]} at ({via[1]}, {via[2]}), within the cut spacing of the net's landing at ({kept[1]}, {kept[2]})")
            new.append(element)
    if name in routed_nets:
        new.extend(split(routed_nets[name])[1])
    elif name not in start_nets:
        faults.append(f"new net {name} was not routed")
    for element in new:
        added_masks |= masks(element)
    added += len(new)
    elements = left + new
    if elements:
        spliced[name] = (header + "\n      + ROUTED " + "\n      NEW ".join(elements) + " ;").split("\n")
    else:
        spliced[name] = (header + " ;").split("\n")
# a net that the router was free to move keeps its wires unless it moved them, within the masks
moved = []
for name in sorted(movable):
    if name not in routed_nets or name not in start_nets:
        faults.append(f"net {name} that the router could move is missing from its layout")
        continue
    _, old = split(start_nets[name])
    header, now = split(patched_nets[name])
    _, new = split(routed_nets[name])
    if set(new) == set(old):
        held += 1
        continue
    moved.append(name)
    for element in set(old) - set(new):
        taken += 1
        taken_masks |= masks(element)
    for element in set(new) - set(old):
        added += 1
        added_masks |= masks(element)
    spliced[name] = (header + "\n      + ROUTED " + "\n      NEW ".join(new) + " ;").split("\n")
if not taken_masks <= allowed:
    faults.append(f"wires taken off lie on {' '.join(sorted(taken_masks - allowed))}")
if not added_masks <= allowed:
    faults.append(f"new wires lie on {' '.join(sorted(added_masks - allowed))}")

if faults:
    for fault in faults[:20]:
        print(f"FAIL eco route: {fault}")
    print(f"FAIL eco route: {len(faults)} faults")
    sys.exit(1)

first, last = patched_sections["NETS"]
body = []
for name in patched_order:
    body.extend(spliced[name] if name in spliced else patched_nets[name])
with open(arguments.out, "w") as stream:
    stream.write("\n".join(patched_lines[:first + 1] + body + patched_lines[last:]))

with open(arguments.report, "w") as stream:
    stream.write(f"nets held as at the start: {held}\n")
    stream.write(f"nets whose pins changed, routed again: {len(touched)}\n")
    stream.write(f"nets in the region that the router moved: {len(moved)}\n")
    stream.write(f"nets routed again in all: {len(touched) + len(moved)}\n")
    stream.write(f"wire elements taken off: {taken}, on {' '.join(sorted(taken_masks)) or 'none'}\n")
    stream.write(f"wire elements added: {added}, on {' '.join(sorted(added_masks)) or 'none'}\n")
    stream.write(f"branch landings that are the net's own kept via, drawn once: {shared}\n")
    stream.write("cells and supply wiring: as at the start\n")
print(open(arguments.report).read(), end="")
print(f"PASS eco route: {len(touched) + len(moved)} nets changed ({len(moved)} of them moved neighbours) on {' '.join(sorted(taken_masks | added_masks))}, {held} nets as at the start")
