#!/usr/bin/env python3
import argparse
import collections
import re
import sys
import textwrap

# frozen figures of the interface manual
DISPATCH = 6
LATENCY = 5
VISIBLE = 5


def fields(line):
    return {key: int(value) for key, value in re.findall(r"(\w+)=(-?\d+)", line)}


def paragraph(text):
    return textwrap.fill(text, 100, break_on_hyphens=False, break_long_words=False) + "\n\n"


def shown(values):
    return ", ".join(str(value) for value in sorted(set(values))) if values else "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--table", required=True)
    parser.add_argument("--source", required=True, help="what was simulated, for the table's text")
    options = parser.parse_args()

    reads = collections.defaultdict(list)
    appends = collections.defaultdict(list)
    faults = []
    passed = False
    for line in open(options.log):
        if line.startswith("READ "):
            item = fields(line)
            reads[item["partition"], item["subbank"]].append(item)
        elif line.startswith("APPEND "):
            item = fields(line)
            appends[item["partition"], item["subbank"]].append(item)
        elif line.startswith("FAULT") or "FAIL" in line:
            faults.append(line.strip())
        elif line.startswith("PASS"):
            passed = True
    if not passed and not faults:
        faults.append("the simulation ended without its PASS line")

    rows = []
    for partition in range(4):
        for subbank in range(4):
            key = (partition, subbank)
            plain = [item for item in reads[key] if not item.get("appended")]
            appended = [item for item in reads[key] if item.get("appended")]
            dispatch = [item["sampled"] - item["start"] - item["beat"] for item in plain if item["sampled"] >= 0]
            latency = [item["east"] - item["sampled"] for item in reads[key] if item["sampled"] >= 0 and item["east"] >= 0]
            missing = [item for item in reads[key] if item["sampled"] < 0 or item["east"] < 0]
            visible = [item["written"] + 1 - item["entered"] for item in appends[key] if item["written"] >= 0]
            returned = [item for item in appended if item["east"] >= 0 and item["sampled"] - (item["start"] + 1) == VISIBLE]
            wrong = []
            if not plain or not appends[key]:
                wrong.append("not measured")
            if missing:
                wrong.append(f"{len(missing)} beats not seen")
            if any(value != DISPATCH for value in dispatch):
                wrong.append(f"dispatch {shown(dispatch)}, not {DISPATCH}")
            if any(value != LATENCY for value in latency):
                wrong.append(f"latency {shown(latency)}, not {LATENCY}")
            if any(value != VISIBLE for value in visible) or len(visible) != len(appends[key]):
                wrong.append(f"append visible after {shown(visible)}, not {VISIBLE}")
            if len(returned) != len(appended):
                wrong.append(f"the read {VISIBLE} cycles after an append missed it")
            rows.append((partition, subbank, len(reads[key]), shown(dispatch), shown(latency), shown(visible),
                         "; ".join(wrong) if wrong else "pass"))
            faults += [f"partition {partition} sub-bank {subbank}: {text}" for text in wrong]

    with open(options.table, "w") as stream:
        stream.write("Read latency\n============\n\n")
        stream.write(paragraph(
            "Every read beat of a partition is sampled by its sub-bank's macros at edge s and reaches the east port "
            f"register at edge s + {LATENCY}. The beat is scheduled {DISPATCH} cycles after its stream's start, and an "
            f"append beat that enters at edge t is returned by a read scheduled at t + {VISIBLE}. These figures are "
            "frozen and must be the same for every partition and sub-bank."))
        stream.write(paragraph(
            f"The table was measured on {options.source} by the netlist latency bench (``make check-latency``). "
            "It reads the sampling and write edges at the macro pins and the data at the east ports, and matches "
            "each beat by its data."))
        stream.write(".. list-table::\n   :header-rows: 1\n\n")
        header = ("partition", "sub-bank", "beats", "dispatch", "latency", "append visible", "result")
        for row in [header] + rows:
            stream.write("\n".join(("   * - " if column == 0 else "     - ") + str(value)
                                   for column, value in enumerate(row)) + "\n")
        stream.write("\n" + ("Every figure equals the frozen one.\n" if not faults else
                             f"{len(faults)} figures differ from the frozen ones.\n"))

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"FAIL read latency: {len(faults)} faults, table in {options.table}")
        return 1
    print(f"PASS read latency {LATENCY}, dispatch {DISPATCH} and append visibility {VISIBLE} "
          f"on all 16 sub-banks, table in {options.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
