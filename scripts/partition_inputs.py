#!/usr/bin/env python3
import collections
import csv
import os
import re
import sys


def ports(netlist):
    text = open(netlist).read()
    module = re.search(r"module kvsu_bank\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not module:
        sys.exit(f"FAIL partition inputs: no module kvsu_bank in {netlist}")
    names = []
    for match in re.finditer(r"\binput\s+(\[(\d+):(\d+)\])?\s*([^;]+);", module.group(2)):
        for name in (part.strip().lstrip("\\") for part in match.group(4).split(",")):
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                names += [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            else:
                names.append(name)
    names = [name for name in names if not name.startswith(("clk", "scan_en"))]
    if not names:
        sys.exit(f"FAIL partition inputs: no input ports in {netlist}")
    print(" ".join(names))


def minimum_delays(sdc):
    """{ports: delay in ps} of the grade whose period CORE_PERIOD gives, from the SDC's table"""
    text = open(sdc).read()
    table = re.search(r"set minimum_inputs \[dict get \{\n(.*?)\n\} \$::env\(CORE_PERIOD\)\]", text, re.S)
    if not table:
        sys.exit(f"FAIL partition inputs: no table of minimum input delays in {sdc}")
    period = float(os.environ["CORE_PERIOD"])
    for line in table.group(1).splitlines():
        key, _, entries = line.strip().partition(" ")
        if float(key) == period:
            words = entries.strip("{}").split()
            return {ports: float(delay) for ports, delay in zip(words[0::2], words[1::2])}
    sys.exit(f"FAIL partition inputs: {sdc} has no minimum input delays for a period of {period:g} ps")


def compare(flat_file, alone_file, sdc):
    alone = {row["pin"]: float(row["hold_slack_ps"]) for row in csv.DictReader(open(alone_file), delimiter="\t")}
    delays = minimum_delays(sdc)
    groups = collections.defaultdict(list)
    for row in csv.DictReader(open(flat_file), delimiter="\t"):
        if row["pin"] not in alone:
            sys.exit(f"FAIL partition inputs: {row['pin']} has no slack in the partition alone")
        pattern = next((name for name in delays if re.fullmatch(name.replace("*", ".*"), row["pin"])), None)
        delay = delays.get(pattern, 0.0)
        difference = float(row["hold_slack_ps"]) - alone[row["pin"]]
        groups[row["group"]].append((difference, delay, row["instance"], row["pin"]))
    print("group\tpins\tminimum delay\tleast flat less alone\twhere\tleast with the delay at 0")
    short = 0
    for group, rows in sorted(groups.items()):
        difference, delay, instance, pin = min(rows)
        print(f"{group}\t{len(rows)}\t{delay:.0f}\t{difference:.1f}\t{instance}/{pin}\t{difference + delay:.1f}")
        short += difference < 0
    if short:
        print(f"partition inputs: {short} groups where flat timing gives less hold than the partition alone assumes")


if __name__ == "__main__":
    if sys.argv[1] == "ports":
        ports(sys.argv[2])
    elif sys.argv[1] == "compare":
        compare(*sys.argv[2:5])
    else:
        sys.exit(f"FAIL partition inputs: unknown step {sys.argv[1]}")
