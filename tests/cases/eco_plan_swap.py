import sys

source, target = sys.argv[1:3]
lines = open(source).read().split("\n")
joined = [number for number, line in enumerate(lines)
          if line.split()[:1] in (["connect"], ["rewire"]) and line.split()[3] == "routed"]
for first in joined:
    for second in joined:
        one, other = lines[first].split(), lines[second].split()
        if one[1] != other[1] and one[4] != other[4]:
            one[4], other[4] = other[4], one[4]
            lines[first], lines[second] = " ".join(one), " ".join(other)
            open(target, "w").write("\n".join(lines))
            sys.exit(0)
sys.exit("the plan joins no two cells to different existing nets, so the case cannot run")
