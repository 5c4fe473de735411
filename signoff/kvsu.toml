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
  ["M9", 23.76, 38.448], ["M9", 23.76, 41.904], ["M9", 23.76, 45.36], ["M9", 23.76, 48.816], ["M9", 23.76, 52.272], ["M9", 32.4, 38.448], ["M9", 32.4, 41.904], ["M9", 32.4, 45.36], ["M9", 32.4, 48.816], ["M9", 32.4, 52.272],
  ["M9", 66.96, 38.448], ["M9", 66.96, 41.904], ["M9", 66.96, 45.36], ["M9", 66.96, 48.816], ["M9", 66.96, 52.272], ["M9", 75.6, 38.448], ["M9", 75.6, 41.904], ["M9", 75.6, 45.36], ["M9", 75.6, 48.816], ["M9", 75.6, 52.272],
  ["M9", 110.16, 38.448], ["M9", 110.16, 41.904], ["M9", 110.16, 45.36], ["M9", 110.16, 48.816], ["M9", 110.16, 52.272], ["M9", 118.8, 38.448], ["M9", 118.8, 41.904], ["M9", 118.8, 45.36], ["M9", 118.8, 48.816], ["M9", 118.8, 52.272],
  ["M9", 153.36, 38.448], ["M9", 153.36, 41.904], ["M9", 153.36, 45.36], ["M9", 153.36, 48.816], ["M9", 153.36, 52.272], ["M9", 162, 38.448], ["M9", 162, 41.904], ["M9", 162, 45.36], ["M9", 162, 48.816], ["M9", 162, 52.272],
  ["M9", 196.56, 38.448], ["M9", 196.56, 41.904], ["M9", 196.56, 45.36], ["M9", 196.56, 48.816], ["M9", 196.56, 52.272], ["M9", 205.2, 38.448], ["M9", 205.2, 41.904], ["M9", 205.2, 45.36], ["M9", 205.2, 48.816], ["M9", 205.2, 52.272],
  ["M9", 239.76, 38.448], ["M9", 239.76, 41.904], ["M9", 239.76, 45.36], ["M9", 239.76, 48.816], ["M9", 239.76, 52.272], ["M9", 248.4, 38.448], ["M9", 248.4, 41.904], ["M9", 248.4, 45.36], ["M9", 248.4, 48.816], ["M9", 248.4, 52.272],
  ["M9", 282.96, 38.448], ["M9", 282.96, 41.904], ["M9", 282.96, 45.36], ["M9", 282.96, 48.816], ["M9", 282.96, 52.272], ["M9", 291.6, 38.448], ["M9", 291.6, 41.904], ["M9", 291.6, 45.36], ["M9", 291.6, 48.816], ["M9", 291.6, 52.272],
  ["M9", 326.16, 38.448], ["M9", 326.16, 41.904], ["M9", 326.16, 45.36], ["M9", 326.16, 48.816], ["M9", 326.16, 52.272], ["M9", 334.8, 38.448], ["M9", 334.8, 41.904], ["M9", 334.8, 45.36], ["M9", 334.8, 48.816], ["M9", 334.8, 52.272],
  ["M9", 369.36, 38.448], ["M9", 369.36, 41.904], ["M9", 369.36, 45.36], ["M9", 369.36, 48.816], ["M9", 369.36, 52.272], ["M9", 378, 38.448], ["M9", 378, 41.904], ["M9", 378, 45.36], ["M9", 378, 48.816], ["M9", 378, 52.272],
  ["M9", 412.56, 38.448], ["M9", 412.56, 41.904], ["M9", 412.56, 45.36], ["M9", 412.56, 48.816], ["M9", 412.56, 52.272], ["M9", 421.2, 38.448], ["M9", 421.2, 41.904], ["M9", 421.2, 45.36], ["M9", 421.2, 48.816], ["M9", 421.2, 52.272],
  ["M9", 23.76, 81.648], ["M9", 23.76, 85.104], ["M9", 23.76, 88.56], ["M9", 23.76, 92.016], ["M9", 23.76, 95.472], ["M9", 32.4, 81.648], ["M9", 32.4, 85.104], ["M9", 32.4, 88.56], ["M9", 32.4, 92.016], ["M9", 32.4, 95.472],
  ["M9", 66.96, 81.648], ["M9", 66.96, 85.104], ["M9", 66.96, 88.56], ["M9", 66.96, 92.016], ["M9", 66.96, 95.472], ["M9", 75.6, 81.648], ["M9", 75.6, 85.104], ["M9", 75.6, 88.56], ["M9", 75.6, 92.016], ["M9", 75.6, 95.472],
  ["M9", 110.16, 81.648], ["M9", 110.16, 85.104], ["M9", 110.16, 88.56], ["M9", 110.16, 92.016], ["M9", 110.16, 95.472], ["M9", 118.8, 81.648], ["M9", 118.8, 85.104], ["M9", 118.8, 88.56], ["M9", 118.8, 92.016], ["M9", 118.8, 95.472],
  ["M9", 153.36, 81.648], ["M9", 153.36, 85.104], ["M9", 153.36, 88.56], ["M9", 153.36, 92.016], ["M9", 153.36, 95.472], ["M9", 162, 81.648], ["M9", 162, 85.104], ["M9", 162, 88.56], ["M9", 162, 92.016], ["M9", 162, 95.472],
  ["M9", 196.56, 81.648], ["M9", 196.56, 85.104], ["M9", 196.56, 88.56], ["M9", 196.56, 92.016], ["M9", 196.56, 95.472], ["M9", 205.2, 81.648], ["M9", 205.2, 85.104], ["M9", 205.2, 88.56], ["M9", 205.2, 92.016], ["M9", 205.2, 95.472],
  ["M9", 239.76, 81.648], ["M9", 239.76, 85.104], ["M9", 239.76, 88.56], ["M9", 239.76, 92.016], ["M9", 239.76, 95.472], ["M9", 248.4, 81.648], ["M9", 248.4, 85.104], ["M9", 248.4, 88.56], ["M9", 248.4, 92.016], ["M9", 248.4, 95.472],
  ["M9", 282.96, 81.648], ["M9", 282.96, 85.104], ["M9", 282.96, 88.56], ["M9", 282.96, 92.016], ["M9", 282.96, 95.472], ["M9", 291.6, 81.648], ["M9", 291.6, 85.104], ["M9", 291.6, 88.56], ["M9", 291.6, 92.016], ["M9", 291.6, 95.472],
  ["M9", 326.16, 81.648], ["M9", 326.16, 85.104], ["M9", 326.16, 88.56], ["M9", 326.16, 92.016], ["M9", 326.16, 95.472], ["M9", 334.8, 81.648], ["M9", 334.8, 85.104], ["M9", 334.8, 88.56], ["M9", 334.8, 92.016], ["M9", 334.8, 95.472],
  ["M9", 369.36, 81.648], ["M9", 369.36, 85.104], ["M9", 369.36, 88.56], ["M9", 369.36, 92.016], ["M9", 369.36, 95.472], ["M9", 378, 81.648], ["M9", 378, 85.104], ["M9", 378, 88.56], ["M9", 378, 92.016], ["M9", 378, 95.472],
  ["M9", 412.56, 81.648], ["M9", 412.56, 85.104], ["M9", 412.56, 88.56], ["M9", 412.56, 92.016], ["M9", 412.56, 95.472], ["M9", 421.2, 81.648], ["M9", 421.2, 85.104], ["M9", 421.2, 88.56], ["M9", 421.2, 92.016], ["M9", 421.2, 95.472],
  ["M9", 23.76, 124.848], ["M9", 23.76, 128.304], ["M9", 23.76, 131.76], ["M9", 23.76, 135.216], ["M9", 23.76, 138.672], ["M9", 32.4, 124.848], ["M9", 32.4, 128.304], ["M9", 32.4, 131.76], ["M9", 32.4, 135.216], ["M9", 32.4, 138.672],
  ["M9", 66.96, 124.848], ["M9", 66.96, 128.304], ["M9", 66.96, 131.76], ["M9", 66.96, 135.216], ["M9", 66.96, 138.672], ["M9", 75.6, 124.848], ["M9", 75.6, 128.304], ["M9", 75.6, 131.76], ["M9", 75.6, 135.216], ["M9", 75.6, 138.672],
  ["M9", 110.16, 124.848], ["M9", 110.16, 128.304], ["M9", 110.16, 131.76], ["M9", 110.16, 135.216], ["M9", 110.16, 138.672], ["M9", 118.8, 124.848], ["M9", 118.8, 128.304], ["M9", 118.8, 131.76], ["M9", 118.8, 135.216], ["M9", 118.8, 138.672],
  ["M9", 153.36, 124.848], ["M9", 153.36, 128.304], ["M9", 153.36, 131.76], ["M9", 153.36, 135.216], ["M9", 153.36, 138.672], ["M9", 162, 124.848], ["M9", 162, 128.304], ["M9", 162, 131.76], ["M9", 162, 135.216], ["M9", 162, 138.672],
  ["M9", 196.56, 124.848], ["M9", 196.56, 128.304], ["M9", 196.56, 131.76], ["M9", 196.56, 135.216], ["M9", 196.56, 138.672], ["M9", 205.2, 124.848], ["M9", 205.2, 128.304], ["M9", 205.2, 131.76], ["M9", 205.2, 135.216], ["M9", 205.2, 138.672],
  ["M9", 239.76, 124.848], ["M9", 239.76, 128.304], ["M9", 239.76, 131.76], ["M9", 239.76, 135.216], ["M9", 239.76, 138.672], ["M9", 248.4, 124.848], ["M9", 248.4, 128.304], ["M9", 248.4, 131.76], ["M9", 248.4, 135.216], ["M9", 248.4, 138.672],
  ["M9", 282.96, 124.848], ["M9", 282.96, 128.304], ["M9", 282.96, 131.76], ["M9", 282.96, 135.216], ["M9", 282.96, 138.672], ["M9", 291.6, 124.848], ["M9", 291.6, 128.304], ["M9", 291.6, 131.76], ["M9", 291.6, 135.216], ["M9", 291.6, 138.672],
  ["M9", 326.16, 124.848], ["M9", 326.16, 128.304], ["M9", 326.16, 131.76], ["M9", 326.16, 135.216], ["M9", 326.16, 138.672], ["M9", 334.8, 124.848], ["M9", 334.8, 128.304], ["M9", 334.8, 131.76], ["M9", 334.8, 135.216], ["M9", 334.8, 138.672],
  ["M9", 369.36, 124.848], ["M9", 369.36, 128.304], ["M9", 369.36, 131.76], ["M9", 369.36, 135.216], ["M9", 369.36, 138.672], ["M9", 378, 124.848], ["M9", 378, 128.304], ["M9", 378, 131.76], ["M9", 378, 135.216], ["M9", 378, 138.672],
  ["M9", 412.56, 124.848], ["M9", 412.56, 128.304], ["M9", 412.56, 131.76], ["M9", 412.56, 135.216], ["M9", 412.56, 138.672], ["M9", 421.2, 124.848], ["M9", 421.2, 128.304], ["M9", 421.2, 131.76], ["M9", 421.2, 135.216], ["M9", 421.2, 138.672],
  ["M9", 23.76, 168.048], ["M9", 23.76, 171.504], ["M9", 23.76, 174.96], ["M9", 23.76, 178.416], ["M9", 23.76, 181.872], ["M9", 32.4, 168.048], ["M9", 32.4, 171.504], ["M9", 32.4, 174.96], ["M9", 32.4, 178.416], ["M9", 32.4, 181.872],
  ["M9", 66.96, 168.048], ["M9", 66.96, 171.504], ["M9", 66.96, 174.96], ["M9", 66.96, 178.416], ["M9", 66.96, 181.872], ["M9", 75.6, 168.048], ["M9", 75.6, 171.504], ["M9", 75.6, 174.96], ["M9", 75.6, 178.416], ["M9", 75.6, 181.872],
  ["M9", 110.16, 168.048], ["M9", 110.16, 171.504], ["M9", 110.16, 174.96], ["M9", 110.16, 178.416], ["M9", 110.16, 181.872], ["M9", 118.8, 168.048], ["M9", 118.8, 171.504], ["M9", 118.8, 174.96], ["M9", 118.8, 178.416], ["M9", 118.8, 181.872],
  ["M9", 153.36, 168.048], ["M9", 153.36, 171.504], ["M9", 153.36, 174.96], ["M9", 153.36, 178.416], ["M9", 153.36, 181.872], ["M9", 162, 168.048], ["M9", 162, 171.504], ["M9", 162, 174.96], ["M9", 162, 178.416], ["M9", 162, 181.872],
  ["M9", 196.56, 168.048], ["M9", 196.56, 171.504], ["M9", 196.56, 174.96], ["M9", 196.56, 178.416], ["M9", 196.56, 181.872], ["M9", 205.2, 168.048], ["M9", 205.2, 171.504], ["M9", 205.2, 174.96], ["M9", 205.2, 178.416], ["M9", 205.2, 181.872],
  ["M9", 239.76, 168.048], ["M9", 239.76, 171.504], ["M9", 239.76, 174.96], ["M9", 239.76, 178.416], ["M9", 239.76, 181.872], ["M9", 248.4, 168.048], ["M9", 248.4, 171.504], ["M9", 248.4, 174.96], ["M9", 248.4, 178.416], ["M9", 248.4, 181.872],
  ["M9", 282.96, 168.048], ["M9", 282.96, 171.504], ["M9", 282.96, 174.96], ["M9", 282.96, 178.416], ["M9", 282.96, 181.872], ["M9", 291.6, 168.048], ["M9", 291.6, 171.504], ["M9", 291.6, 174.96], ["M9", 291.6, 178.416], ["M9", 291.6, 181.872],
  ["M9", 326.16, 168.048], ["M9", 326.16, 171.504], ["M9", 326.16, 174.96], ["M9", 326.16, 178.416], ["M9", 326.16, 181.872], ["M9", 334.8, 168.048], ["M9", 334.8, 171.504], ["M9", 334.8, 174.96], ["M9", 334.8, 178.416], ["M9", 334.8, 181.872],
  ["M9", 369.36, 168.048], ["M9", 369.36, 171.504], ["M9", 369.36, 174.96], ["M9", 369.36, 178.416], ["M9", 369.36, 181.872], ["M9", 378, 168.048], ["M9", 378, 171.504], ["M9", 378, 174.96], ["M9", 378, 178.416], ["M9", 378, 181.872],
  ["M9", 412.56, 168.048], ["M9", 412.56, 171.504], ["M9", 412.56, 174.96], ["M9", 412.56, 178.416], ["M9", 412.56, 181.872], ["M9", 421.2, 168.048], ["M9", 421.2, 171.504], ["M9", 421.2, 174.96], ["M9", 421.2, 178.416], ["M9", 421.2, 181.872],
  ["M9", 23.76, 211.248], ["M9", 23.76, 214.704], ["M9", 23.76, 218.16], ["M9", 23.76, 221.616], ["M9", 23.76, 225.072], ["M9", 32.4, 211.248], ["M9", 32.4, 214.704], ["M9", 32.4, 218.16], ["M9", 32.4, 221.616], ["M9", 32.4, 225.072],
  ["M9", 66.96, 211.248], ["M9", 66.96, 214.704], ["M9", 66.96, 218.16], ["M9", 66.96, 221.616], ["M9", 66.96, 225.072], ["M9", 75.6, 211.248], ["M9", 75.6, 214.704], ["M9", 75.6, 218.16], ["M9", 75.6, 221.616], ["M9", 75.6, 225.072],
  ["M9", 110.16, 211.248], ["M9", 110.16, 214.704], ["M9", 110.16, 218.16], ["M9", 110.16, 221.616], ["M9", 110.16, 225.072], ["M9", 118.8, 211.248], ["M9", 118.8, 214.704], ["M9", 118.8, 218.16], ["M9", 118.8, 221.616], ["M9", 118.8, 225.072],
  ["M9", 153.36, 211.248], ["M9", 153.36, 214.704], ["M9", 153.36, 218.16], ["M9", 153.36, 221.616], ["M9", 153.36, 225.072], ["M9", 162, 211.248], ["M9", 162, 214.704], ["M9", 162, 218.16], ["M9", 162, 221.616], ["M9", 162, 225.072],
  ["M9", 196.56, 211.248], ["M9", 196.56, 214.704], ["M9", 196.56, 218.16], ["M9", 196.56, 221.616], ["M9", 196.56, 225.072], ["M9", 205.2, 211.248], ["M9", 205.2, 214.704], ["M9", 205.2, 218.16], ["M9", 205.2, 221.616], ["M9", 205.2, 225.072],
  ["M9", 239.76, 211.248], ["M9", 239.76, 214.704], ["M9", 239.76, 218.16], ["M9", 239.76, 221.616], ["M9", 239.76, 225.072], ["M9", 248.4, 211.248], ["M9", 248.4, 214.704], ["M9", 248.4, 218.16], ["M9", 248.4, 221.616], ["M9", 248.4, 225.072],
  ["M9", 282.96, 211.248], ["M9", 282.96, 214.704], ["M9", 282.96, 218.16], ["M9", 282.96, 221.616], ["M9", 282.96, 225.072], ["M9", 291.6, 211.248], ["M9", 291.6, 214.704], ["M9", 291.6, 218.16], ["M9", 291.6, 221.616], ["M9", 291.6, 225.072],
  ["M9", 326.16, 211.248], ["M9", 326.16, 214.704], ["M9", 326.16, 218.16], ["M9", 326.16, 221.616], ["M9", 326.16, 225.072], ["M9", 334.8, 211.248], ["M9", 334.8, 214.704], ["M9", 334.8, 218.16], ["M9", 334.8, 221.616], ["M9", 334.8, 225.072],
  ["M9", 369.36, 211.248], ["M9", 369.36, 214.704], ["M9", 369.36, 218.16], ["M9", 369.36, 221.616], ["M9", 369.36, 225.072], ["M9", 378, 211.248], ["M9", 378, 214.704], ["M9", 378, 218.16], ["M9", 378, 221.616], ["M9", 378, 225.072],
  ["M9", 412.56, 211.248], ["M9", 412.56, 214.704], ["M9", 412.56, 218.16], ["M9", 412.56, 221.616], ["M9", 412.56, 225.072], ["M9", 421.2, 211.248], ["M9", 421.2, 214.704], ["M9", 421.2, 218.16], ["M9", 421.2, 221.616], ["M9", 421.2, 225.072],
  ["M9", 23.76, 254.448], ["M9", 23.76, 257.904], ["M9", 23.76, 261.36], ["M9", 23.76, 264.816], ["M9", 23.76, 268.272], ["M9", 32.4, 254.448], ["M9", 32.4, 257.904], ["M9", 32.4, 261.36], ["M9", 32.4, 264.816], ["M9", 32.4, 268.272],
  ["M9", 66.96, 254.448], ["M9", 66.96, 257.904], ["M9", 66.96, 261.36], ["M9", 66.96, 264.816], ["M9", 66.96, 268.272], ["M9", 75.6, 254.448], ["M9", 75.6, 257.904], ["M9", 75.6, 261.36], ["M9", 75.6, 264.816], ["M9", 75.6, 268.272],
  ["M9", 110.16, 254.448], ["M9", 110.16, 257.904], ["M9", 110.16, 261.36], ["M9", 110.16, 264.816], ["M9", 110.16, 268.272], ["M9", 118.8, 254.448], ["M9", 118.8, 257.904], ["M9", 118.8, 261.36], ["M9", 118.8, 264.816], ["M9", 118.8, 268.272],
  ["M9", 153.36, 254.448], ["M9", 153.36, 257.904], ["M9", 153.36, 261.36], ["M9", 153.36, 264.816], ["M9", 153.36, 268.272], ["M9", 162, 254.448], ["M9", 162, 257.904], ["M9", 162, 261.36], ["M9", 162, 264.816], ["M9", 162, 268.272],
  ["M9", 196.56, 254.448], ["M9", 196.56, 257.904], ["M9", 196.56, 261.36], ["M9", 196.56, 264.816], ["M9", 196.56, 268.272], ["M9", 205.2, 254.448], ["M9", 205.2, 257.904], ["M9", 205.2, 261.36], ["M9", 205.2, 264.816], ["M9", 205.2, 268.272],
  ["M9", 239.76, 254.448], ["M9", 239.76, 257.904], ["M9", 239.76, 261.36], ["M9", 239.76, 264.816], ["M9", 239.76, 268.272], ["M9", 248.4, 254.448], ["M9", 248.4, 257.904], ["M9", 248.4, 261.36], ["M9", 248.4, 264.816], ["M9", 248.4, 268.272],
  ["M9", 282.96, 254.448], ["M9", 282.96, 257.904], ["M9", 282.96, 261.36], ["M9", 282.96, 264.816], ["M9", 282.96, 268.272], ["M9", 291.6, 254.448], ["M9", 291.6, 257.904], ["M9", 291.6, 261.36], ["M9", 291.6, 264.816], ["M9", 291.6, 268.272],
  ["M9", 326.16, 254.448], ["M9", 326.16, 257.904], ["M9", 326.16, 261.36], ["M9", 326.16, 264.816], ["M9", 326.16, 268.272], ["M9", 334.8, 254.448], ["M9", 334.8, 257.904], ["M9", 334.8, 261.36], ["M9", 334.8, 264.816], ["M9", 334.8, 268.272],
  ["M9", 369.36, 254.448], ["M9", 369.36, 257.904], ["M9", 369.36, 261.36], ["M9", 369.36, 264.816], ["M9", 369.36, 268.272], ["M9", 378, 254.448], ["M9", 378, 257.904], ["M9", 378, 261.36], ["M9", 378, 264.816], ["M9", 378, 268.272],
  ["M9", 412.56, 254.448], ["M9", 412.56, 257.904], ["M9", 412.56, 261.36], ["M9", 412.56, 264.816], ["M9", 412.56, 268.272], ["M9", 421.2, 254.448], ["M9", 421.2, 257.904], ["M9", 421.2, 261.36], ["M9", 421.2, 264.816], ["M9", 421.2, 268.272],
  ["M9", 23.76, 297.648], ["M9", 23.76, 301.104], ["M9", 23.76, 304.56], ["M9", 23.76, 308.016], ["M9", 23.76, 311.472], ["M9", 32.4, 297.648], ["M9", 32.4, 301.104], ["M9", 32.4, 304.56], ["M9", 32.4, 308.016], ["M9", 32.4, 311.472],
  ["M9", 66.96, 297.648], ["M9", 66.96, 301.104], ["M9", 66.96, 304.56], ["M9", 66.96, 308.016], ["M9", 66.96, 311.472], ["M9", 75.6, 297.648], ["M9", 75.6, 301.104], ["M9", 75.6, 304.56], ["M9", 75.6, 308.016], ["M9", 75.6, 311.472],
  ["M9", 110.16, 297.648], ["M9", 110.16, 301.104], ["M9", 110.16, 304.56], ["M9", 110.16, 308.016], ["M9", 110.16, 311.472], ["M9", 118.8, 297.648], ["M9", 118.8, 301.104], ["M9", 118.8, 304.56], ["M9", 118.8, 308.016], ["M9", 118.8, 311.472],
  ["M9", 153.36, 297.648], ["M9", 153.36, 301.104], ["M9", 153.36, 304.56], ["M9", 153.36, 308.016], ["M9", 153.36, 311.472], ["M9", 162, 297.648], ["M9", 162, 301.104], ["M9", 162, 304.56], ["M9", 162, 308.016], ["M9", 162, 311.472],
  ["M9", 196.56, 297.648], ["M9", 196.56, 301.104], ["M9", 196.56, 304.56], ["M9", 196.56, 308.016], ["M9", 196.56, 311.472], ["M9", 205.2, 297.648], ["M9", 205.2, 301.104], ["M9", 205.2, 304.56], ["M9", 205.2, 308.016], ["M9", 205.2, 311.472],
  ["M9", 239.76, 297.648], ["M9", 239.76, 301.104], ["M9", 239.76, 304.56], ["M9", 239.76, 308.016], ["M9", 239.76, 311.472], ["M9", 248.4, 297.648], ["M9", 248.4, 301.104], ["M9", 248.4, 304.56], ["M9", 248.4, 308.016], ["M9", 248.4, 311.472],
  ["M9", 282.96, 297.648], ["M9", 282.96, 301.104], ["M9", 282.96, 304.56], ["M9", 282.96, 308.016], ["M9", 282.96, 311.472], ["M9", 291.6, 297.648], ["M9", 291.6, 301.104], ["M9", 291.6, 304.56], ["M9", 291.6, 308.016], ["M9", 291.6, 311.472],
  ["M9", 326.16, 297.648], ["M9", 326.16, 301.104], ["M9", 326.16, 304.56], ["M9", 326.16, 308.016], ["M9", 326.16, 311.472], ["M9", 334.8, 297.648], ["M9", 334.8, 301.104], ["M9", 334.8, 304.56], ["M9", 334.8, 308.016], ["M9", 334.8, 311.472],
  ["M9", 369.36, 297.648], ["M9", 369.36, 301.104], ["M9", 369.36, 304.56], ["M9", 369.36, 308.016], ["M9", 369.36, 311.472], ["M9", 378, 297.648], ["M9", 378, 301.104], ["M9", 378, 304.56], ["M9", 378, 308.016], ["M9", 378, 311.472],
  ["M9", 412.56, 297.648], ["M9", 412.56, 301.104], ["M9", 412.56, 304.56], ["M9", 412.56, 308.016], ["M9", 412.56, 311.472], ["M9", 421.2, 297.648], ["M9", 421.2, 301.104], ["M9", 421.2, 304.56], ["M9", 421.2, 308.016], ["M9", 421.2, 311.472],
  ["M9", 23.76, 340.848], ["M9", 23.76, 344.304], ["M9", 23.76, 347.76], ["M9", 23.76, 351.216], ["M9", 23.76, 354.672], ["M9", 32.4, 340.848], ["M9", 32.4, 344.304], ["M9", 32.4, 347.76], ["M9", 32.4, 351.216], ["M9", 32.4, 354.672],
  ["M9", 66.96, 340.848], ["M9", 66.96, 344.304], ["M9", 66.96, 347.76], ["M9", 66.96, 351.216], ["M9", 66.96, 354.672], ["M9", 75.6, 340.848], ["M9", 75.6, 344.304], ["M9", 75.6, 347.76], ["M9", 75.6, 351.216], ["M9", 75.6, 354.672],
  ["M9", 110.16, 340.848], ["M9", 110.16, 344.304], ["M9", 110.16, 347.76], ["M9", 110.16, 351.216], ["M9", 110.16, 354.672], ["M9", 118.8, 340.848], ["M9", 118.8, 344.304], ["M9", 118.8, 347.76], ["M9", 118.8, 351.216], ["M9", 118.8, 354.672],
  ["M9", 153.36, 340.848], ["M9", 153.36, 344.304], ["M9", 153.36, 347.76], ["M9", 153.36, 351.216], ["M9", 153.36, 354.672], ["M9", 162, 340.848], ["M9", 162, 344.304], ["M9", 162, 347.76], ["M9", 162, 351.216], ["M9", 162, 354.672],
  ["M9", 196.56, 340.848], ["M9", 196.56, 344.304], ["M9", 196.56, 347.76], ["M9", 196.56, 351.216], ["M9", 196.56, 354.672], ["M9", 205.2, 340.848], ["M9", 205.2, 344.304], ["M9", 205.2, 347.76], ["M9", 205.2, 351.216], ["M9", 205.2, 354.672],
  ["M9", 239.76, 340.848], ["M9", 239.76, 344.304], ["M9", 239.76, 347.76], ["M9", 239.76, 351.216], ["M9", 239.76, 354.672], ["M9", 248.4, 340.848], ["M9", 248.4, 344.304], ["M9", 248.4, 347.76], ["M9", 248.4, 351.216], ["M9", 248.4, 354.672],
  ["M9", 282.96, 340.848], ["M9", 282.96, 344.304], ["M9", 282.96, 347.76], ["M9", 282.96, 351.216], ["M9", 282.96, 354.672], ["M9", 291.6, 340.848], ["M9", 291.6, 344.304], ["M9", 291.6, 347.76], ["M9", 291.6, 351.216], ["M9", 291.6, 354.672],
  ["M9", 326.16, 340.848], ["M9", 326.16, 344.304], ["M9", 326.16, 347.76], ["M9", 326.16, 351.216], ["M9", 326.16, 354.672], ["M9", 334.8, 340.848], ["M9", 334.8, 344.304], ["M9", 334.8, 347.76], ["M9", 334.8, 351.216], ["M9", 334.8, 354.672],
  ["M9", 369.36, 340.848], ["M9", 369.36, 344.304], ["M9", 369.36, 347.76], ["M9", 369.36, 351.216], ["M9", 369.36, 354.672], ["M9", 378, 340.848], ["M9", 378, 344.304], ["M9", 378, 347.76], ["M9", 378, 351.216], ["M9", 378, 354.672],
  ["M9", 412.56, 340.848], ["M9", 412.56, 344.304], ["M9", 412.56, 347.76], ["M9", 412.56, 351.216], ["M9", 412.56, 354.672], ["M9", 421.2, 340.848], ["M9", 421.2, 344.304], ["M9", 421.2, 347.76], ["M9", 421.2, 351.216], ["M9", 421.2, 354.672],
]
