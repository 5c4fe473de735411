include = ["signoff/kvsu_1250.limits.toml", "signoff/kvsu.bumps.toml"]
design = "designs/kvsu_1250.json"

related_clocks = [["clk", "axi_clk"]]

# the layout runs that sign-off reads: make passes RUN and BANK_RUN, base unless given
[vars]
run = "base"
bank_run = "base"

[files]
synth = "build/flow/kvsu_1250/$run/synth/kvsu.v"
def = "build/flow/kvsu_1250/$run/results/6_final.def"
gds = "build/flow/kvsu_1250/$run/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kvsu/func.sdc"]
vars = { CORE_PERIOD = "800" }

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
# the grade's partition: its layout, views and sign-off run (for its power and the levels check)
lef = "build/flow/kvsu_bank_1250/$bank_run/views/kvsu_bank.lef"
gds = "build/flow/kvsu_bank_1250/$bank_run/results/6_final.gds"
report = "build/signoff/kvsu_bank_1250/report.json"
lib = { slow = "build/flow/kvsu_bank_1250/$bank_run/views/kvsu_bank_slow.lib", typical = "build/flow/kvsu_bank_1250/$bank_run/views/kvsu_bank_typical.lib", fast = "build/flow/kvsu_bank_1250/$bank_run/views/kvsu_bank_fast.lib" }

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
