#!/usr/bin/env python3
import pathlib
import re
import sys

kit = pathlib.Path(sys.argv[1])
output = pathlib.Path(sys.argv[2])

# the kit models its RVT cells only; each LVT and SLVT cell has the same function, so it gets a copy of
# its RVT twin under its own name, without the primitives, which the RVT files already define
sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v")) + [kit / "empty.v"]
primitive = re.compile(r"^primitive\b.*?^endprimitive\b", re.S | re.M)
copies = []
for source in sources:
    text = primitive.sub("", source.read_text())
    for flavour in ("L", "SL"):
        copies.append(re.sub(r"\b(\w+_ASAP7_75t_)R\b", rf"\g<1>{flavour}", text))

output.parent.mkdir(parents=True, exist_ok=True)
output.write_text("\n".join(copies))
files = [str(source) for source in sources] + [str(output)]
output.with_suffix(".f").write_text("\n".join(files) + "\n")
