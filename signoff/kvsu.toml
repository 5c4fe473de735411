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
  ["M9", 88.56, 16.848], ["M9", 88.56, 20.304], ["M9", 88.56, 23.76], ["M9", 88.56, 27.216], ["M9", 88.56, 30.672], ["M9", 97.2, 16.848], ["M9", 97.2, 20.304], ["M9", 97.2, 23.76], ["M9", 97.2, 27.216], ["M9", 97.2, 30.672],
  ["M9", 157.68, 16.848], ["M9", 157.68, 20.304], ["M9", 157.68, 23.76], ["M9", 157.68, 27.216], ["M9", 157.68, 30.672], ["M9", 166.32, 16.848], ["M9", 166.32, 20.304], ["M9", 166.32, 23.76], ["M9", 166.32, 27.216], ["M9", 166.32, 30.672],
  ["M9", 226.8, 16.848], ["M9", 226.8, 20.304], ["M9", 226.8, 23.76], ["M9", 226.8, 27.216], ["M9", 226.8, 30.672], ["M9", 235.44, 16.848], ["M9", 235.44, 20.304], ["M9", 235.44, 23.76], ["M9", 235.44, 27.216], ["M9", 235.44, 30.672],
  ["M9", 295.92, 16.848], ["M9", 295.92, 20.304], ["M9", 295.92, 23.76], ["M9", 295.92, 27.216], ["M9", 295.92, 30.672], ["M9", 304.56, 16.848], ["M9", 304.56, 20.304], ["M9", 304.56, 23.76], ["M9", 304.56, 27.216], ["M9", 304.56, 30.672],
  ["M9", 365.04, 16.848], ["M9", 365.04, 20.304], ["M9", 365.04, 23.76], ["M9", 365.04, 27.216], ["M9", 365.04, 30.672], ["M9", 373.68, 16.848], ["M9", 373.68, 20.304], ["M9", 373.68, 23.76], ["M9", 373.68, 27.216], ["M9", 373.68, 30.672],
  ["M9", 434.16, 16.848], ["M9", 434.16, 20.304], ["M9", 434.16, 23.76], ["M9", 434.16, 27.216], ["M9", 434.16, 30.672], ["M9", 442.8, 16.848], ["M9", 442.8, 20.304], ["M9", 442.8, 23.76], ["M9", 442.8, 27.216], ["M9", 442.8, 30.672],
  ["M9", 19.44, 85.968], ["M9", 19.44, 89.424], ["M9", 19.44, 92.88], ["M9", 19.44, 96.336], ["M9", 19.44, 99.792], ["M9", 28.08, 85.968], ["M9", 28.08, 89.424], ["M9", 28.08, 92.88], ["M9", 28.08, 96.336], ["M9", 28.08, 99.792],
  ["M9", 88.56, 85.968], ["M9", 88.56, 89.424], ["M9", 88.56, 92.88], ["M9", 88.56, 96.336], ["M9", 88.56, 99.792], ["M9", 97.2, 85.968], ["M9", 97.2, 89.424], ["M9", 97.2, 92.88], ["M9", 97.2, 96.336], ["M9", 97.2, 99.792],
  ["M9", 157.68, 85.968], ["M9", 157.68, 89.424], ["M9", 157.68, 92.88], ["M9", 157.68, 96.336], ["M9", 157.68, 99.792], ["M9", 166.32, 85.968], ["M9", 166.32, 89.424], ["M9", 166.32, 92.88], ["M9", 166.32, 96.336], ["M9", 166.32, 99.792],
  ["M9", 226.8, 85.968], ["M9", 226.8, 89.424], ["M9", 226.8, 92.88], ["M9", 226.8, 96.336], ["M9", 226.8, 99.792], ["M9", 235.44, 85.968], ["M9", 235.44, 89.424], ["M9", 235.44, 92.88], ["M9", 235.44, 96.336], ["M9", 235.44, 99.792],
  ["M9", 295.92, 85.968], ["M9", 295.92, 89.424], ["M9", 295.92, 92.88], ["M9", 295.92, 96.336], ["M9", 295.92, 99.792], ["M9", 304.56, 85.968], ["M9", 304.56, 89.424], ["M9", 304.56, 92.88], ["M9", 304.56, 96.336], ["M9", 304.56, 99.792],
  ["M9", 365.04, 85.968], ["M9", 365.04, 89.424], ["M9", 365.04, 92.88], ["M9", 365.04, 96.336], ["M9", 365.04, 99.792], ["M9", 373.68, 85.968], ["M9", 373.68, 89.424], ["M9", 373.68, 92.88], ["M9", 373.68, 96.336], ["M9", 373.68, 99.792],
  ["M9", 434.16, 85.968], ["M9", 434.16, 89.424], ["M9", 434.16, 92.88], ["M9", 434.16, 96.336], ["M9", 434.16, 99.792], ["M9", 442.8, 85.968], ["M9", 442.8, 89.424], ["M9", 442.8, 92.88], ["M9", 442.8, 96.336], ["M9", 442.8, 99.792],
  ["M9", 19.44, 155.088], ["M9", 19.44, 158.544], ["M9", 19.44, 162], ["M9", 19.44, 165.456], ["M9", 19.44, 168.912], ["M9", 28.08, 155.088], ["M9", 28.08, 158.544], ["M9", 28.08, 162], ["M9", 28.08, 165.456], ["M9", 28.08, 168.912],
  ["M9", 88.56, 155.088], ["M9", 88.56, 158.544], ["M9", 88.56, 162], ["M9", 88.56, 165.456], ["M9", 88.56, 168.912], ["M9", 97.2, 155.088], ["M9", 97.2, 158.544], ["M9", 97.2, 162], ["M9", 97.2, 165.456], ["M9", 97.2, 168.912],
  ["M9", 157.68, 155.088], ["M9", 157.68, 158.544], ["M9", 157.68, 162], ["M9", 157.68, 165.456], ["M9", 157.68, 168.912], ["M9", 166.32, 155.088], ["M9", 166.32, 158.544], ["M9", 166.32, 162], ["M9", 166.32, 165.456], ["M9", 166.32, 168.912],
  ["M9", 226.8, 155.088], ["M9", 226.8, 158.544], ["M9", 226.8, 162], ["M9", 226.8, 165.456], ["M9", 226.8, 168.912], ["M9", 235.44, 155.088], ["M9", 235.44, 158.544], ["M9", 235.44, 162], ["M9", 235.44, 165.456], ["M9", 235.44, 168.912],
  ["M9", 295.92, 155.088], ["M9", 295.92, 158.544], ["M9", 295.92, 162], ["M9", 295.92, 165.456], ["M9", 295.92, 168.912], ["M9", 304.56, 155.088], ["M9", 304.56, 158.544], ["M9", 304.56, 162], ["M9", 304.56, 165.456], ["M9", 304.56, 168.912],
  ["M9", 365.04, 155.088], ["M9", 365.04, 158.544], ["M9", 365.04, 162], ["M9", 365.04, 165.456], ["M9", 365.04, 168.912], ["M9", 373.68, 155.088], ["M9", 373.68, 158.544], ["M9", 373.68, 162], ["M9", 373.68, 165.456], ["M9", 373.68, 168.912],
  ["M9", 434.16, 155.088], ["M9", 434.16, 158.544], ["M9", 434.16, 162], ["M9", 434.16, 165.456], ["M9", 434.16, 168.912], ["M9", 442.8, 155.088], ["M9", 442.8, 158.544], ["M9", 442.8, 162], ["M9", 442.8, 165.456], ["M9", 442.8, 168.912],
  ["M9", 19.44, 224.208], ["M9", 19.44, 227.664], ["M9", 19.44, 231.12], ["M9", 19.44, 234.576], ["M9", 19.44, 238.032], ["M9", 28.08, 224.208], ["M9", 28.08, 227.664], ["M9", 28.08, 231.12], ["M9", 28.08, 234.576], ["M9", 28.08, 238.032],
  ["M9", 88.56, 224.208], ["M9", 88.56, 227.664], ["M9", 88.56, 231.12], ["M9", 88.56, 234.576], ["M9", 88.56, 238.032], ["M9", 97.2, 224.208], ["M9", 97.2, 227.664], ["M9", 97.2, 231.12], ["M9", 97.2, 234.576], ["M9", 97.2, 238.032],
  ["M9", 157.68, 224.208], ["M9", 157.68, 227.664], ["M9", 157.68, 231.12], ["M9", 157.68, 234.576], ["M9", 157.68, 238.032], ["M9", 166.32, 224.208], ["M9", 166.32, 227.664], ["M9", 166.32, 231.12], ["M9", 166.32, 234.576], ["M9", 166.32, 238.032],
  ["M9", 226.8, 224.208], ["M9", 226.8, 227.664], ["M9", 226.8, 231.12], ["M9", 226.8, 234.576], ["M9", 226.8, 238.032], ["M9", 235.44, 224.208], ["M9", 235.44, 227.664], ["M9", 235.44, 231.12], ["M9", 235.44, 234.576], ["M9", 235.44, 238.032],
  ["M9", 295.92, 224.208], ["M9", 295.92, 227.664], ["M9", 295.92, 231.12], ["M9", 295.92, 234.576], ["M9", 295.92, 238.032], ["M9", 304.56, 224.208], ["M9", 304.56, 227.664], ["M9", 304.56, 231.12], ["M9", 304.56, 234.576], ["M9", 304.56, 238.032],
  ["M9", 365.04, 224.208], ["M9", 365.04, 227.664], ["M9", 365.04, 231.12], ["M9", 365.04, 234.576], ["M9", 365.04, 238.032], ["M9", 373.68, 224.208], ["M9", 373.68, 227.664], ["M9", 373.68, 231.12], ["M9", 373.68, 234.576], ["M9", 373.68, 238.032],
  ["M9", 434.16, 224.208], ["M9", 434.16, 227.664], ["M9", 434.16, 231.12], ["M9", 434.16, 234.576], ["M9", 434.16, 238.032], ["M9", 442.8, 224.208], ["M9", 442.8, 227.664], ["M9", 442.8, 231.12], ["M9", 442.8, 234.576], ["M9", 442.8, 238.032],
  ["M9", 19.44, 293.328], ["M9", 19.44, 296.784], ["M9", 19.44, 300.24], ["M9", 19.44, 303.696], ["M9", 19.44, 307.152], ["M9", 28.08, 293.328], ["M9", 28.08, 296.784], ["M9", 28.08, 300.24], ["M9", 28.08, 303.696], ["M9", 28.08, 307.152],
  ["M9", 88.56, 293.328], ["M9", 88.56, 296.784], ["M9", 88.56, 300.24], ["M9", 88.56, 303.696], ["M9", 88.56, 307.152], ["M9", 97.2, 293.328], ["M9", 97.2, 296.784], ["M9", 97.2, 300.24], ["M9", 97.2, 303.696], ["M9", 97.2, 307.152],
  ["M9", 157.68, 293.328], ["M9", 157.68, 296.784], ["M9", 157.68, 300.24], ["M9", 157.68, 303.696], ["M9", 157.68, 307.152], ["M9", 166.32, 293.328], ["M9", 166.32, 296.784], ["M9", 166.32, 300.24], ["M9", 166.32, 303.696], ["M9", 166.32, 307.152],
  ["M9", 226.8, 293.328], ["M9", 226.8, 296.784], ["M9", 226.8, 300.24], ["M9", 226.8, 303.696], ["M9", 226.8, 307.152], ["M9", 235.44, 293.328], ["M9", 235.44, 296.784], ["M9", 235.44, 300.24], ["M9", 235.44, 303.696], ["M9", 235.44, 307.152],
  ["M9", 295.92, 293.328], ["M9", 295.92, 296.784], ["M9", 295.92, 300.24], ["M9", 295.92, 303.696], ["M9", 295.92, 307.152], ["M9", 304.56, 293.328], ["M9", 304.56, 296.784], ["M9", 304.56, 300.24], ["M9", 304.56, 303.696], ["M9", 304.56, 307.152],
  ["M9", 365.04, 293.328], ["M9", 365.04, 296.784], ["M9", 365.04, 300.24], ["M9", 365.04, 303.696], ["M9", 365.04, 307.152], ["M9", 373.68, 293.328], ["M9", 373.68, 296.784], ["M9", 373.68, 300.24], ["M9", 373.68, 303.696], ["M9", 373.68, 307.152],
  ["M9", 434.16, 293.328], ["M9", 434.16, 296.784], ["M9", 434.16, 300.24], ["M9", 434.16, 303.696], ["M9", 434.16, 307.152], ["M9", 442.8, 293.328], ["M9", 442.8, 296.784], ["M9", 442.8, 300.24], ["M9", 442.8, 303.696], ["M9", 442.8, 307.152],
]
sources.VSS = [
  ["M9", 49.68, 47.088], ["M9", 49.68, 50.544], ["M9", 49.68, 54], ["M9", 49.68, 57.456], ["M9", 49.68, 60.912], ["M9", 58.32, 47.088], ["M9", 58.32, 50.544], ["M9", 58.32, 54], ["M9", 58.32, 57.456], ["M9", 58.32, 60.912],
  ["M9", 118.8, 47.088], ["M9", 118.8, 50.544], ["M9", 118.8, 54], ["M9", 118.8, 57.456], ["M9", 118.8, 60.912], ["M9", 127.44, 47.088], ["M9", 127.44, 50.544], ["M9", 127.44, 54], ["M9", 127.44, 57.456], ["M9", 127.44, 60.912],
  ["M9", 187.92, 47.088], ["M9", 187.92, 50.544], ["M9", 187.92, 54], ["M9", 187.92, 57.456], ["M9", 187.92, 60.912], ["M9", 196.56, 47.088], ["M9", 196.56, 50.544], ["M9", 196.56, 54], ["M9", 196.56, 57.456], ["M9", 196.56, 60.912],
  ["M9", 257.04, 47.088], ["M9", 257.04, 50.544], ["M9", 257.04, 54], ["M9", 257.04, 57.456], ["M9", 257.04, 60.912], ["M9", 265.68, 47.088], ["M9", 265.68, 50.544], ["M9", 265.68, 54], ["M9", 265.68, 57.456], ["M9", 265.68, 60.912],
  ["M9", 326.16, 47.088], ["M9", 326.16, 50.544], ["M9", 326.16, 54], ["M9", 326.16, 57.456], ["M9", 326.16, 60.912], ["M9", 334.8, 47.088], ["M9", 334.8, 50.544], ["M9", 334.8, 54], ["M9", 334.8, 57.456], ["M9", 334.8, 60.912],
  ["M9", 395.28, 47.088], ["M9", 395.28, 50.544], ["M9", 395.28, 54], ["M9", 395.28, 57.456], ["M9", 395.28, 60.912], ["M9", 403.92, 47.088], ["M9", 403.92, 50.544], ["M9", 403.92, 54], ["M9", 403.92, 57.456], ["M9", 403.92, 60.912],
  ["M9", 49.68, 116.208], ["M9", 49.68, 119.664], ["M9", 49.68, 123.12], ["M9", 49.68, 126.576], ["M9", 49.68, 130.032], ["M9", 58.32, 116.208], ["M9", 58.32, 119.664], ["M9", 58.32, 123.12], ["M9", 58.32, 126.576], ["M9", 58.32, 130.032],
  ["M9", 118.8, 116.208], ["M9", 118.8, 119.664], ["M9", 118.8, 123.12], ["M9", 118.8, 126.576], ["M9", 118.8, 130.032], ["M9", 127.44, 116.208], ["M9", 127.44, 119.664], ["M9", 127.44, 123.12], ["M9", 127.44, 126.576], ["M9", 127.44, 130.032],
  ["M9", 187.92, 116.208], ["M9", 187.92, 119.664], ["M9", 187.92, 123.12], ["M9", 187.92, 126.576], ["M9", 187.92, 130.032], ["M9", 196.56, 116.208], ["M9", 196.56, 119.664], ["M9", 196.56, 123.12], ["M9", 196.56, 126.576], ["M9", 196.56, 130.032],
  ["M9", 257.04, 116.208], ["M9", 257.04, 119.664], ["M9", 257.04, 123.12], ["M9", 257.04, 126.576], ["M9", 257.04, 130.032], ["M9", 265.68, 116.208], ["M9", 265.68, 119.664], ["M9", 265.68, 123.12], ["M9", 265.68, 126.576], ["M9", 265.68, 130.032],
  ["M9", 326.16, 116.208], ["M9", 326.16, 119.664], ["M9", 326.16, 123.12], ["M9", 326.16, 126.576], ["M9", 326.16, 130.032], ["M9", 334.8, 116.208], ["M9", 334.8, 119.664], ["M9", 334.8, 123.12], ["M9", 334.8, 126.576], ["M9", 334.8, 130.032],
  ["M9", 395.28, 116.208], ["M9", 395.28, 119.664], ["M9", 395.28, 123.12], ["M9", 395.28, 126.576], ["M9", 395.28, 130.032], ["M9", 403.92, 116.208], ["M9", 403.92, 119.664], ["M9", 403.92, 123.12], ["M9", 403.92, 126.576], ["M9", 403.92, 130.032],
  ["M9", 49.68, 185.328], ["M9", 49.68, 188.784], ["M9", 49.68, 192.24], ["M9", 49.68, 195.696], ["M9", 49.68, 199.152], ["M9", 58.32, 185.328], ["M9", 58.32, 188.784], ["M9", 58.32, 192.24], ["M9", 58.32, 195.696], ["M9", 58.32, 199.152],
  ["M9", 118.8, 185.328], ["M9", 118.8, 188.784], ["M9", 118.8, 192.24], ["M9", 118.8, 195.696], ["M9", 118.8, 199.152], ["M9", 127.44, 185.328], ["M9", 127.44, 188.784], ["M9", 127.44, 192.24], ["M9", 127.44, 195.696], ["M9", 127.44, 199.152],
  ["M9", 187.92, 185.328], ["M9", 187.92, 188.784], ["M9", 187.92, 192.24], ["M9", 187.92, 195.696], ["M9", 187.92, 199.152], ["M9", 196.56, 185.328], ["M9", 196.56, 188.784], ["M9", 196.56, 192.24], ["M9", 196.56, 195.696], ["M9", 196.56, 199.152],
  ["M9", 257.04, 185.328], ["M9", 257.04, 188.784], ["M9", 257.04, 192.24], ["M9", 257.04, 195.696], ["M9", 257.04, 199.152], ["M9", 265.68, 185.328], ["M9", 265.68, 188.784], ["M9", 265.68, 192.24], ["M9", 265.68, 195.696], ["M9", 265.68, 199.152],
  ["M9", 326.16, 185.328], ["M9", 326.16, 188.784], ["M9", 326.16, 192.24], ["M9", 326.16, 195.696], ["M9", 326.16, 199.152], ["M9", 334.8, 185.328], ["M9", 334.8, 188.784], ["M9", 334.8, 192.24], ["M9", 334.8, 195.696], ["M9", 334.8, 199.152],
  ["M9", 395.28, 185.328], ["M9", 395.28, 188.784], ["M9", 395.28, 192.24], ["M9", 395.28, 195.696], ["M9", 395.28, 199.152], ["M9", 403.92, 185.328], ["M9", 403.92, 188.784], ["M9", 403.92, 192.24], ["M9", 403.92, 195.696], ["M9", 403.92, 199.152],
  ["M9", 49.68, 254.448], ["M9", 49.68, 257.904], ["M9", 49.68, 261.36], ["M9", 49.68, 264.816], ["M9", 49.68, 268.272], ["M9", 58.32, 254.448], ["M9", 58.32, 257.904], ["M9", 58.32, 261.36], ["M9", 58.32, 264.816], ["M9", 58.32, 268.272],
  ["M9", 118.8, 254.448], ["M9", 118.8, 257.904], ["M9", 118.8, 261.36], ["M9", 118.8, 264.816], ["M9", 118.8, 268.272], ["M9", 127.44, 254.448], ["M9", 127.44, 257.904], ["M9", 127.44, 261.36], ["M9", 127.44, 264.816], ["M9", 127.44, 268.272],
  ["M9", 187.92, 254.448], ["M9", 187.92, 257.904], ["M9", 187.92, 261.36], ["M9", 187.92, 264.816], ["M9", 187.92, 268.272], ["M9", 196.56, 254.448], ["M9", 196.56, 257.904], ["M9", 196.56, 261.36], ["M9", 196.56, 264.816], ["M9", 196.56, 268.272],
  ["M9", 257.04, 254.448], ["M9", 257.04, 257.904], ["M9", 257.04, 261.36], ["M9", 257.04, 264.816], ["M9", 257.04, 268.272], ["M9", 265.68, 254.448], ["M9", 265.68, 257.904], ["M9", 265.68, 261.36], ["M9", 265.68, 264.816], ["M9", 265.68, 268.272],
  ["M9", 326.16, 254.448], ["M9", 326.16, 257.904], ["M9", 326.16, 261.36], ["M9", 326.16, 264.816], ["M9", 326.16, 268.272], ["M9", 334.8, 254.448], ["M9", 334.8, 257.904], ["M9", 334.8, 261.36], ["M9", 334.8, 264.816], ["M9", 334.8, 268.272],
  ["M9", 395.28, 254.448], ["M9", 395.28, 257.904], ["M9", 395.28, 261.36], ["M9", 395.28, 264.816], ["M9", 395.28, 268.272], ["M9", 403.92, 254.448], ["M9", 403.92, 257.904], ["M9", 403.92, 261.36], ["M9", 403.92, 264.816], ["M9", 403.92, 268.272],
  ["M9", 49.68, 323.568], ["M9", 49.68, 327.024], ["M9", 49.68, 330.48], ["M9", 49.68, 333.936], ["M9", 49.68, 337.392], ["M9", 58.32, 323.568], ["M9", 58.32, 327.024], ["M9", 58.32, 330.48], ["M9", 58.32, 333.936], ["M9", 58.32, 337.392],
  ["M9", 118.8, 323.568], ["M9", 118.8, 327.024], ["M9", 118.8, 330.48], ["M9", 118.8, 333.936], ["M9", 118.8, 337.392], ["M9", 127.44, 323.568], ["M9", 127.44, 327.024], ["M9", 127.44, 330.48], ["M9", 127.44, 333.936], ["M9", 127.44, 337.392],
  ["M9", 187.92, 323.568], ["M9", 187.92, 327.024], ["M9", 187.92, 330.48], ["M9", 187.92, 333.936], ["M9", 187.92, 337.392], ["M9", 196.56, 323.568], ["M9", 196.56, 327.024], ["M9", 196.56, 330.48], ["M9", 196.56, 333.936], ["M9", 196.56, 337.392],
  ["M9", 257.04, 323.568], ["M9", 257.04, 327.024], ["M9", 257.04, 330.48], ["M9", 257.04, 333.936], ["M9", 257.04, 337.392], ["M9", 265.68, 323.568], ["M9", 265.68, 327.024], ["M9", 265.68, 330.48], ["M9", 265.68, 333.936], ["M9", 265.68, 337.392],
  ["M9", 326.16, 323.568], ["M9", 326.16, 327.024], ["M9", 326.16, 330.48], ["M9", 326.16, 333.936], ["M9", 326.16, 337.392], ["M9", 334.8, 323.568], ["M9", 334.8, 327.024], ["M9", 334.8, 330.48], ["M9", 334.8, 333.936], ["M9", 334.8, 337.392],
  ["M9", 395.28, 323.568], ["M9", 395.28, 327.024], ["M9", 395.28, 330.48], ["M9", 395.28, 333.936], ["M9", 395.28, 337.392], ["M9", 403.92, 323.568], ["M9", 403.92, 327.024], ["M9", 403.92, 330.48], ["M9", 403.92, 333.936], ["M9", 403.92, 337.392],
]
