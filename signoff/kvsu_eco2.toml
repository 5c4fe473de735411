include = ["signoff/kvsu.limits.toml", "signoff/kvsu.bumps.toml"]
design = "designs/kvsu_eco2.json"

related_clocks = [["clk", "axi_clk"]]

# the layout runs that the ECO starts from: make passes RUN and BANK_RUN, base unless given
[vars]
run = "base"
bank_run = "base"

# the patched RTL's synthesis, and the ECO's layout
[files]
synth = "build/eco2/synth/kvsu.v"
def = "build/eco2/results/6_final.def"
gds = "build/eco2/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kvsu/func.sdc"]
vars = { CORE_PERIOD = "888.9" }

[[mode]]
name = "shift"
sdc = ["constraints/kvsu/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.sv"]

[[macro]]
name = "kvsu_bank"
lef = "build/flow/kvsu_bank/$bank_run/views/kvsu_bank.lef"
gds = "build/flow/kvsu_bank/$bank_run/results/6_final.gds"
lib = { slow = "build/flow/kvsu_bank/$bank_run/views/kvsu_bank_slow.lib", typical = "build/flow/kvsu_bank/$bank_run/views/kvsu_bank_typical.lib", fast = "build/flow/kvsu_bank/$bank_run/views/kvsu_bank_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous pins, each into a two-flop synchronizer of its own clock"

# In shift the scan enable is now free, so the resets' paths are traced in that mode too; they keep
# the same synchronizers there, and both resets are applied after shift.
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "in shift mode both resets still enter their two-flop synchronizers; the interface manual applies them after shift, before functional use"

# inputs that the interface manual has the block ignore: the reserved command bits, the byte
# offset of AXI addresses, the protection types and the write strobes
[[allow]]
what = "unread_input"
names = ["cmd_data[8]", "cmd_data[9]", "cmd_data[10]", "cmd_data[11]", "s_axi_awaddr[0]", "s_axi_awaddr[1]",
  "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot", "s_axi_wstrb"]
reason = "the interface manual ignores these bits: command bits [11:8] are reserved, address bits [1:0] are ignored, and the protection types and write strobes are accepted and ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement"

# The start is the release's routed top, whose checksum the ECO checks before it begins
# (eco/start.sha256). The ECO changes wires and vias on M2 to M4 alone; every layer from V4 up is held.
[frozen]
start = "build/flow/kvsu/$run/results/6_final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only change on spares: no cell is added, moved, removed or resized, and the new wires run on M2 to M4 with their vias V1 to V3"

# The ECO's own targets: no cell added, removed, moved or resized, and no more nets routed again than
# the plan and its route give: 41 nets whose pins change and 76 neighbours that the router moved on
# M2 to M4 (reports/masks.rpt of the ECO, run eco2-3, which the release repeats).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 117
