#!/usr/bin/env python3
"""usage: check_budget_doc.py BUDGETS_RST SDC [SDC ...]"""
import re
import sys


NAMES = {}


def fail(message):
    print(f"FAIL budgets manual: {message}")
    return 1


def table_delays(path):
    """{group: delay in ps} from the list table of the section Minimum input delays."""
    lines = open(path).read().splitlines()
    try:
        start = lines.index("Minimum input delays")
    except ValueError:
        raise ValueError(f"{path} has no section 'Minimum input delays'")
    section = []
    for number, line in enumerate(lines[start + 2:], start + 2):
        # the next heading ends the section: a title line over a line of one repeated character
        if number + 1 < len(lines) and line and not line.startswith(" ") \
                and re.fullmatch(r"([~=\-^])\1{3,}", lines[number + 1]):
            break
        section.append(line)
    rows, row = [], None
    in_table = False
    for line in section:
        if line.startswith(".. list-table::"):
            if rows and any("minimum input delay" in cell for cell in rows[0]):
                break
            rows, row, in_table = [], None, True
            continue
        if not in_table:
            continue
        item = re.match(r"^   \* - (.*)$", line)
        cell = re.match(r"^     - (.*)$", line)
        if item:
            row = [item.group(1).strip()]
            rows.append(row)
        elif cell and row is not None:
            row.append(cell.group(1).strip())
        elif line.strip() and not line.startswith("   :") and row is not None \
                and not line.startswith("       "):
            in_table = False
    if not rows or not any("minimum input delay" in cell for cell in rows[0]):
        raise ValueError(f"{path}: no list table with a column 'minimum input delay' in the section")
    header = rows[0]
    column = [i for i, cell in enumerate(header) if cell == "minimum input delay"]
    if len(column) != 1:
        raise ValueError(f"{path}: the column 'minimum input delay' is not found once in {header}")
    delays = {}
    for row in rows[1:]:
        if len(row) != len(header):
            raise ValueError(f"{path}: row {row} has {len(row)} cells, the header {len(header)}")
        group = re.fullmatch(r"``([A-Za-z_]+\*?)``", row[0])
        value = re.fullmatch(r"(\d+(?:\.\d+)?) ps", row[column[0]])
        if not group or not value:
            raise ValueError(f"{path}: cannot read the row {row}")
        delays[group.group(1).rstrip("*")] = float(value.group(1))
        NAMES[group.group(1).rstrip("*")] = group.group(1)
    return delays


def sdc_delays(path):
    """{group: delay in ps} from the set_input_delay -min lines of an SDC file."""
    delays = {}
    for line in open(path):
        if "set_input_delay" not in line or "-min" not in line:
            continue
        match = re.search(r"-min\s+(\d+(?:\.\d+)?)\s+\[get_ports\s+\{?([A-Za-z_]+\*?)\}?\]", line)
        if not match:
            raise ValueError(f"{path}: cannot read '{line.strip()}'")
        delays[match.group(2).rstrip("*")] = float(match.group(1))
        NAMES.setdefault(match.group(2).rstrip("*"), match.group(2))
    if not delays:
        raise ValueError(f"{path}: no set_input_delay -min")
    return delays


def main(argv):
    if len(argv) < 3:
        print(__doc__)
        return 2
    try:
        table = table_delays(argv[1])
        sdcs = {path: sdc_delays(path) for path in argv[2:]}
    except (OSError, ValueError) as error:
        return fail(str(error))
    failed = 0
    for path, delays in sdcs.items():
        for group, delay in sorted(table.items()):
            if group not in delays:
                failed += fail(f"{NAMES[group]} has {delay:g} ps in the manual and no minimum delay in {path}")
            elif delays[group] != delay:
                failed += fail(f"{NAMES[group]} has {delay:g} ps in the manual and {delays[group]:g} ps in {path}")
        for group, delay in sorted(delays.items()):
            if delay > 0 and group not in table:
                failed += fail(f"{NAMES[group]} has {delay:g} ps in {path} and no row in the manual")
    if failed:
        return 1
    groups = ", ".join(f"{NAMES[group]} {delay:g}" for group, delay in sorted(table.items()))
    print(f"PASS budgets manual: minimum input delays ({groups} ps) as in {len(sdcs)} SDC files")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
