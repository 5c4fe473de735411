import json
import sys


def quote(name):
    if any(char in name for char in "{}"):
        sys.exit("FAIL eco differences: a name holds a brace: %s" % name)
    return "{%s}" % name


def main(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        sys.exit("FAIL eco differences: no report to read: %s" % error)
    diagnosis = report.get("diagnosis")
    if not isinstance(diagnosis, dict) or "failing" not in diagnosis:
        sys.exit("FAIL eco differences: the report %s has no diagnosis of differing points (verdict %s)" % (path, report.get("verdict")))
    # one line a differing register: its name, the golden netlist's value of its next state, then
    # pairs of a source (register:NAME for a register's output, port:NAME for an input port) and
    # its value, all in the polarity of the register's output pin as the report states them
    lines = []
    for point in diagnosis["failing"]:
        golden = point.get("golden", "")
        if not golden.endswith(":data") or len(point.get("values", [])) != 2:
            sys.exit("FAIL eco differences: a differing point that is no register's next state: %s" % golden)
        register = golden[:-len(":data")]
        fields = [quote(register), str(int(point["values"][0]))]
        for leaf, value in sorted(point.get("leaves", {}).items()):
            if leaf.endswith(":q"):
                fields += [quote("register:" + leaf[:-2]), str(int(value))]
            elif ":" in leaf or "/" in leaf:
                sys.exit("FAIL eco differences: a source that is neither a register's state nor a port: %s" % leaf)
            else:
                fields += [quote("port:" + leaf), str(int(value))]
        lines.append(" ".join(fields))
    if not lines:
        sys.exit("FAIL eco differences: the report %s names no differing point (verdict %s)" % (path, report.get("verdict")))
    print("\n".join(lines))


if __name__ == "__main__":
    main(sys.argv[1])
