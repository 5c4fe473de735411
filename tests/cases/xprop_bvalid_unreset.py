#!/usr/bin/env python3
# takes the reset off the AXI write response valid, so that it stays unknown after reset
import sys

source, copy = sys.argv[1:3]
text = open(source).read()
reset = "    if (!response_rst_n || !rst_n) begin\n      s_axi_bvalid <= 1'b0;\n    end else if (b_handshake) begin\n"
if text.count(reset) != 1:
    sys.exit(f"{source} no longer resets s_axi_bvalid as this case expects")
open(copy, "w").write(text.replace(reset, "    if (b_handshake) begin\n"))
