# kvsu_1250: the unit at the 1.25 GHz speed grade, top level around four kvsu_bank_1250 partitions
kind = "block"
kit = "asap7"

# the same RTL as kvsu: about 16,000 cells of the top's own; synthesis settings alone move the count by half
cells = 32000

[limits]
# the 2.5% static drop per rail is shared with the partitions, whose share is 0.5%
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, 1.25 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.027]

# AXI clock, half rate from the same source
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.027]

# scan shift at 200 MHz, every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# The port budgets keep the 1.125 GHz grade's figures in ns: the neighbours' output and input
# paths do not shorten with the clock, so the faster cycle is taken from the unit's own share.

# append input; the projection unit abuts west
[[timing.port]]
name = ["app_*"]
modes = ["func"]
input_ns = [0.0, 0.36]

# stream-start command from the distant chip sequencer
[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.48]

# east streams; the attention slices abut east
[[timing.port]]
name = ["st_*"]
modes = ["func"]
output_ns = [0.0, 0.40]
load_ff = 4.0

# AXI4-Lite and the error interrupt, against axi_clk
[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.89]
output_ns = [0.0, 0.89]
load_ff = 10.0

# every other port in functional mode, and every port's driver
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# descriptor macro power at full rate (estimate): 2 mW at 1.125 GHz, scaled by the clock and rounded up
[power.macro_mw]
fakeram_256x64 = 2.23

# four streams, one beat per cycle each, while appends arrive at one beat per cycle
[[goal]]
figure = "bench_stream_beats_per_cycle"
min = 4.0

# read beat to the east port register, at most 12 cycles and identical for every bank
[[goal]]
figure = "bench_read_latency_max_cycles"
max = 12

[[goal]]
figure = "bench_read_latency_spread_cycles"
max = 0

# an append without a collision is readable 7 cycles after it enters
[[goal]]
figure = "bench_append_visible_cycles"
max = 7

# the same outline as kvsu, so that the grade takes the unit's place on the chip: 449.28 x 362.88 um
[[goal]]
figure = "die_area_um2"
max = 163035
