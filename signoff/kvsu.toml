include = "signoff/kvsu.limits.toml"
design = "designs/kvsu.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/kvsu/base/synth/kvsu.v"
def = "build/flow/kvsu/base/results/6_final.def"
gds = "build/flow/kvsu/base/results/6_final.gds"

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
lef = "build/flow/kvsu_bank/base/views/kvsu_bank.lef"
gds = "build/flow/kvsu_bank/base/results/6_final.gds"
lib = { slow = "build/flow/kvsu_bank/base/views/kvsu_bank_slow.lib", typical = "build/flow/kvsu_bank/base/views/kvsu_bank_typical.lib", fast = "build/flow/kvsu_bank/base/views/kvsu_bank_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous pins, each into a two-flop synchronizer of its own clock"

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

# Bump sites of the integration notes, each a 16 um pad over two M9 straps of its net: five
# points on each strap under the pad, every 3.456 um, stand for the pad's contact.
[power]
sources.VDD = [
  ["M9", 19.44, 16.848], ["M9", 19.44, 20.304], ["M9", 19.44, 23.76], ["M9", 19.44, 27.216], ["M9", 19.44, 30.672], ["M9", 28.08, 16.848], ["M9", 28.08, 20.304], ["M9", 28.08, 23.76], ["M9", 28.08, 27.216], ["M9", 28.08, 30.672],
  ["M9", 62.64, 16.848], ["M9", 62.64, 20.304], ["M9", 62.64, 23.76], ["M9", 62.64, 27.216], ["M9", 62.64, 30.672], ["M9", 71.28, 16.848], ["M9", 71.28, 20.304], ["M9", 71.28, 23.76], ["M9", 71.28, 27.216], ["M9", 71.28, 30.672],
  ["M9", 105.84, 16.848], ["M9", 105.84, 20.304], ["M9", 105.84, 23.76], ["M9", 105.84, 27.216], ["M9", 105.84, 30.672], ["M9", 114.48, 16.848], ["M9", 114.48, 20.304], ["M9", 114.48, 23.76], ["M9", 114.48, 27.216], ["M9", 114.48, 30.672],
  ["M9", 149.04, 16.848], ["M9", 149.04, 20.304], ["M9", 149.04, 23.76], ["M9", 149.04, 27.216], ["M9", 149.04, 30.672], ["M9", 157.68, 16.848], ["M9", 157.68, 20.304], ["M9", 157.68, 23.76], ["M9", 157.68, 27.216], ["M9", 157.68, 30.672],
  ["M9", 192.24, 16.848], ["M9", 192.24, 20.304], ["M9", 192.24, 23.76], ["M9", 192.24, 27.216], ["M9", 192.24, 30.672], ["M9", 200.88, 16.848], ["M9", 200.88, 20.304], ["M9", 200.88, 23.76], ["M9", 200.88, 27.216], ["M9", 200.88, 30.672],
  ["M9", 235.44, 16.848], ["M9", 235.44, 20.304], ["M9", 235.44, 23.76], ["M9", 235.44, 27.216], ["M9", 235.44, 30.672], ["M9", 244.08, 16.848], ["M9", 244.08, 20.304], ["M9", 244.08, 23.76], ["M9", 244.08, 27.216], ["M9", 244.08, 30.672],
  ["M9", 278.64, 16.848], ["M9", 278.64, 20.304], ["M9", 278.64, 23.76], ["M9", 278.64, 27.216], ["M9", 278.64, 30.672], ["M9", 287.28, 16.848], ["M9", 287.28, 20.304], ["M9", 287.28, 23.76], ["M9", 287.28, 27.216], ["M9", 287.28, 30.672],
  ["M9", 321.84, 16.848], ["M9", 321.84, 20.304], ["M9", 321.84, 23.76], ["M9", 321.84, 27.216], ["M9", 321.84, 30.672], ["M9", 330.48, 16.848], ["M9", 330.48, 20.304], ["M9", 330.48, 23.76], ["M9", 330.48, 27.216], ["M9", 330.48, 30.672],
  ["M9", 365.04, 16.848], ["M9", 365.04, 20.304], ["M9", 365.04, 23.76], ["M9", 365.04, 27.216], ["M9", 365.04, 30.672], ["M9", 373.68, 16.848], ["M9", 373.68, 20.304], ["M9", 373.68, 23.76], ["M9", 373.68, 27.216], ["M9", 373.68, 30.672],
  ["M9", 408.24, 16.848], ["M9", 408.24, 20.304], ["M9", 408.24, 23.76], ["M9", 408.24, 27.216], ["M9", 408.24, 30.672], ["M9", 416.88, 16.848], ["M9", 416.88, 20.304], ["M9", 416.88, 23.76], ["M9", 416.88, 27.216], ["M9", 416.88, 30.672],
  ["M9", 19.44, 60.048], ["M9", 19.44, 63.504], ["M9", 19.44, 66.96], ["M9", 19.44, 70.416], ["M9", 19.44, 73.872], ["M9", 28.08, 60.048], ["M9", 28.08, 63.504], ["M9", 28.08, 66.96], ["M9", 28.08, 70.416], ["M9", 28.08, 73.872],
  ["M9", 62.64, 60.048], ["M9", 62.64, 63.504], ["M9", 62.64, 66.96], ["M9", 62.64, 70.416], ["M9", 62.64, 73.872], ["M9", 71.28, 60.048], ["M9", 71.28, 63.504], ["M9", 71.28, 66.96], ["M9", 71.28, 70.416], ["M9", 71.28, 73.872],
  ["M9", 105.84, 60.048], ["M9", 105.84, 63.504], ["M9", 105.84, 66.96], ["M9", 105.84, 70.416], ["M9", 105.84, 73.872], ["M9", 114.48, 60.048], ["M9", 114.48, 63.504], ["M9", 114.48, 66.96], ["M9", 114.48, 70.416], ["M9", 114.48, 73.872],
  ["M9", 149.04, 60.048], ["M9", 149.04, 63.504], ["M9", 149.04, 66.96], ["M9", 149.04, 70.416], ["M9", 149.04, 73.872], ["M9", 157.68, 60.048], ["M9", 157.68, 63.504], ["M9", 157.68, 66.96], ["M9", 157.68, 70.416], ["M9", 157.68, 73.872],
  ["M9", 192.24, 60.048], ["M9", 192.24, 63.504], ["M9", 192.24, 66.96], ["M9", 192.24, 70.416], ["M9", 192.24, 73.872], ["M9", 200.88, 60.048], ["M9", 200.88, 63.504], ["M9", 200.88, 66.96], ["M9", 200.88, 70.416], ["M9", 200.88, 73.872],
  ["M9", 235.44, 60.048], ["M9", 235.44, 63.504], ["M9", 235.44, 66.96], ["M9", 235.44, 70.416], ["M9", 235.44, 73.872], ["M9", 244.08, 60.048], ["M9", 244.08, 63.504], ["M9", 244.08, 66.96], ["M9", 244.08, 70.416], ["M9", 244.08, 73.872],
  ["M9", 278.64, 60.048], ["M9", 278.64, 63.504], ["M9", 278.64, 66.96], ["M9", 278.64, 70.416], ["M9", 278.64, 73.872], ["M9", 287.28, 60.048], ["M9", 287.28, 63.504], ["M9", 287.28, 66.96], ["M9", 287.28, 70.416], ["M9", 287.28, 73.872],
  ["M9", 321.84, 60.048], ["M9", 321.84, 63.504], ["M9", 321.84, 66.96], ["M9", 321.84, 70.416], ["M9", 321.84, 73.872], ["M9", 330.48, 60.048], ["M9", 330.48, 63.504], ["M9", 330.48, 66.96], ["M9", 330.48, 70.416], ["M9", 330.48, 73.872],
  ["M9", 365.04, 60.048], ["M9", 365.04, 63.504], ["M9", 365.04, 66.96], ["M9", 365.04, 70.416], ["M9", 365.04, 73.872], ["M9", 373.68, 60.048], ["M9", 373.68, 63.504], ["M9", 373.68, 66.96], ["M9", 373.68, 70.416], ["M9", 373.68, 73.872],
  ["M9", 408.24, 60.048], ["M9", 408.24, 63.504], ["M9", 408.24, 66.96], ["M9", 408.24, 70.416], ["M9", 408.24, 73.872], ["M9", 416.88, 60.048], ["M9", 416.88, 63.504], ["M9", 416.88, 66.96], ["M9", 416.88, 70.416], ["M9", 416.88, 73.872],
  ["M9", 19.44, 103.248], ["M9", 19.44, 106.704], ["M9", 19.44, 110.16], ["M9", 19.44, 113.616], ["M9", 19.44, 117.072], ["M9", 28.08, 103.248], ["M9", 28.08, 106.704], ["M9", 28.08, 110.16], ["M9", 28.08, 113.616], ["M9", 28.08, 117.072],
  ["M9", 62.64, 103.248], ["M9", 62.64, 106.704], ["M9", 62.64, 110.16], ["M9", 62.64, 113.616], ["M9", 62.64, 117.072], ["M9", 71.28, 103.248], ["M9", 71.28, 106.704], ["M9", 71.28, 110.16], ["M9", 71.28, 113.616], ["M9", 71.28, 117.072],
  ["M9", 105.84, 103.248], ["M9", 105.84, 106.704], ["M9", 105.84, 110.16], ["M9", 105.84, 113.616], ["M9", 105.84, 117.072], ["M9", 114.48, 103.248], ["M9", 114.48, 106.704], ["M9", 114.48, 110.16], ["M9", 114.48, 113.616], ["M9", 114.48, 117.072],
  ["M9", 149.04, 103.248], ["M9", 149.04, 106.704], ["M9", 149.04, 110.16], ["M9", 149.04, 113.616], ["M9", 149.04, 117.072], ["M9", 157.68, 103.248], ["M9", 157.68, 106.704], ["M9", 157.68, 110.16], ["M9", 157.68, 113.616], ["M9", 157.68, 117.072],
  ["M9", 192.24, 103.248], ["M9", 192.24, 106.704], ["M9", 192.24, 110.16], ["M9", 192.24, 113.616], ["M9", 192.24, 117.072], ["M9", 200.88, 103.248], ["M9", 200.88, 106.704], ["M9", 200.88, 110.16], ["M9", 200.88, 113.616], ["M9", 200.88, 117.072],
  ["M9", 235.44, 103.248], ["M9", 235.44, 106.704], ["M9", 235.44, 110.16], ["M9", 235.44, 113.616], ["M9", 235.44, 117.072], ["M9", 244.08, 103.248], ["M9", 244.08, 106.704], ["M9", 244.08, 110.16], ["M9", 244.08, 113.616], ["M9", 244.08, 117.072],
  ["M9", 278.64, 103.248], ["M9", 278.64, 106.704], ["M9", 278.64, 110.16], ["M9", 278.64, 113.616], ["M9", 278.64, 117.072], ["M9", 287.28, 103.248], ["M9", 287.28, 106.704], ["M9", 287.28, 110.16], ["M9", 287.28, 113.616], ["M9", 287.28, 117.072],
  ["M9", 321.84, 103.248], ["M9", 321.84, 106.704], ["M9", 321.84, 110.16], ["M9", 321.84, 113.616], ["M9", 321.84, 117.072], ["M9", 330.48, 103.248], ["M9", 330.48, 106.704], ["M9", 330.48, 110.16], ["M9", 330.48, 113.616], ["M9", 330.48, 117.072],
  ["M9", 365.04, 103.248], ["M9", 365.04, 106.704], ["M9", 365.04, 110.16], ["M9", 365.04, 113.616], ["M9", 365.04, 117.072], ["M9", 373.68, 103.248], ["M9", 373.68, 106.704], ["M9", 373.68, 110.16], ["M9", 373.68, 113.616], ["M9", 373.68, 117.072],
  ["M9", 408.24, 103.248], ["M9", 408.24, 106.704], ["M9", 408.24, 110.16], ["M9", 408.24, 113.616], ["M9", 408.24, 117.072], ["M9", 416.88, 103.248], ["M9", 416.88, 106.704], ["M9", 416.88, 110.16], ["M9", 416.88, 113.616], ["M9", 416.88, 117.072],
  ["M9", 19.44, 146.448], ["M9", 19.44, 149.904], ["M9", 19.44, 153.36], ["M9", 19.44, 156.816], ["M9", 19.44, 160.272], ["M9", 28.08, 146.448], ["M9", 28.08, 149.904], ["M9", 28.08, 153.36], ["M9", 28.08, 156.816], ["M9", 28.08, 160.272],
  ["M9", 62.64, 146.448], ["M9", 62.64, 149.904], ["M9", 62.64, 153.36], ["M9", 62.64, 156.816], ["M9", 62.64, 160.272], ["M9", 71.28, 146.448], ["M9", 71.28, 149.904], ["M9", 71.28, 153.36], ["M9", 71.28, 156.816], ["M9", 71.28, 160.272],
  ["M9", 105.84, 146.448], ["M9", 105.84, 149.904], ["M9", 105.84, 153.36], ["M9", 105.84, 156.816], ["M9", 105.84, 160.272], ["M9", 114.48, 146.448], ["M9", 114.48, 149.904], ["M9", 114.48, 153.36], ["M9", 114.48, 156.816], ["M9", 114.48, 160.272],
  ["M9", 149.04, 146.448], ["M9", 149.04, 149.904], ["M9", 149.04, 153.36], ["M9", 149.04, 156.816], ["M9", 149.04, 160.272], ["M9", 157.68, 146.448], ["M9", 157.68, 149.904], ["M9", 157.68, 153.36], ["M9", 157.68, 156.816], ["M9", 157.68, 160.272],
  ["M9", 192.24, 146.448], ["M9", 192.24, 149.904], ["M9", 192.24, 153.36], ["M9", 192.24, 156.816], ["M9", 192.24, 160.272], ["M9", 200.88, 146.448], ["M9", 200.88, 149.904], ["M9", 200.88, 153.36], ["M9", 200.88, 156.816], ["M9", 200.88, 160.272],
  ["M9", 235.44, 146.448], ["M9", 235.44, 149.904], ["M9", 235.44, 153.36], ["M9", 235.44, 156.816], ["M9", 235.44, 160.272], ["M9", 244.08, 146.448], ["M9", 244.08, 149.904], ["M9", 244.08, 153.36], ["M9", 244.08, 156.816], ["M9", 244.08, 160.272],
  ["M9", 278.64, 146.448], ["M9", 278.64, 149.904], ["M9", 278.64, 153.36], ["M9", 278.64, 156.816], ["M9", 278.64, 160.272], ["M9", 287.28, 146.448], ["M9", 287.28, 149.904], ["M9", 287.28, 153.36], ["M9", 287.28, 156.816], ["M9", 287.28, 160.272],
  ["M9", 321.84, 146.448], ["M9", 321.84, 149.904], ["M9", 321.84, 153.36], ["M9", 321.84, 156.816], ["M9", 321.84, 160.272], ["M9", 330.48, 146.448], ["M9", 330.48, 149.904], ["M9", 330.48, 153.36], ["M9", 330.48, 156.816], ["M9", 330.48, 160.272],
  ["M9", 365.04, 146.448], ["M9", 365.04, 149.904], ["M9", 365.04, 153.36], ["M9", 365.04, 156.816], ["M9", 365.04, 160.272], ["M9", 373.68, 146.448], ["M9", 373.68, 149.904], ["M9", 373.68, 153.36], ["M9", 373.68, 156.816], ["M9", 373.68, 160.272],
  ["M9", 408.24, 146.448], ["M9", 408.24, 149.904], ["M9", 408.24, 153.36], ["M9", 408.24, 156.816], ["M9", 408.24, 160.272], ["M9", 416.88, 146.448], ["M9", 416.88, 149.904], ["M9", 416.88, 153.36], ["M9", 416.88, 156.816], ["M9", 416.88, 160.272],
  ["M9", 19.44, 189.648], ["M9", 19.44, 193.104], ["M9", 19.44, 196.56], ["M9", 19.44, 200.016], ["M9", 19.44, 203.472], ["M9", 28.08, 189.648], ["M9", 28.08, 193.104], ["M9", 28.08, 196.56], ["M9", 28.08, 200.016], ["M9", 28.08, 203.472],
  ["M9", 62.64, 189.648], ["M9", 62.64, 193.104], ["M9", 62.64, 196.56], ["M9", 62.64, 200.016], ["M9", 62.64, 203.472], ["M9", 71.28, 189.648], ["M9", 71.28, 193.104], ["M9", 71.28, 196.56], ["M9", 71.28, 200.016], ["M9", 71.28, 203.472],
  ["M9", 105.84, 189.648], ["M9", 105.84, 193.104], ["M9", 105.84, 196.56], ["M9", 105.84, 200.016], ["M9", 105.84, 203.472], ["M9", 114.48, 189.648], ["M9", 114.48, 193.104], ["M9", 114.48, 196.56], ["M9", 114.48, 200.016], ["M9", 114.48, 203.472],
  ["M9", 149.04, 189.648], ["M9", 149.04, 193.104], ["M9", 149.04, 196.56], ["M9", 149.04, 200.016], ["M9", 149.04, 203.472], ["M9", 157.68, 189.648], ["M9", 157.68, 193.104], ["M9", 157.68, 196.56], ["M9", 157.68, 200.016], ["M9", 157.68, 203.472],
  ["M9", 192.24, 189.648], ["M9", 192.24, 193.104], ["M9", 192.24, 196.56], ["M9", 192.24, 200.016], ["M9", 192.24, 203.472], ["M9", 200.88, 189.648], ["M9", 200.88, 193.104], ["M9", 200.88, 196.56], ["M9", 200.88, 200.016], ["M9", 200.88, 203.472],
  ["M9", 235.44, 189.648], ["M9", 235.44, 193.104], ["M9", 235.44, 196.56], ["M9", 235.44, 200.016], ["M9", 235.44, 203.472], ["M9", 244.08, 189.648], ["M9", 244.08, 193.104], ["M9", 244.08, 196.56], ["M9", 244.08, 200.016], ["M9", 244.08, 203.472],
  ["M9", 278.64, 189.648], ["M9", 278.64, 193.104], ["M9", 278.64, 196.56], ["M9", 278.64, 200.016], ["M9", 278.64, 203.472], ["M9", 287.28, 189.648], ["M9", 287.28, 193.104], ["M9", 287.28, 196.56], ["M9", 287.28, 200.016], ["M9", 287.28, 203.472],
  ["M9", 321.84, 189.648], ["M9", 321.84, 193.104], ["M9", 321.84, 196.56], ["M9", 321.84, 200.016], ["M9", 321.84, 203.472], ["M9", 330.48, 189.648], ["M9", 330.48, 193.104], ["M9", 330.48, 196.56], ["M9", 330.48, 200.016], ["M9", 330.48, 203.472],
  ["M9", 365.04, 189.648], ["M9", 365.04, 193.104], ["M9", 365.04, 196.56], ["M9", 365.04, 200.016], ["M9", 365.04, 203.472], ["M9", 373.68, 189.648], ["M9", 373.68, 193.104], ["M9", 373.68, 196.56], ["M9", 373.68, 200.016], ["M9", 373.68, 203.472],
  ["M9", 408.24, 189.648], ["M9", 408.24, 193.104], ["M9", 408.24, 196.56], ["M9", 408.24, 200.016], ["M9", 408.24, 203.472], ["M9", 416.88, 189.648], ["M9", 416.88, 193.104], ["M9", 416.88, 196.56], ["M9", 416.88, 200.016], ["M9", 416.88, 203.472],
  ["M9", 19.44, 232.848], ["M9", 19.44, 236.304], ["M9", 19.44, 239.76], ["M9", 19.44, 243.216], ["M9", 19.44, 246.672], ["M9", 28.08, 232.848], ["M9", 28.08, 236.304], ["M9", 28.08, 239.76], ["M9", 28.08, 243.216], ["M9", 28.08, 246.672],
  ["M9", 62.64, 232.848], ["M9", 62.64, 236.304], ["M9", 62.64, 239.76], ["M9", 62.64, 243.216], ["M9", 62.64, 246.672], ["M9", 71.28, 232.848], ["M9", 71.28, 236.304], ["M9", 71.28, 239.76], ["M9", 71.28, 243.216], ["M9", 71.28, 246.672],
  ["M9", 105.84, 232.848], ["M9", 105.84, 236.304], ["M9", 105.84, 239.76], ["M9", 105.84, 243.216], ["M9", 105.84, 246.672], ["M9", 114.48, 232.848], ["M9", 114.48, 236.304], ["M9", 114.48, 239.76], ["M9", 114.48, 243.216], ["M9", 114.48, 246.672],
  ["M9", 149.04, 232.848], ["M9", 149.04, 236.304], ["M9", 149.04, 239.76], ["M9", 149.04, 243.216], ["M9", 149.04, 246.672], ["M9", 157.68, 232.848], ["M9", 157.68, 236.304], ["M9", 157.68, 239.76], ["M9", 157.68, 243.216], ["M9", 157.68, 246.672],
  ["M9", 192.24, 232.848], ["M9", 192.24, 236.304], ["M9", 192.24, 239.76], ["M9", 192.24, 243.216], ["M9", 192.24, 246.672], ["M9", 200.88, 232.848], ["M9", 200.88, 236.304], ["M9", 200.88, 239.76], ["M9", 200.88, 243.216], ["M9", 200.88, 246.672],
  ["M9", 235.44, 232.848], ["M9", 235.44, 236.304], ["M9", 235.44, 239.76], ["M9", 235.44, 243.216], ["M9", 235.44, 246.672], ["M9", 244.08, 232.848], ["M9", 244.08, 236.304], ["M9", 244.08, 239.76], ["M9", 244.08, 243.216], ["M9", 244.08, 246.672],
  ["M9", 278.64, 232.848], ["M9", 278.64, 236.304], ["M9", 278.64, 239.76], ["M9", 278.64, 243.216], ["M9", 278.64, 246.672], ["M9", 287.28, 232.848], ["M9", 287.28, 236.304], ["M9", 287.28, 239.76], ["M9", 287.28, 243.216], ["M9", 287.28, 246.672],
  ["M9", 321.84, 232.848], ["M9", 321.84, 236.304], ["M9", 321.84, 239.76], ["M9", 321.84, 243.216], ["M9", 321.84, 246.672], ["M9", 330.48, 232.848], ["M9", 330.48, 236.304], ["M9", 330.48, 239.76], ["M9", 330.48, 243.216], ["M9", 330.48, 246.672],
  ["M9", 365.04, 232.848], ["M9", 365.04, 236.304], ["M9", 365.04, 239.76], ["M9", 365.04, 243.216], ["M9", 365.04, 246.672], ["M9", 373.68, 232.848], ["M9", 373.68, 236.304], ["M9", 373.68, 239.76], ["M9", 373.68, 243.216], ["M9", 373.68, 246.672],
  ["M9", 408.24, 232.848], ["M9", 408.24, 236.304], ["M9", 408.24, 239.76], ["M9", 408.24, 243.216], ["M9", 408.24, 246.672], ["M9", 416.88, 232.848], ["M9", 416.88, 236.304], ["M9", 416.88, 239.76], ["M9", 416.88, 243.216], ["M9", 416.88, 246.672],
  ["M9", 19.44, 276.048], ["M9", 19.44, 279.504], ["M9", 19.44, 282.96], ["M9", 19.44, 286.416], ["M9", 19.44, 289.872], ["M9", 28.08, 276.048], ["M9", 28.08, 279.504], ["M9", 28.08, 282.96], ["M9", 28.08, 286.416], ["M9", 28.08, 289.872],
  ["M9", 62.64, 276.048], ["M9", 62.64, 279.504], ["M9", 62.64, 282.96], ["M9", 62.64, 286.416], ["M9", 62.64, 289.872], ["M9", 71.28, 276.048], ["M9", 71.28, 279.504], ["M9", 71.28, 282.96], ["M9", 71.28, 286.416], ["M9", 71.28, 289.872],
  ["M9", 105.84, 276.048], ["M9", 105.84, 279.504], ["M9", 105.84, 282.96], ["M9", 105.84, 286.416], ["M9", 105.84, 289.872], ["M9", 114.48, 276.048], ["M9", 114.48, 279.504], ["M9", 114.48, 282.96], ["M9", 114.48, 286.416], ["M9", 114.48, 289.872],
  ["M9", 149.04, 276.048], ["M9", 149.04, 279.504], ["M9", 149.04, 282.96], ["M9", 149.04, 286.416], ["M9", 149.04, 289.872], ["M9", 157.68, 276.048], ["M9", 157.68, 279.504], ["M9", 157.68, 282.96], ["M9", 157.68, 286.416], ["M9", 157.68, 289.872],
  ["M9", 192.24, 276.048], ["M9", 192.24, 279.504], ["M9", 192.24, 282.96], ["M9", 192.24, 286.416], ["M9", 192.24, 289.872], ["M9", 200.88, 276.048], ["M9", 200.88, 279.504], ["M9", 200.88, 282.96], ["M9", 200.88, 286.416], ["M9", 200.88, 289.872],
  ["M9", 235.44, 276.048], ["M9", 235.44, 279.504], ["M9", 235.44, 282.96], ["M9", 235.44, 286.416], ["M9", 235.44, 289.872], ["M9", 244.08, 276.048], ["M9", 244.08, 279.504], ["M9", 244.08, 282.96], ["M9", 244.08, 286.416], ["M9", 244.08, 289.872],
  ["M9", 278.64, 276.048], ["M9", 278.64, 279.504], ["M9", 278.64, 282.96], ["M9", 278.64, 286.416], ["M9", 278.64, 289.872], ["M9", 287.28, 276.048], ["M9", 287.28, 279.504], ["M9", 287.28, 282.96], ["M9", 287.28, 286.416], ["M9", 287.28, 289.872],
  ["M9", 321.84, 276.048], ["M9", 321.84, 279.504], ["M9", 321.84, 282.96], ["M9", 321.84, 286.416], ["M9", 321.84, 289.872], ["M9", 330.48, 276.048], ["M9", 330.48, 279.504], ["M9", 330.48, 282.96], ["M9", 330.48, 286.416], ["M9", 330.48, 289.872],
  ["M9", 365.04, 276.048], ["M9", 365.04, 279.504], ["M9", 365.04, 282.96], ["M9", 365.04, 286.416], ["M9", 365.04, 289.872], ["M9", 373.68, 276.048], ["M9", 373.68, 279.504], ["M9", 373.68, 282.96], ["M9", 373.68, 286.416], ["M9", 373.68, 289.872],
  ["M9", 408.24, 276.048], ["M9", 408.24, 279.504], ["M9", 408.24, 282.96], ["M9", 408.24, 286.416], ["M9", 408.24, 289.872], ["M9", 416.88, 276.048], ["M9", 416.88, 279.504], ["M9", 416.88, 282.96], ["M9", 416.88, 286.416], ["M9", 416.88, 289.872],
  ["M9", 19.44, 319.248], ["M9", 19.44, 322.704], ["M9", 19.44, 326.16], ["M9", 19.44, 329.616], ["M9", 19.44, 333.072], ["M9", 28.08, 319.248], ["M9", 28.08, 322.704], ["M9", 28.08, 326.16], ["M9", 28.08, 329.616], ["M9", 28.08, 333.072],
  ["M9", 62.64, 319.248], ["M9", 62.64, 322.704], ["M9", 62.64, 326.16], ["M9", 62.64, 329.616], ["M9", 62.64, 333.072], ["M9", 71.28, 319.248], ["M9", 71.28, 322.704], ["M9", 71.28, 326.16], ["M9", 71.28, 329.616], ["M9", 71.28, 333.072],
  ["M9", 105.84, 319.248], ["M9", 105.84, 322.704], ["M9", 105.84, 326.16], ["M9", 105.84, 329.616], ["M9", 105.84, 333.072], ["M9", 114.48, 319.248], ["M9", 114.48, 322.704], ["M9", 114.48, 326.16], ["M9", 114.48, 329.616], ["M9", 114.48, 333.072],
  ["M9", 149.04, 319.248], ["M9", 149.04, 322.704], ["M9", 149.04, 326.16], ["M9", 149.04, 329.616], ["M9", 149.04, 333.072], ["M9", 157.68, 319.248], ["M9", 157.68, 322.704], ["M9", 157.68, 326.16], ["M9", 157.68, 329.616], ["M9", 157.68, 333.072],
  ["M9", 192.24, 319.248], ["M9", 192.24, 322.704], ["M9", 192.24, 326.16], ["M9", 192.24, 329.616], ["M9", 192.24, 333.072], ["M9", 200.88, 319.248], ["M9", 200.88, 322.704], ["M9", 200.88, 326.16], ["M9", 200.88, 329.616], ["M9", 200.88, 333.072],
  ["M9", 235.44, 319.248], ["M9", 235.44, 322.704], ["M9", 235.44, 326.16], ["M9", 235.44, 329.616], ["M9", 235.44, 333.072], ["M9", 244.08, 319.248], ["M9", 244.08, 322.704], ["M9", 244.08, 326.16], ["M9", 244.08, 329.616], ["M9", 244.08, 333.072],
  ["M9", 278.64, 319.248], ["M9", 278.64, 322.704], ["M9", 278.64, 326.16], ["M9", 278.64, 329.616], ["M9", 278.64, 333.072], ["M9", 287.28, 319.248], ["M9", 287.28, 322.704], ["M9", 287.28, 326.16], ["M9", 287.28, 329.616], ["M9", 287.28, 333.072],
  ["M9", 321.84, 319.248], ["M9", 321.84, 322.704], ["M9", 321.84, 326.16], ["M9", 321.84, 329.616], ["M9", 321.84, 333.072], ["M9", 330.48, 319.248], ["M9", 330.48, 322.704], ["M9", 330.48, 326.16], ["M9", 330.48, 329.616], ["M9", 330.48, 333.072],
  ["M9", 365.04, 319.248], ["M9", 365.04, 322.704], ["M9", 365.04, 326.16], ["M9", 365.04, 329.616], ["M9", 365.04, 333.072], ["M9", 373.68, 319.248], ["M9", 373.68, 322.704], ["M9", 373.68, 326.16], ["M9", 373.68, 329.616], ["M9", 373.68, 333.072],
  ["M9", 408.24, 319.248], ["M9", 408.24, 322.704], ["M9", 408.24, 326.16], ["M9", 408.24, 329.616], ["M9", 408.24, 333.072], ["M9", 416.88, 319.248], ["M9", 416.88, 322.704], ["M9", 416.88, 326.16], ["M9", 416.88, 329.616], ["M9", 416.88, 333.072],
]
sources.VSS = [
  ["M9", 41.04, 38.448], ["M9", 41.04, 41.904], ["M9", 41.04, 45.36], ["M9", 41.04, 48.816], ["M9", 41.04, 52.272], ["M9", 49.68, 38.448], ["M9", 49.68, 41.904], ["M9", 49.68, 45.36], ["M9", 49.68, 48.816], ["M9", 49.68, 52.272],
  ["M9", 84.24, 38.448], ["M9", 84.24, 41.904], ["M9", 84.24, 45.36], ["M9", 84.24, 48.816], ["M9", 84.24, 52.272], ["M9", 92.88, 38.448], ["M9", 92.88, 41.904], ["M9", 92.88, 45.36], ["M9", 92.88, 48.816], ["M9", 92.88, 52.272],
  ["M9", 127.44, 38.448], ["M9", 127.44, 41.904], ["M9", 127.44, 45.36], ["M9", 127.44, 48.816], ["M9", 127.44, 52.272], ["M9", 136.08, 38.448], ["M9", 136.08, 41.904], ["M9", 136.08, 45.36], ["M9", 136.08, 48.816], ["M9", 136.08, 52.272],
  ["M9", 170.64, 38.448], ["M9", 170.64, 41.904], ["M9", 170.64, 45.36], ["M9", 170.64, 48.816], ["M9", 170.64, 52.272], ["M9", 179.28, 38.448], ["M9", 179.28, 41.904], ["M9", 179.28, 45.36], ["M9", 179.28, 48.816], ["M9", 179.28, 52.272],
  ["M9", 213.84, 38.448], ["M9", 213.84, 41.904], ["M9", 213.84, 45.36], ["M9", 213.84, 48.816], ["M9", 213.84, 52.272], ["M9", 222.48, 38.448], ["M9", 222.48, 41.904], ["M9", 222.48, 45.36], ["M9", 222.48, 48.816], ["M9", 222.48, 52.272],
  ["M9", 257.04, 38.448], ["M9", 257.04, 41.904], ["M9", 257.04, 45.36], ["M9", 257.04, 48.816], ["M9", 257.04, 52.272], ["M9", 265.68, 38.448], ["M9", 265.68, 41.904], ["M9", 265.68, 45.36], ["M9", 265.68, 48.816], ["M9", 265.68, 52.272],
  ["M9", 300.24, 38.448], ["M9", 300.24, 41.904], ["M9", 300.24, 45.36], ["M9", 300.24, 48.816], ["M9", 300.24, 52.272], ["M9", 308.88, 38.448], ["M9", 308.88, 41.904], ["M9", 308.88, 45.36], ["M9", 308.88, 48.816], ["M9", 308.88, 52.272],
  ["M9", 343.44, 38.448], ["M9", 343.44, 41.904], ["M9", 343.44, 45.36], ["M9", 343.44, 48.816], ["M9", 343.44, 52.272], ["M9", 352.08, 38.448], ["M9", 352.08, 41.904], ["M9", 352.08, 45.36], ["M9", 352.08, 48.816], ["M9", 352.08, 52.272],
  ["M9", 386.64, 38.448], ["M9", 386.64, 41.904], ["M9", 386.64, 45.36], ["M9", 386.64, 48.816], ["M9", 386.64, 52.272], ["M9", 395.28, 38.448], ["M9", 395.28, 41.904], ["M9", 395.28, 45.36], ["M9", 395.28, 48.816], ["M9", 395.28, 52.272],
  ["M9", 429.84, 38.448], ["M9", 429.84, 41.904], ["M9", 429.84, 45.36], ["M9", 429.84, 48.816], ["M9", 429.84, 52.272], ["M9", 438.48, 38.448], ["M9", 438.48, 41.904], ["M9", 438.48, 45.36], ["M9", 438.48, 48.816], ["M9", 438.48, 52.272],
  ["M9", 41.04, 81.648], ["M9", 41.04, 85.104], ["M9", 41.04, 88.56], ["M9", 41.04, 92.016], ["M9", 41.04, 95.472], ["M9", 49.68, 81.648], ["M9", 49.68, 85.104], ["M9", 49.68, 88.56], ["M9", 49.68, 92.016], ["M9", 49.68, 95.472],
  ["M9", 84.24, 81.648], ["M9", 84.24, 85.104], ["M9", 84.24, 88.56], ["M9", 84.24, 92.016], ["M9", 84.24, 95.472], ["M9", 92.88, 81.648], ["M9", 92.88, 85.104], ["M9", 92.88, 88.56], ["M9", 92.88, 92.016], ["M9", 92.88, 95.472],
  ["M9", 127.44, 81.648], ["M9", 127.44, 85.104], ["M9", 127.44, 88.56], ["M9", 127.44, 92.016], ["M9", 127.44, 95.472], ["M9", 136.08, 81.648], ["M9", 136.08, 85.104], ["M9", 136.08, 88.56], ["M9", 136.08, 92.016], ["M9", 136.08, 95.472],
  ["M9", 170.64, 81.648], ["M9", 170.64, 85.104], ["M9", 170.64, 88.56], ["M9", 170.64, 92.016], ["M9", 170.64, 95.472], ["M9", 179.28, 81.648], ["M9", 179.28, 85.104], ["M9", 179.28, 88.56], ["M9", 179.28, 92.016], ["M9", 179.28, 95.472],
  ["M9", 213.84, 81.648], ["M9", 213.84, 85.104], ["M9", 213.84, 88.56], ["M9", 213.84, 92.016], ["M9", 213.84, 95.472], ["M9", 222.48, 81.648], ["M9", 222.48, 85.104], ["M9", 222.48, 88.56], ["M9", 222.48, 92.016], ["M9", 222.48, 95.472],
  ["M9", 257.04, 81.648], ["M9", 257.04, 85.104], ["M9", 257.04, 88.56], ["M9", 257.04, 92.016], ["M9", 257.04, 95.472], ["M9", 265.68, 81.648], ["M9", 265.68, 85.104], ["M9", 265.68, 88.56], ["M9", 265.68, 92.016], ["M9", 265.68, 95.472],
  ["M9", 300.24, 81.648], ["M9", 300.24, 85.104], ["M9", 300.24, 88.56], ["M9", 300.24, 92.016], ["M9", 300.24, 95.472], ["M9", 308.88, 81.648], ["M9", 308.88, 85.104], ["M9", 308.88, 88.56], ["M9", 308.88, 92.016], ["M9", 308.88, 95.472],
  ["M9", 343.44, 81.648], ["M9", 343.44, 85.104], ["M9", 343.44, 88.56], ["M9", 343.44, 92.016], ["M9", 343.44, 95.472], ["M9", 352.08, 81.648], ["M9", 352.08, 85.104], ["M9", 352.08, 88.56], ["M9", 352.08, 92.016], ["M9", 352.08, 95.472],
  ["M9", 386.64, 81.648], ["M9", 386.64, 85.104], ["M9", 386.64, 88.56], ["M9", 386.64, 92.016], ["M9", 386.64, 95.472], ["M9", 395.28, 81.648], ["M9", 395.28, 85.104], ["M9", 395.28, 88.56], ["M9", 395.28, 92.016], ["M9", 395.28, 95.472],
  ["M9", 429.84, 81.648], ["M9", 429.84, 85.104], ["M9", 429.84, 88.56], ["M9", 429.84, 92.016], ["M9", 429.84, 95.472], ["M9", 438.48, 81.648], ["M9", 438.48, 85.104], ["M9", 438.48, 88.56], ["M9", 438.48, 92.016], ["M9", 438.48, 95.472],
  ["M9", 41.04, 124.848], ["M9", 41.04, 128.304], ["M9", 41.04, 131.76], ["M9", 41.04, 135.216], ["M9", 41.04, 138.672], ["M9", 49.68, 124.848], ["M9", 49.68, 128.304], ["M9", 49.68, 131.76], ["M9", 49.68, 135.216], ["M9", 49.68, 138.672],
  ["M9", 84.24, 124.848], ["M9", 84.24, 128.304], ["M9", 84.24, 131.76], ["M9", 84.24, 135.216], ["M9", 84.24, 138.672], ["M9", 92.88, 124.848], ["M9", 92.88, 128.304], ["M9", 92.88, 131.76], ["M9", 92.88, 135.216], ["M9", 92.88, 138.672],
  ["M9", 127.44, 124.848], ["M9", 127.44, 128.304], ["M9", 127.44, 131.76], ["M9", 127.44, 135.216], ["M9", 127.44, 138.672], ["M9", 136.08, 124.848], ["M9", 136.08, 128.304], ["M9", 136.08, 131.76], ["M9", 136.08, 135.216], ["M9", 136.08, 138.672],
  ["M9", 170.64, 124.848], ["M9", 170.64, 128.304], ["M9", 170.64, 131.76], ["M9", 170.64, 135.216], ["M9", 170.64, 138.672], ["M9", 179.28, 124.848], ["M9", 179.28, 128.304], ["M9", 179.28, 131.76], ["M9", 179.28, 135.216], ["M9", 179.28, 138.672],
  ["M9", 213.84, 124.848], ["M9", 213.84, 128.304], ["M9", 213.84, 131.76], ["M9", 213.84, 135.216], ["M9", 213.84, 138.672], ["M9", 222.48, 124.848], ["M9", 222.48, 128.304], ["M9", 222.48, 131.76], ["M9", 222.48, 135.216], ["M9", 222.48, 138.672],
  ["M9", 257.04, 124.848], ["M9", 257.04, 128.304], ["M9", 257.04, 131.76], ["M9", 257.04, 135.216], ["M9", 257.04, 138.672], ["M9", 265.68, 124.848], ["M9", 265.68, 128.304], ["M9", 265.68, 131.76], ["M9", 265.68, 135.216], ["M9", 265.68, 138.672],
  ["M9", 300.24, 124.848], ["M9", 300.24, 128.304], ["M9", 300.24, 131.76], ["M9", 300.24, 135.216], ["M9", 300.24, 138.672], ["M9", 308.88, 124.848], ["M9", 308.88, 128.304], ["M9", 308.88, 131.76], ["M9", 308.88, 135.216], ["M9", 308.88, 138.672],
  ["M9", 343.44, 124.848], ["M9", 343.44, 128.304], ["M9", 343.44, 131.76], ["M9", 343.44, 135.216], ["M9", 343.44, 138.672], ["M9", 352.08, 124.848], ["M9", 352.08, 128.304], ["M9", 352.08, 131.76], ["M9", 352.08, 135.216], ["M9", 352.08, 138.672],
  ["M9", 386.64, 124.848], ["M9", 386.64, 128.304], ["M9", 386.64, 131.76], ["M9", 386.64, 135.216], ["M9", 386.64, 138.672], ["M9", 395.28, 124.848], ["M9", 395.28, 128.304], ["M9", 395.28, 131.76], ["M9", 395.28, 135.216], ["M9", 395.28, 138.672],
  ["M9", 429.84, 124.848], ["M9", 429.84, 128.304], ["M9", 429.84, 131.76], ["M9", 429.84, 135.216], ["M9", 429.84, 138.672], ["M9", 438.48, 124.848], ["M9", 438.48, 128.304], ["M9", 438.48, 131.76], ["M9", 438.48, 135.216], ["M9", 438.48, 138.672],
  ["M9", 41.04, 168.048], ["M9", 41.04, 171.504], ["M9", 41.04, 174.96], ["M9", 41.04, 178.416], ["M9", 41.04, 181.872], ["M9", 49.68, 168.048], ["M9", 49.68, 171.504], ["M9", 49.68, 174.96], ["M9", 49.68, 178.416], ["M9", 49.68, 181.872],
  ["M9", 84.24, 168.048], ["M9", 84.24, 171.504], ["M9", 84.24, 174.96], ["M9", 84.24, 178.416], ["M9", 84.24, 181.872], ["M9", 92.88, 168.048], ["M9", 92.88, 171.504], ["M9", 92.88, 174.96], ["M9", 92.88, 178.416], ["M9", 92.88, 181.872],
  ["M9", 127.44, 168.048], ["M9", 127.44, 171.504], ["M9", 127.44, 174.96], ["M9", 127.44, 178.416], ["M9", 127.44, 181.872], ["M9", 136.08, 168.048], ["M9", 136.08, 171.504], ["M9", 136.08, 174.96], ["M9", 136.08, 178.416], ["M9", 136.08, 181.872],
  ["M9", 170.64, 168.048], ["M9", 170.64, 171.504], ["M9", 170.64, 174.96], ["M9", 170.64, 178.416], ["M9", 170.64, 181.872], ["M9", 179.28, 168.048], ["M9", 179.28, 171.504], ["M9", 179.28, 174.96], ["M9", 179.28, 178.416], ["M9", 179.28, 181.872],
  ["M9", 213.84, 168.048], ["M9", 213.84, 171.504], ["M9", 213.84, 174.96], ["M9", 213.84, 178.416], ["M9", 213.84, 181.872], ["M9", 222.48, 168.048], ["M9", 222.48, 171.504], ["M9", 222.48, 174.96], ["M9", 222.48, 178.416], ["M9", 222.48, 181.872],
  ["M9", 257.04, 168.048], ["M9", 257.04, 171.504], ["M9", 257.04, 174.96], ["M9", 257.04, 178.416], ["M9", 257.04, 181.872], ["M9", 265.68, 168.048], ["M9", 265.68, 171.504], ["M9", 265.68, 174.96], ["M9", 265.68, 178.416], ["M9", 265.68, 181.872],
  ["M9", 300.24, 168.048], ["M9", 300.24, 171.504], ["M9", 300.24, 174.96], ["M9", 300.24, 178.416], ["M9", 300.24, 181.872], ["M9", 308.88, 168.048], ["M9", 308.88, 171.504], ["M9", 308.88, 174.96], ["M9", 308.88, 178.416], ["M9", 308.88, 181.872],
  ["M9", 343.44, 168.048], ["M9", 343.44, 171.504], ["M9", 343.44, 174.96], ["M9", 343.44, 178.416], ["M9", 343.44, 181.872], ["M9", 352.08, 168.048], ["M9", 352.08, 171.504], ["M9", 352.08, 174.96], ["M9", 352.08, 178.416], ["M9", 352.08, 181.872],
  ["M9", 386.64, 168.048], ["M9", 386.64, 171.504], ["M9", 386.64, 174.96], ["M9", 386.64, 178.416], ["M9", 386.64, 181.872], ["M9", 395.28, 168.048], ["M9", 395.28, 171.504], ["M9", 395.28, 174.96], ["M9", 395.28, 178.416], ["M9", 395.28, 181.872],
  ["M9", 429.84, 168.048], ["M9", 429.84, 171.504], ["M9", 429.84, 174.96], ["M9", 429.84, 178.416], ["M9", 429.84, 181.872], ["M9", 438.48, 168.048], ["M9", 438.48, 171.504], ["M9", 438.48, 174.96], ["M9", 438.48, 178.416], ["M9", 438.48, 181.872],
  ["M9", 41.04, 211.248], ["M9", 41.04, 214.704], ["M9", 41.04, 218.16], ["M9", 41.04, 221.616], ["M9", 41.04, 225.072], ["M9", 49.68, 211.248], ["M9", 49.68, 214.704], ["M9", 49.68, 218.16], ["M9", 49.68, 221.616], ["M9", 49.68, 225.072],
  ["M9", 84.24, 211.248], ["M9", 84.24, 214.704], ["M9", 84.24, 218.16], ["M9", 84.24, 221.616], ["M9", 84.24, 225.072], ["M9", 92.88, 211.248], ["M9", 92.88, 214.704], ["M9", 92.88, 218.16], ["M9", 92.88, 221.616], ["M9", 92.88, 225.072],
  ["M9", 127.44, 211.248], ["M9", 127.44, 214.704], ["M9", 127.44, 218.16], ["M9", 127.44, 221.616], ["M9", 127.44, 225.072], ["M9", 136.08, 211.248], ["M9", 136.08, 214.704], ["M9", 136.08, 218.16], ["M9", 136.08, 221.616], ["M9", 136.08, 225.072],
  ["M9", 170.64, 211.248], ["M9", 170.64, 214.704], ["M9", 170.64, 218.16], ["M9", 170.64, 221.616], ["M9", 170.64, 225.072], ["M9", 179.28, 211.248], ["M9", 179.28, 214.704], ["M9", 179.28, 218.16], ["M9", 179.28, 221.616], ["M9", 179.28, 225.072],
  ["M9", 213.84, 211.248], ["M9", 213.84, 214.704], ["M9", 213.84, 218.16], ["M9", 213.84, 221.616], ["M9", 213.84, 225.072], ["M9", 222.48, 211.248], ["M9", 222.48, 214.704], ["M9", 222.48, 218.16], ["M9", 222.48, 221.616], ["M9", 222.48, 225.072],
  ["M9", 257.04, 211.248], ["M9", 257.04, 214.704], ["M9", 257.04, 218.16], ["M9", 257.04, 221.616], ["M9", 257.04, 225.072], ["M9", 265.68, 211.248], ["M9", 265.68, 214.704], ["M9", 265.68, 218.16], ["M9", 265.68, 221.616], ["M9", 265.68, 225.072],
  ["M9", 300.24, 211.248], ["M9", 300.24, 214.704], ["M9", 300.24, 218.16], ["M9", 300.24, 221.616], ["M9", 300.24, 225.072], ["M9", 308.88, 211.248], ["M9", 308.88, 214.704], ["M9", 308.88, 218.16], ["M9", 308.88, 221.616], ["M9", 308.88, 225.072],
  ["M9", 343.44, 211.248], ["M9", 343.44, 214.704], ["M9", 343.44, 218.16], ["M9", 343.44, 221.616], ["M9", 343.44, 225.072], ["M9", 352.08, 211.248], ["M9", 352.08, 214.704], ["M9", 352.08, 218.16], ["M9", 352.08, 221.616], ["M9", 352.08, 225.072],
  ["M9", 386.64, 211.248], ["M9", 386.64, 214.704], ["M9", 386.64, 218.16], ["M9", 386.64, 221.616], ["M9", 386.64, 225.072], ["M9", 395.28, 211.248], ["M9", 395.28, 214.704], ["M9", 395.28, 218.16], ["M9", 395.28, 221.616], ["M9", 395.28, 225.072],
  ["M9", 429.84, 211.248], ["M9", 429.84, 214.704], ["M9", 429.84, 218.16], ["M9", 429.84, 221.616], ["M9", 429.84, 225.072], ["M9", 438.48, 211.248], ["M9", 438.48, 214.704], ["M9", 438.48, 218.16], ["M9", 438.48, 221.616], ["M9", 438.48, 225.072],
  ["M9", 41.04, 254.448], ["M9", 41.04, 257.904], ["M9", 41.04, 261.36], ["M9", 41.04, 264.816], ["M9", 41.04, 268.272], ["M9", 49.68, 254.448], ["M9", 49.68, 257.904], ["M9", 49.68, 261.36], ["M9", 49.68, 264.816], ["M9", 49.68, 268.272],
  ["M9", 84.24, 254.448], ["M9", 84.24, 257.904], ["M9", 84.24, 261.36], ["M9", 84.24, 264.816], ["M9", 84.24, 268.272], ["M9", 92.88, 254.448], ["M9", 92.88, 257.904], ["M9", 92.88, 261.36], ["M9", 92.88, 264.816], ["M9", 92.88, 268.272],
  ["M9", 127.44, 254.448], ["M9", 127.44, 257.904], ["M9", 127.44, 261.36], ["M9", 127.44, 264.816], ["M9", 127.44, 268.272], ["M9", 136.08, 254.448], ["M9", 136.08, 257.904], ["M9", 136.08, 261.36], ["M9", 136.08, 264.816], ["M9", 136.08, 268.272],
  ["M9", 170.64, 254.448], ["M9", 170.64, 257.904], ["M9", 170.64, 261.36], ["M9", 170.64, 264.816], ["M9", 170.64, 268.272], ["M9", 179.28, 254.448], ["M9", 179.28, 257.904], ["M9", 179.28, 261.36], ["M9", 179.28, 264.816], ["M9", 179.28, 268.272],
  ["M9", 213.84, 254.448], ["M9", 213.84, 257.904], ["M9", 213.84, 261.36], ["M9", 213.84, 264.816], ["M9", 213.84, 268.272], ["M9", 222.48, 254.448], ["M9", 222.48, 257.904], ["M9", 222.48, 261.36], ["M9", 222.48, 264.816], ["M9", 222.48, 268.272],
  ["M9", 257.04, 254.448], ["M9", 257.04, 257.904], ["M9", 257.04, 261.36], ["M9", 257.04, 264.816], ["M9", 257.04, 268.272], ["M9", 265.68, 254.448], ["M9", 265.68, 257.904], ["M9", 265.68, 261.36], ["M9", 265.68, 264.816], ["M9", 265.68, 268.272],
  ["M9", 300.24, 254.448], ["M9", 300.24, 257.904], ["M9", 300.24, 261.36], ["M9", 300.24, 264.816], ["M9", 300.24, 268.272], ["M9", 308.88, 254.448], ["M9", 308.88, 257.904], ["M9", 308.88, 261.36], ["M9", 308.88, 264.816], ["M9", 308.88, 268.272],
  ["M9", 343.44, 254.448], ["M9", 343.44, 257.904], ["M9", 343.44, 261.36], ["M9", 343.44, 264.816], ["M9", 343.44, 268.272], ["M9", 352.08, 254.448], ["M9", 352.08, 257.904], ["M9", 352.08, 261.36], ["M9", 352.08, 264.816], ["M9", 352.08, 268.272],
  ["M9", 386.64, 254.448], ["M9", 386.64, 257.904], ["M9", 386.64, 261.36], ["M9", 386.64, 264.816], ["M9", 386.64, 268.272], ["M9", 395.28, 254.448], ["M9", 395.28, 257.904], ["M9", 395.28, 261.36], ["M9", 395.28, 264.816], ["M9", 395.28, 268.272],
  ["M9", 429.84, 254.448], ["M9", 429.84, 257.904], ["M9", 429.84, 261.36], ["M9", 429.84, 264.816], ["M9", 429.84, 268.272], ["M9", 438.48, 254.448], ["M9", 438.48, 257.904], ["M9", 438.48, 261.36], ["M9", 438.48, 264.816], ["M9", 438.48, 268.272],
  ["M9", 41.04, 297.648], ["M9", 41.04, 301.104], ["M9", 41.04, 304.56], ["M9", 41.04, 308.016], ["M9", 41.04, 311.472], ["M9", 49.68, 297.648], ["M9", 49.68, 301.104], ["M9", 49.68, 304.56], ["M9", 49.68, 308.016], ["M9", 49.68, 311.472],
  ["M9", 84.24, 297.648], ["M9", 84.24, 301.104], ["M9", 84.24, 304.56], ["M9", 84.24, 308.016], ["M9", 84.24, 311.472], ["M9", 92.88, 297.648], ["M9", 92.88, 301.104], ["M9", 92.88, 304.56], ["M9", 92.88, 308.016], ["M9", 92.88, 311.472],
  ["M9", 127.44, 297.648], ["M9", 127.44, 301.104], ["M9", 127.44, 304.56], ["M9", 127.44, 308.016], ["M9", 127.44, 311.472], ["M9", 136.08, 297.648], ["M9", 136.08, 301.104], ["M9", 136.08, 304.56], ["M9", 136.08, 308.016], ["M9", 136.08, 311.472],
  ["M9", 170.64, 297.648], ["M9", 170.64, 301.104], ["M9", 170.64, 304.56], ["M9", 170.64, 308.016], ["M9", 170.64, 311.472], ["M9", 179.28, 297.648], ["M9", 179.28, 301.104], ["M9", 179.28, 304.56], ["M9", 179.28, 308.016], ["M9", 179.28, 311.472],
  ["M9", 213.84, 297.648], ["M9", 213.84, 301.104], ["M9", 213.84, 304.56], ["M9", 213.84, 308.016], ["M9", 213.84, 311.472], ["M9", 222.48, 297.648], ["M9", 222.48, 301.104], ["M9", 222.48, 304.56], ["M9", 222.48, 308.016], ["M9", 222.48, 311.472],
  ["M9", 257.04, 297.648], ["M9", 257.04, 301.104], ["M9", 257.04, 304.56], ["M9", 257.04, 308.016], ["M9", 257.04, 311.472], ["M9", 265.68, 297.648], ["M9", 265.68, 301.104], ["M9", 265.68, 304.56], ["M9", 265.68, 308.016], ["M9", 265.68, 311.472],
  ["M9", 300.24, 297.648], ["M9", 300.24, 301.104], ["M9", 300.24, 304.56], ["M9", 300.24, 308.016], ["M9", 300.24, 311.472], ["M9", 308.88, 297.648], ["M9", 308.88, 301.104], ["M9", 308.88, 304.56], ["M9", 308.88, 308.016], ["M9", 308.88, 311.472],
  ["M9", 343.44, 297.648], ["M9", 343.44, 301.104], ["M9", 343.44, 304.56], ["M9", 343.44, 308.016], ["M9", 343.44, 311.472], ["M9", 352.08, 297.648], ["M9", 352.08, 301.104], ["M9", 352.08, 304.56], ["M9", 352.08, 308.016], ["M9", 352.08, 311.472],
  ["M9", 386.64, 297.648], ["M9", 386.64, 301.104], ["M9", 386.64, 304.56], ["M9", 386.64, 308.016], ["M9", 386.64, 311.472], ["M9", 395.28, 297.648], ["M9", 395.28, 301.104], ["M9", 395.28, 304.56], ["M9", 395.28, 308.016], ["M9", 395.28, 311.472],
  ["M9", 429.84, 297.648], ["M9", 429.84, 301.104], ["M9", 429.84, 304.56], ["M9", 429.84, 308.016], ["M9", 429.84, 311.472], ["M9", 438.48, 297.648], ["M9", 438.48, 301.104], ["M9", 438.48, 304.56], ["M9", 438.48, 308.016], ["M9", 438.48, 311.472],
  ["M9", 41.04, 340.848], ["M9", 41.04, 344.304], ["M9", 41.04, 347.76], ["M9", 41.04, 351.216], ["M9", 41.04, 354.672], ["M9", 49.68, 340.848], ["M9", 49.68, 344.304], ["M9", 49.68, 347.76], ["M9", 49.68, 351.216], ["M9", 49.68, 354.672],
  ["M9", 84.24, 340.848], ["M9", 84.24, 344.304], ["M9", 84.24, 347.76], ["M9", 84.24, 351.216], ["M9", 84.24, 354.672], ["M9", 92.88, 340.848], ["M9", 92.88, 344.304], ["M9", 92.88, 347.76], ["M9", 92.88, 351.216], ["M9", 92.88, 354.672],
  ["M9", 127.44, 340.848], ["M9", 127.44, 344.304], ["M9", 127.44, 347.76], ["M9", 127.44, 351.216], ["M9", 127.44, 354.672], ["M9", 136.08, 340.848], ["M9", 136.08, 344.304], ["M9", 136.08, 347.76], ["M9", 136.08, 351.216], ["M9", 136.08, 354.672],
  ["M9", 170.64, 340.848], ["M9", 170.64, 344.304], ["M9", 170.64, 347.76], ["M9", 170.64, 351.216], ["M9", 170.64, 354.672], ["M9", 179.28, 340.848], ["M9", 179.28, 344.304], ["M9", 179.28, 347.76], ["M9", 179.28, 351.216], ["M9", 179.28, 354.672],
  ["M9", 213.84, 340.848], ["M9", 213.84, 344.304], ["M9", 213.84, 347.76], ["M9", 213.84, 351.216], ["M9", 213.84, 354.672], ["M9", 222.48, 340.848], ["M9", 222.48, 344.304], ["M9", 222.48, 347.76], ["M9", 222.48, 351.216], ["M9", 222.48, 354.672],
  ["M9", 257.04, 340.848], ["M9", 257.04, 344.304], ["M9", 257.04, 347.76], ["M9", 257.04, 351.216], ["M9", 257.04, 354.672], ["M9", 265.68, 340.848], ["M9", 265.68, 344.304], ["M9", 265.68, 347.76], ["M9", 265.68, 351.216], ["M9", 265.68, 354.672],
  ["M9", 300.24, 340.848], ["M9", 300.24, 344.304], ["M9", 300.24, 347.76], ["M9", 300.24, 351.216], ["M9", 300.24, 354.672], ["M9", 308.88, 340.848], ["M9", 308.88, 344.304], ["M9", 308.88, 347.76], ["M9", 308.88, 351.216], ["M9", 308.88, 354.672],
  ["M9", 343.44, 340.848], ["M9", 343.44, 344.304], ["M9", 343.44, 347.76], ["M9", 343.44, 351.216], ["M9", 343.44, 354.672], ["M9", 352.08, 340.848], ["M9", 352.08, 344.304], ["M9", 352.08, 347.76], ["M9", 352.08, 351.216], ["M9", 352.08, 354.672],
  ["M9", 386.64, 340.848], ["M9", 386.64, 344.304], ["M9", 386.64, 347.76], ["M9", 386.64, 351.216], ["M9", 386.64, 354.672], ["M9", 395.28, 340.848], ["M9", 395.28, 344.304], ["M9", 395.28, 347.76], ["M9", 395.28, 351.216], ["M9", 395.28, 354.672],
  ["M9", 429.84, 340.848], ["M9", 429.84, 344.304], ["M9", 429.84, 347.76], ["M9", 429.84, 351.216], ["M9", 429.84, 354.672], ["M9", 438.48, 340.848], ["M9", 438.48, 344.304], ["M9", 438.48, 347.76], ["M9", 438.48, 351.216], ["M9", 438.48, 354.672],
]
