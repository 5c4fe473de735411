#!/usr/bin/env python3
# takes the reset off the AXI write response valid, so that it stays unknown after reset
import sys

source, copy = sys.argv[1:3]
text = open(source).read()
reset = "      s_axi_bvalid <= 1'b0;\n      s_axi_bresp <= OKAY;\n"
if text.count(reset) != 1:
    sys.exit(f"{source} no longer resets s_axi_bvalid as this case expects")
open(copy, "w").write(text.replace(reset, "      s_axi_bresp <= OKAY;\n"))
