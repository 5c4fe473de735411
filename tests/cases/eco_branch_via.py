import re
import sys


def nets_section(text):
    start = re.search(r"^NETS \d+ ;$", text, re.M)
    end = re.search(r"^END NETS$", text, re.M)
    if not start or not end:
        sys.exit("a layout without a NETS section, so the case cannot run")
    return start.end(), end.start()

routed, pruned, log, target = sys.argv[1:5]
branch = owner = None
for line in open(log):
    match = re.match(r"^(branch_\d+): (\S+) from ", line)
    if match:
        branch, owner = match.groups()
        break
if not branch:
    sys.exit("the route made no branch, so the case cannot run")
text = open(pruned).read()
first, last = nets_section(text)
entry = re.search(r"\n\s*- %s .*?;\n" % re.escape(owner), text[first:last], re.S)
landing = entry and re.search(r"M1 \( (\d+) (\d+) \) VIA12", entry.group(0))
if not landing:
    sys.exit(f"net {owner} keeps no V1 landing, so the case cannot run")
x, y = int(landing.group(1)), int(landing.group(2))
text = open(routed).read()
first, last = nets_section(text)
pattern = re.compile(r"(\n\s*- %s .*?)( ;\n)" % re.escape(branch), re.S)
nets = text[first:last]
if not pattern.search(nets):
    sys.exit(f"{branch} is not in the routed layout's nets, so the case cannot run")
nets = pattern.sub(lambda match: f"{match.group(1)}\n      NEW M1 ( {x + 18} {y} ) VIA12{match.group(2)}", nets, count=1)
open(target, "w").write(text[:first] + nets + text[last:])
