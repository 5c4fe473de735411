# kvsu_bank: the bank partition, hardened and placed four times in kvsu
kind = "block"
kit = "asap7"

# about 24,000 cells planned; synthesis settings alone move the count by half
cells = 48000

[limits]
# the 2.5% static drop per rail is shared with the top level, whose share is 2.0%
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock, 1.125 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

# scan shift at 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# sub-bank macro power at full rate (estimate)
[power.macro_mw]
fakeram_256x128 = 4.0

# outline fixed at the RTL freeze from 52% utilization: 207.36 x 139.32 um
[[goal]]
figure = "die_area_um2"
max = 28890
