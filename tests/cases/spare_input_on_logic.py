#!/usr/bin/env python3
# moves the A input of one NAND2x1 spare from its tie net onto a logic net, as a wrong hand edit
# would leave it
import re
import sys

source, copy = sys.argv[1:3]
text = open(source).read()
spares = sorted(set(re.findall(r"^    - (spare_\d+_\d+_NAND2x1_\d+) ", text, re.M)))
if not spares:
    sys.exit(f"{source} holds no NAND2x1 spare")
spare = spares[len(spares) // 2]
pin = f"( {spare} A )"
tie = re.search(r"^    - (spare_\d+_\d+_tie_low_\d+) [^;]*?" + re.escape(pin), text, re.M | re.S)
if not tie:
    sys.exit(f"{spare}/A is not on a tie net in {source}")
logic = re.search(r"^    - (_\d+_) \( \S+ \S+ \)", text, re.M)
if not logic:
    sys.exit(f"{source} holds no logic net")
start = tie.end() - len(pin)
text = text[:start] + text[tie.end():]
text = text[:logic.end(1)] + f" {pin}" + text[logic.end(1):]
open(copy, "w").write(text)
print(f"{spare}/A moved from {tie.group(1)} to {logic.group(1)}")
