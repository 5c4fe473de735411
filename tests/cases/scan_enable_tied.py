#!/usr/bin/env python3
# ties the scan enable of one flop in the middle of the netlist low, so that its chain captures
# functional data instead of shifting
import re
import sys

source, copy = sys.argv[1:3]
text = open(source).read()
flops = [match for match in re.finditer(r"\bSDFHx\d_ASAP7_75t_\w+\s+\S+\s*\((.*?)\);", text, re.S)]
if not flops:
    sys.exit(f"{source} holds no scan flop")
flop = flops[len(flops) // 2]
body = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", flop.group(1), count=1)
open(copy, "w").write(text[:flop.start(1)] + body + text[flop.end(1):])
