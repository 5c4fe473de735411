#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

# the static drop of the two levels adds up on each rail
LIMIT_PCT = 2.5


def drops(path):
    # the drop of each supply net in percent of the supply, and the files that the run read
    if not path.exists():
        raise LookupError(f"no sign-off report at {path}")
    report = json.loads(path.read_text())
    check = report.get("checks", {}).get("ir")
    if not check:
        raise LookupError(f"{path} holds no IR result: the sign-off run left the check out")
    found = {}
    for item in check.get("items", []):
        match = re.match(r"drop/(\S+)$", item["name"])
        value = re.match(r"\s*([-+0-9.eE]+)\s*%", item.get("text", ""))
        if match and value:
            found[match.group(1)] = float(value.group(1))
        elif match:
            raise LookupError(f"{path}: {item['name']} has no figure ({item.get('text', '')})")
    if not found:
        raise LookupError(f"{path}: the IR check gives no drop for any net ({check.get('status')})")
    return found, report.get("inputs", {})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, type=pathlib.Path)
    parser.add_argument("--top", required=True, type=pathlib.Path)
    parser.add_argument("--layout", default="6_final", help="the layout stage that both reports must have read")
    options = parser.parse_args()

    try:
        partition, partition_inputs = drops(options.partition)
        top, top_inputs = drops(options.top)
    except LookupError as error:
        print(f"FAIL IR drop across the levels: {error}")
        return 1

    faults = []
    for name, inputs in (("partition", partition_inputs), ("top", top_inputs)):
        if inputs and not any(options.layout in key for key in inputs):
            faults.append(f"the {name}'s report was not made on the {options.layout} layout")
    for net in sorted(set(partition) | set(top)):
        if net not in partition or net not in top:
            faults.append(f"{net} has a drop at one level only")
            continue
        total = partition[net] + top[net]
        print(f"NOTE {net}: partition {partition[net]:.3f}% + top {top[net]:.3f}% = {total:.3f}% (at most {LIMIT_PCT}%)")
        if total > LIMIT_PCT:
            faults.append(f"{net} drops {total:.3f}% across the levels, above {LIMIT_PCT}%")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print(f"PASS IR drop across the levels within {LIMIT_PCT}% on every rail")
    return 0


if __name__ == "__main__":
    sys.exit(main())
