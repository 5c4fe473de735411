#!/usr/bin/env python3
# takes every spare of one kind west of a line (in um) out of the layout, with its connections
import re
import sys

source, copy, kind, limit = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = open(source).read()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
placed = re.compile(r"^    - (spare_\d+_\d+_" + re.escape(kind) + r"_\d+) \S+ \+ PLACED \( (-?\d+) -?\d+ \) \S+ ;\n", re.M)
removed = [match.group(1) for match in placed.finditer(text) if int(match.group(2)) / units < limit]
if not removed:
    sys.exit(f"{source} holds no {kind} spare west of {limit} um")
names = set(removed)
text = placed.sub(lambda match: "" if match.group(1) in names else match.group(0), text)
count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
text = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count - len(removed)} ;", text, count=1, flags=re.M)
text = re.sub(r" \( (spare_\w+) \w+ \)", lambda match: "" if match.group(1) in names else match.group(0), text)
open(copy, "w").write(text)
print(f"{len(removed)} {kind} spares removed west of {limit} um")
