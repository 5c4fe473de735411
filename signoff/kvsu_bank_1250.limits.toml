# kvsu_bank_1250: the bank partition at the 1.25 GHz speed grade, placed four times in kvsu_1250
kind = "block"
kit = "asap7"

# the same RTL as kvsu_bank: about 24,000 cells planned; synthesis settings alone move the count by half
cells = 48000

[limits]
# the 2.5% static drop per rail is shared with the top level, whose share is 2.0%
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock, 1.25 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.027]

# scan shift at 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# sub-bank macro power at full rate (estimate): 4 mW at 1.125 GHz, scaled by the clock and rounded up
[power.macro_mw]
fakeram_256x128 = 4.45

# the same outline as kvsu_bank, so that the grade takes the same four placements: 207.36 x 139.32 um
[[goal]]
figure = "die_area_um2"
max = 28890
