#!/usr/bin/env python3
import collections
import statistics
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "fast")


def plain(name):
    return name.replace("\\", "")


def kind(end, start):
    port_start = "/" not in start
    if "/" not in end:
        return "output port"
    pin = end.rsplit("/", 1)[1]
    if pin.startswith("wd_in"):
        return "sram data"
    if pin.startswith("addr_in"):
        return "sram address"
    if pin.startswith(("we_in", "ce_in")):
        return "sram enable"
    if pin == "SI":
        return "scan in from port" if port_start else "scan in, chain link"
    if pin == "SE":
        return "scan enable"
    if pin == "ENA":
        return "clock gate enable"
    if port_start:
        return "flop D from input port"
    return "flop D, register to register"


def read_paths(path):
    paths = {}
    for line in path.read_text().splitlines():
        end, start, slack, launch, capture, arrival, required = line.split("\t")
        paths[end] = dict(start=start, slack=float(slack), launch=float(launch),
                          capture=float(capture) if capture else None)
    return paths


def main(folder, margin=0.0):
    folder = Path(folder)
    chains = (folder / MODES[0] / CORNERS[0] / "chains.tsv").read_text().splitlines()
    nodes = collections.defaultdict(set)
    loads = collections.defaultdict(set)
    depth = {}
    reach = {}
    for line in chains:
        fields = line.split("\t")
        if fields[0] == "node":
            nodes[fields[1]].add(fields[2])
        elif fields[0] == "load":
            loads[fields[1]].add(plain(fields[4]))
            depth[(fields[1], plain(fields[4]))] = int(fields[3])
            reach[(fields[1], plain(fields[4]))] = float(fields[5])

    timing = {}
    for mode in MODES:
        for corner in CORNERS:
            base = folder / mode / corner
            timing[mode, corner] = (read_paths(base / "derated.tsv"), read_paths(base / "nominal.tsv"))

    # the endpoint's class comes from its worst functional path at the fast corner, or any mode that times it
    classes = {}
    for mode in MODES:
        for corner in CORNERS:
            for end, path in timing[mode, corner][0].items():
                classes.setdefault(end, kind(end, path["start"]))

    # a pin on logic takes the class of the worst endpoint behind it
    behind = collections.defaultdict(list)
    for line in (folder / MODES[0] / CORNERS[1] / "behind.tsv").read_text().splitlines():
        pin, end = line.split("\t")
        behind[plain(pin)].append(end)
    derated = timing[MODES[0], CORNERS[1]][0]
    for pin, ends in behind.items():
        ends = [end for end in ends if end in classes]
        if ends:
            classes.setdefault(pin, classes[min(ends, key=lambda end: derated.get(end, {"slack": 1e9})["slack"])])

    # each chain's buffers are shared among the classes of the pins it feeds
    buffers = collections.Counter()
    chain_count = collections.Counter()
    for root, members in nodes.items():
        targets = [classes.get(pin, "logic input, " + kind(pin, "x/y")) for pin in loads[root]]
        for target in set(targets):
            share = targets.count(target) / len(targets)
            buffers[target] += share * len(members)
            chain_count[target] += 1

    longest = collections.defaultdict(int)
    distance = collections.defaultdict(list)
    for (root, pin), count in depth.items():
        target = classes.get(pin, "logic input, " + kind(pin, "x/y"))
        longest[target] = max(longest[target], count)
        distance[target].append(reach[(root, pin)])

    total = sum(len(m) for m in nodes.values())
    print(f"hold buffers {total} in {len(nodes)} chains, endpoints served {len(classes)}")
    print()
    header = ["class", "buffers", "chains", "longest", "to load um", "endpoints"]
    for mode in MODES:
        for corner in CORNERS:
            header.append(f"{mode}/{corner}: fail, worst, skew, ocv")
    print("\t".join(header))
    names = sorted(set(buffers) | set(classes.values()), key=lambda n: -buffers.get(n, 0))
    for name in names:
        members = [end for end, c in classes.items() if c == name and end in timing[MODES[0], CORNERS[1]][0]
                   or c == name and end in timing[MODES[1], CORNERS[1]][0]]
        near = f"{statistics.median(distance[name]):.1f}" if distance.get(name) else "-"
        row = [name, f"{buffers.get(name, 0):.0f}", str(chain_count.get(name, 0)), str(longest.get(name, 0)), near,
               str(len(members))]
        for mode in MODES:
            for corner in CORNERS:
                derated, nominal = timing[mode, corner]
                timed = [end for end in members if end in derated]
                if not timed:
                    row.append("untimed")
                    continue
                fails = [end for end in timed if derated[end]["slack"] < margin]
                worst = min(timed, key=lambda end: derated[end]["slack"])
                skews = [nominal[end]["capture"] - nominal[end]["launch"] for end in fails
                         if end in nominal and nominal[end]["capture"] is not None]
                ocv = [nominal[end]["slack"] - derated[end]["slack"] for end in fails if end in nominal]
                path = nominal.get(worst)
                skew = path["capture"] - path["launch"] if path and path["capture"] is not None else float("nan")
                share = nominal[worst]["slack"] - derated[worst]["slack"] if worst in nominal else float("nan")
                median_skew = statistics.median(skews) if skews else float("nan")
                median_ocv = statistics.median(ocv) if ocv else float("nan")
                row.append(f"{len(fails)}/{len(timed)}, {derated[worst]['slack']:.1f}, "
                           f"{skew:.1f} (median {median_skew:.1f}), {share:.1f} (median {median_ocv:.1f})")
        print("\t".join(row))

    print()
    print("worst path of each class without the buffers, fast corner, func unless func does not time it")
    for name in names:
        members = [end for end, c in classes.items() if c == name]
        for mode in MODES:
            derated, nominal = timing[mode, "fast"]
            timed = [end for end in members if end in derated]
            if timed:
                worst = min(timed, key=lambda end: derated[end]["slack"])
                path = derated[worst]
                print(f"{name} ({mode}): {path['start']} -> {worst}: slack {path['slack']:.1f}, "
                      f"launch {path['launch']:.1f}, capture {path['capture']}")
                break


if __name__ == "__main__":
    main(sys.argv[1], float(sys.argv[2]) if len(sys.argv) > 2 else 0.0)
