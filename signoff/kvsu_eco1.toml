include = ["signoff/kvsu.limits.toml", "signoff/kvsu.bumps.toml"]
design = "designs/kvsu_eco1.json"

related_clocks = [["clk", "axi_clk"]]

# the layout runs that the ECO starts from: make passes RUN and BANK_RUN, base unless given
[vars]
run = "base"
bank_run = "base"

# the ECO's own synthesis of the patched RTL, and its layout
[files]
synth = "build/eco1/synth/kvsu.v"
def = "build/eco1/results/6_final.def"
gds = "build/eco1/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kvsu/func.sdc"]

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

# The start is release 1.1's routed top as make rebuilds it; the ECO checks its checksum before it
# begins (eco/release-1.1.sha256). The layers above the signal layers, which carry the supply, are
# held.
[frozen]
start = "build/flow/kvsu/$run/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["V7", "M8", "V8", "M9"]
except = [
  # the register that the patch adds, one more sink on a leaf of the clk tree
  "u_errors.clear_seen$_DFF_P_",
  # the clear gates of the twelve counters, which the patch replaces
  "_19664_", "_19713_", "_19766_", "_19820_", "_19872_", "_19923_", "_19975_", "_20028_",
  "_20080_", "_20132_", "_20183_", "_20237_",
  # the buffers on the inputs of those gates, left without loads
  "hold15674", "hold15679", "hold15683", "hold15686", "hold15689", "hold15704", "hold15720",
  "hold15759", "hold15854", "hold15871", "hold15880", "hold15887", "hold15889", "hold15910",
  "hold15922", "load_slew12848",
]
reason = "u_errors.clear_seen$_DFF_P_ is the register that the patch adds, a new sink of the clk tree; the twelve AND2 cells and sixteen buffers are the old clear gates of the error counters and the buffers on their inputs (fifteen hold buffers and a slew buffer), which the patch removes"

# The ECO's own targets, from the patch's count (reports/patch.rpt of the ECO): 41 cells added (40
# gates and the register), 28 removed, no start cell resized or moved, and 75 nets whose pins change.
# Fill cells and decaps, which the ECO clears around the new cells and places again, are not counted.
[[goal]]
figure = "cells_added"
max = 93     # 41, and four buffers on each of the 13 paths of the new logic should repair have to mend them

[[goal]]
figure = "cells_removed"
max = 28     # 28; any other removed start cell would have to be named in the frozen table

[[goal]]
figure = "cells_resized"
max = 13     # none in the patch; one driver on each of the 13 paths where repair mends a margin

[[goal]]
figure = "cells_moved"
max = 0      # every start cell is locked while the new cells are placed and repaired

[[goal]]
figure = "nets_rerouted"
max = 150    # 75 nets whose pins change, and as many neighbours that the router may move
