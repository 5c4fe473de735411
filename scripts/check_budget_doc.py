#!/usr/bin/env python3
"""usage: check_budget_doc.py BUDGETS_RST SDC [SDC ...]"""
import re
import sys


NAMES = {}


def fail(message):
    print(f"FAIL budgets manual: {message}")
    return 1


def table_delays(path):
    """{period in ps: {group: delay in ps}} from the list table of the section Minimum input delays,
    one column 'minimum input delay, F GHz' for each grade."""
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
            if rows and any(cell.startswith("minimum input delay") for cell in rows[0]):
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
    if not rows or not any(cell.startswith("minimum input delay") for cell in rows[0]):
        raise ValueError(f"{path}: no list table with a column 'minimum input delay, F GHz' in the section")
    header = rows[0]
    columns = {}
    for index, cell in enumerate(header):
        if not cell.startswith("minimum input delay"):
            continue
        grade = re.fullmatch(r"minimum input delay, (\d+(?:\.\d+)?) GHz", cell)
        if not grade:
            raise ValueError(f"{path}: the column '{cell}' names no grade ('minimum input delay, F GHz')")
        columns[round(1000.0 / float(grade.group(1)), 1)] = index
    delays = {period: {} for period in columns}
    for row in rows[1:]:
        if len(row) != len(header):
            raise ValueError(f"{path}: row {row} has {len(row)} cells, the header {len(header)}")
        group = re.fullmatch(r"``([A-Za-z_]+\*?)``", row[0])
        if not group:
            raise ValueError(f"{path}: cannot read the row {row}")
        for period, index in columns.items():
            value = re.fullmatch(r"(\d+(?:\.\d+)?) ps", row[index])
            if not value:
                raise ValueError(f"{path}: cannot read the row {row}")
            delays[period][group.group(1).rstrip("*")] = float(value.group(1))
        NAMES[group.group(1).rstrip("*")] = group.group(1)
    return delays


def sdc_delays(path):
    """{period in ps: {group: delay in ps}} from the table of minimum input delays of an SDC file,
    one line 'PERIOD {PORTS DELAY ...}' for each grade."""
    delays = {}
    text = open(path).read()
    table = re.search(r"set minimum_inputs \[dict get \{\n(.*?)\n\} \$::env\(CORE_PERIOD\)\]", text, re.S)
    if not table:
        raise ValueError(f"{path}: no table 'set minimum_inputs [dict get {{...}} $::env(CORE_PERIOD)]'")
    for line in table.group(1).splitlines():
        entry = re.fullmatch(r"\s*(\d+(?:\.\d+)?) \{(.*)\}\s*", line)
        if not entry:
            raise ValueError(f"{path}: cannot read '{line.strip()}'")
        words = entry.group(2).split()
        if len(words) % 2:
            raise ValueError(f"{path}: '{line.strip()}' does not pair ports with delays")
        grade = {}
        for ports, delay in zip(words[0::2], words[1::2]):
            if not re.fullmatch(r"[A-Za-z_]+\*?", ports) or not re.fullmatch(r"\d+(?:\.\d+)?", delay):
                raise ValueError(f"{path}: cannot read '{ports} {delay}' in '{line.strip()}'")
            grade[ports.rstrip("*")] = float(delay)
            NAMES.setdefault(ports.rstrip("*"), ports)
        delays[round(float(entry.group(1)), 1)] = grade
    if re.search(r"set_input_delay[^\n]*-min\s+\d", text.replace("-min 0 ", "")):
        raise ValueError(f"{path}: a minimum input delay stands outside the table")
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
    for path, grades in sdcs.items():
        for period in sorted(set(table) | set(grades)):
            if period not in table:
                failed += fail(f"{path} has minimum delays for a period of {period:g} ps, and the manual no column")
                continue
            if period not in grades:
                failed += fail(f"the manual has a column for a period of {period:g} ps, and {path} no line")
                continue
            delays = grades[period]
            for group, delay in sorted(table[period].items()):
                if group not in delays:
                    failed += fail(f"{NAMES[group]} has {delay:g} ps in the manual at {period:g} ps and no minimum delay in {path}")
                elif delays[group] != delay:
                    failed += fail(f"{NAMES[group]} has {delay:g} ps in the manual at {period:g} ps and {delays[group]:g} ps in {path}")
            for group, delay in sorted(delays.items()):
                if delay > 0 and group not in table[period]:
                    failed += fail(f"{NAMES[group]} has {delay:g} ps in {path} at {period:g} ps and no row in the manual")
    if failed:
        return 1
    for period in sorted(table, reverse=True):
        groups = ", ".join(f"{NAMES[group]} {delay:g}" for group, delay in sorted(table[period].items()))
        print(f"PASS budgets manual: minimum input delays at {period:g} ps ({groups} ps) as in {len(sdcs)} SDC files")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
