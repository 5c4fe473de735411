import re
import sys


def remove_ports(text, top, ports):
    start = re.search(r"^module\s+%s\s*\(" % re.escape(top), text, re.M)
    if not start:
        sys.exit("no module %s" % top)
    end = text.index(");", start.end())
    names = [name.strip() for name in text[start.end():end].split(",") if name.strip()]
    kept = [name for name in names if name not in ports]
    header = "module %s (%s);" % (top, ",\n    ".join(kept))
    body_end = text.index("endmodule", end)
    body = text[end + 2:body_end]
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", body,
                              flags=re.M)
        if count != 1:
            sys.exit("output %s not declared once in %s" % (port, top))
    return text[:start.start()] + header + body + text[body_end:]


if __name__ == "__main__":
    source, target, top = sys.argv[1:4]
    with open(source) as stream:
        text = stream.read()
    with open(target, "w") as stream:
        stream.write(remove_ports(text, top, sys.argv[4:]))
