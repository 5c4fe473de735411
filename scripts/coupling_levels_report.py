#!/usr/bin/env python3
import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import coupling  # noqa: E402

# a net counts as changed by the other level above this, in fF
CHANGED = 0.01
BUS_NAMES = {"east": "east streams", "read": "read data", "append": "append broadcast", "dispatch": "descriptor dispatch",
             "axi": "AXI", "clock": "clocks", "rest": "other top nets"}


def totals(path):
    mapped, result = {}, {}
    with open(path) as lines:
        for line in lines:
            if line.startswith("*D_NET"):
                words = line.split()
                result[mapped.get(words[1], words[1]).replace("\\", "")] = float(words[2]) * 1000
            elif line.startswith("*") and line[1:2].isdigit():
                words = line.split()
                if len(words) == 2:
                    mapped[words[0]] = words[1]
    return result


# nets whose capacitance the other level changes, by bus at the top and by placement beneath it
def groups(args):
    top_alone, top_merged = totals(args.top_alone), totals(args.top_merged)
    block_alone = totals(args.block_alone)
    directions = coupling.read_lefs(args.lef)
    cells, ports, nets = coupling.read_def(args.top_def)
    netlist = coupling.Netlist(cells, ports, nets, directions)

    rows, members = [], defaultdict(list)
    for name, alone in top_alone.items():
        change = top_merged[name] - alone
        if abs(change) >= CHANGED:
            bus = coupling.classify(netlist, name)[0] if name in nets else "rest"
            rows.append(("top", bus, name, alone, change, 0.0))
            members[f"top {bus}"].append(name)
    supply = totals(args.block_supply)
    for pair in args.block_merged:
        instance, path = pair.split("=", 1)
        merged = totals(path)
        for name, alone in block_alone.items():
            change = merged[name] - alone
            if abs(change) >= CHANGED:
                rows.append((instance, "", name, alone, change, supply[f"{instance}/{name}"] - alone))
                members[instance].append(f"{instance}/{name}")

    with open(args.changes, "w") as out:
        out.write("level\tbus\tnet\talone_ff\tchange_ff\tsupply_ff\n")
        for level, bus, name, alone, change, mesh in sorted(rows, key=lambda row: -abs(row[4])):
            out.write(f"{level}\t{bus}\t{name}\t{alone:.4f}\t{change:+.4f}\t{mesh:+.4f}\n")
    with open(args.groups, "w") as out:
        for group in sorted(members):
            for name in members[group]:
                out.write(f"{group}\t{name}\n")
    for group in sorted(members):
        names = members[group]
        changes = [row for row in rows if (f"top {row[1]}" if row[0] == "top" else row[0]) == group]
        share = "" if group.startswith("top") else f", {sum(row[5] for row in changes):+.1f} fF of it under the top's supply alone"
        print(f"coupling levels nets: {group}: {len(names)} nets changed, {sum(row[4] for row in changes):+.1f} fF in all"
              f"{share}, largest {max((row[4] for row in changes), key=abs):+.2f} fF")
    return 0


def read_table(path):
    with open(path) as lines:
        header = lines.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in lines if line.strip()]


def endpoint_slacks(path):
    result = {}
    with open(path) as lines:
        for line in lines:
            endpoint, slack = line.rstrip("\n").split("\t")
            result[endpoint] = float(slack)
    return result


def label(group):
    if group.startswith("top "):
        return f"top, {BUS_NAMES.get(group[4:], group[4:])}"
    return f"partition {group}, beneath the top"


# slack through each group and at every endpoint, alone against merged, at each period and check
def table(args):
    out = open(args.out, "w")
    summary = open(args.summary, "w")
    summary.write("period_ps\tcheck\tgroup\tnets\talone_ps\tmerged_ps\tchange_ps\tendpoint\n")
    lines = []
    for run in args.runs:
        period, check, alone_dir, merged_dir = run.split(",")
        alone = {row["group"]: row for row in read_table(os.path.join(alone_dir, "groups.tsv"))}
        merged = {row["group"]: row for row in read_table(os.path.join(merged_dir, "groups.tsv"))}
        for group in sorted(set(alone) | set(merged), key=lambda name: (not name.startswith("top"), name)):
            before, after = alone.get(group, {}).get("slack_ps", ""), merged.get(group, {}).get("slack_ps", "")
            change = f"{float(after) - float(before):+.1f}" if before and after else ""
            nets = merged.get(group, alone.get(group))["nets"]
            endpoint = merged.get(group, {}).get("endpoint", "")
            summary.write(f"{period}\t{check}\t{group}\t{nets}\t{before}\t{after}\t{change}\t{endpoint}\n")
            lines.append((period, check, label(group), nets, before, after, change))

        ends_alone = endpoint_slacks(os.path.join(alone_dir, "endpoints.tsv"))
        ends_merged = endpoint_slacks(os.path.join(merged_dir, "endpoints.tsv"))
        common = ends_alone.keys() & ends_merged.keys()
        if len(common) != len(ends_alone) or len(common) != len(ends_merged):
            print(f"FAIL coupling levels table: {period} ps {check}: the runs time different endpoints "
                  f"({len(ends_alone)} alone, {len(ends_merged)} merged)")
            return 1
        shifts = sorted((ends_merged[name] - ends_alone[name], name) for name in common)
        worst_alone, worst_merged = min(ends_alone.values()), min(ends_merged.values())
        moved = sum(1 for shift, _ in shifts if shift <= -0.5)
        summary.write(f"{period}\t{check}\tall endpoints\t{len(common)}\t{worst_alone:.1f}\t{worst_merged:.1f}\t"
                      f"{worst_merged - worst_alone:+.1f}\t{shifts[0][1]} {shifts[0][0]:+.2f}\n")
        lines.append((period, check, "all endpoints (worst)", str(len(common)), f"{worst_alone:.1f}",
                      f"{worst_merged:.1f}", f"{worst_merged - worst_alone:+.1f}"))
        print(f"coupling levels table: {period} ps {check}: worst {worst_alone:.1f} ps alone, {worst_merged:.1f} ps "
              f"merged; largest loss at one endpoint {shifts[0][0]:+.2f} ps ({shifts[0][1]}); "
              f"{moved} of {len(common)} endpoints lose 0.5 ps or more")

    out.write(".. list-table::\n   :header-rows: 1\n\n")
    header = ("period (ps)", "check", "paths through", "nets", "alone (ps)", "merged (ps)", "change (ps)")
    for row in [header] + lines:
        out.write(f"   * - {row[0]}\n")
        for cell in row[1:]:
            out.write(f"     - {cell}\n")
    out.close()
    summary.close()
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    grouping = commands.add_parser("groups")
    grouping.add_argument("--top-alone", required=True)
    grouping.add_argument("--top-merged", required=True)
    grouping.add_argument("--block-alone", required=True)
    grouping.add_argument("--block-merged", nargs="+", required=True, help="INSTANCE=SPEF")
    grouping.add_argument("--block-supply", required=True, help="the partitions under the top's supply nets alone")
    grouping.add_argument("--top-def", required=True)
    grouping.add_argument("--lef", nargs="+", required=True)
    grouping.add_argument("--changes", required=True)
    grouping.add_argument("--groups", required=True)
    tabling = commands.add_parser("table")
    tabling.add_argument("--runs", nargs="+", required=True, help="PERIOD,CHECK,ALONE_DIR,MERGED_DIR")
    tabling.add_argument("--out", required=True)
    tabling.add_argument("--summary", required=True)
    args = parser.parse_args()
    return groups(args) if args.command == "groups" else table(args)


if __name__ == "__main__":
    sys.exit(main())
