#!/usr/bin/env python3
# drives the chip enable of one macro from scan_en, so that shifting reads the macro
import re
import sys

source, copy = sys.argv[1:3]
text = open(source).read()
macro = re.search(r"\bfakeram_\w+\s+\S+\s*\((.*?)\);", text, re.S)
if not macro:
    sys.exit(f"{source} holds no macro")
body = re.sub(r"\.ce_in\([^)]*\)", ".ce_in(scan_en)", macro.group(1), count=1)
open(copy, "w").write(text[:macro.start(1)] + body + text[macro.end(1):])
