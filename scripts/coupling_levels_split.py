#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict
from itertools import chain

def level_of(name, instances):
    head = name.split("/", 1)[0]
    return head if head in instances and "/" in name else ""


def strip(name, level):
    return name[len(level) + 1:] if level else name


def read_nets(path):
    names = set()
    mapped = {}
    with open(path) as lines:
        section = None
        for line in lines:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                word = line.split()[1]
                names.add(mapped.get(word, word))
            elif section == "map" and line.startswith("*") and len(line.split()) == 2:
                key, name = line.split()
                mapped[key] = name
            elif section == "map" and line.strip() and not line.startswith("*"):
                section = None
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--top-out", required=True)
    parser.add_argument("--block-out", required=True, help="path with {instance}")
    parser.add_argument("--block-design", default="kvsu_bank")
    parser.add_argument("--top-alone", required=True)
    parser.add_argument("--block-alone", required=True)
    parser.add_argument("--nets", required=True)
    args = parser.parse_args()
    instances = set(args.instances)
    levels = [""] + args.instances

    header, names, ports = [], {}, defaultdict(list)
    owner = {}
    outputs = {"": open(args.top_out, "w")}
    for instance in args.instances:
        outputs[instance] = open(args.block_out.format(instance=instance), "w")

    # the header and the name map, each name given to its level
    with open(args.spef) as lines:
        section = None
        for line in lines:
            words = line.split()
            if line.startswith("*D_NET"):
                first_net = line
                break
            if words[:1] == ["*NAME_MAP"]:
                section = "map"
            elif words[:1] == ["*PORTS"]:
                section = "ports"
            elif section == "map" and len(words) == 2 and words[0].startswith("*"):
                names[words[0]] = words[1]
                owner[words[0]] = level_of(words[1], instances)
            elif section == "ports" and len(words) >= 2:
                level = level_of(words[0], instances)
                ports[level].append(" ".join([strip(words[0], level)] + words[1:]))
            elif section is None and words:
                header.append(line)

        for level, out in outputs.items():
            for line in header:
                if level and line.startswith("*DESIGN "):
                    line = f'*DESIGN "{args.block_design}"\n'
                out.write(line)
            out.write("\n*NAME_MAP\n")
            for key, name in names.items():
                if owner[key] == level:
                    out.write(f"{key} {strip(name, level)}\n")
            out.write("\n*PORTS\n")
            for port in ports[level]:
                out.write(port + "\n")
            out.write("\n")

        def node_level(node):
            if node.startswith("*"):
                return owner.get(node.split(":", 1)[0], "")
            return level_of(node, instances)

        def node_name(node, level):
            return node if node.startswith("*") else strip(node, level)

        # each net to its level; a coupling to a net of the other level is grounded at this net's node, as
        # the timer grounds every coupling
        crossing = []
        seen = {level: set() for level in levels}
        block, net_level, cross, cross_with = [], "", 0.0, defaultdict(float)
        section = None
        count = 0
        for line in chain([first_net], lines):
            words = line.split()
            if not words:
                if block:
                    block.append(line)
                continue
            if words[0] == "*D_NET":
                key = words[1]
                net_level = owner.get(key, level_of(key, instances))
                seen[net_level].add(strip(names.get(key, key), net_level))
                block, cross, cross_with, section = [f"*D_NET {key} {words[2]}\n"], 0.0, defaultdict(float), None
                count = 0
                continue
            if words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
                block.append(line)
                continue
            if words[0] == "*END":
                block.append(line)
                outputs[net_level].writelines(block)
                if cross:
                    net_name = strip(names.get(block[0].split()[1], block[0].split()[1]), net_level)
                    total = float(block[0].split()[2]) * 1000
                    partners = " ".join(f"{level or 'top'}:{value * 1000:.4f}" for level, value in sorted(cross_with.items()))
                    crossing.append(f"{net_level or 'top'}\t{net_name}\t{total:.4f}\t{cross * 1000:.4f}\t{partners}\n")
                block = []
                continue
            if section == "*CONN":
                if words[0] == "*P":
                    words[1] = strip(words[1], net_level)
                block.append(" ".join(words) + "\n")
            elif section == "*CAP":
                count += 1
                if len(words) == 4:
                    first, second = node_level(words[1]), node_level(words[2])
                    if first != second:
                        own, other = (words[1], second) if first == net_level else (words[2], first)
                        cross += float(words[3])
                        cross_with[other] += float(words[3])
                        block.append(f"{count} {node_name(own, net_level)} {words[3]}\n")
                        continue
                    block.append(f"{count} {node_name(words[1], net_level)} {node_name(words[2], net_level)} {words[3]}\n")
                else:
                    block.append(f"{count} {node_name(words[1], net_level)} {words[2]}\n")
            elif section == "*RES":
                block.append(f"{words[0]} {node_name(words[1], net_level)} {node_name(words[2], net_level)} {words[3]}\n")
            else:
                block.append(line)

    for out in outputs.values():
        out.close()
    with open(args.nets, "w") as out:
        out.write("level\tnet\ttotal_ff\tother_level_ff\tby_level_ff\n")
        out.writelines(crossing)

    # every net of each level alone must be in its part of the merged extraction, and no other
    failures = []
    expected = {"": read_nets(args.top_alone)}
    block_nets = read_nets(args.block_alone)
    for instance in args.instances:
        expected[instance] = block_nets
    for level in levels:
        missing = expected[level] - seen[level]
        extra = seen[level] - expected[level]
        label = level or "the top"
        if missing:
            failures.append(f"{len(missing)} nets of {label} alone are missing from the merged extraction, "
                            f"such as {sorted(missing)[0]}")
        if extra:
            failures.append(f"{len(extra)} nets in the merged extraction's part of {label} are not in its own, "
                            f"such as {sorted(extra)[0]}")
    for message in failures:
        print(f"FAIL coupling levels split: {message}")
    if failures:
        return 1
    counts = ", ".join(f"{level or 'top'} {len(seen[level])}" for level in levels)
    print(f"PASS coupling levels split: every net of both levels is in the merged extraction ({counts}); "
          f"{len(crossing)} nets couple to the other level")
    return 0


if __name__ == "__main__":
    sys.exit(main())
