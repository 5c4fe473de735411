import re
import sys

# u_bank1 moved 48 nm east, one pitch of the M5 tracks that its pins stand on
source, target = sys.argv[1:3]
pattern = re.compile(r"^(\s*- u_bank1 kvsu_bank \+ \w+ \( )(-?\d+)( -?\d+ \).*)$")
moved = 0
with open(source) as lines, open(target, "w") as out:
    for line in lines:
        match = pattern.match(line)
        if match:
            line = f"{match.group(1)}{int(match.group(2)) + 48}{match.group(3)}\n"
            moved += 1
        out.write(line)
if moved != 1:
    sys.exit(f"u_bank1 was found {moved} times in {source}")
