include = "signoff/kvsu_bank_1250.limits.toml"
design = "designs/kvsu_bank_1250.json"

# the layout run that sign-off reads: make passes RUN, base unless given
[vars]
run = "base"

[files]
synth = "build/flow/kvsu_bank_1250/$run/synth/kvsu_bank.v"
def = "build/flow/kvsu_bank_1250/$run/results/6_final.def"
gds = "build/flow/kvsu_bank_1250/$run/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kvsu_bank/func.sdc"]
vars = { CORE_PERIOD = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/kvsu_bank/shift.sdc"]
vars = { CORE_PERIOD = "800" }

[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.sv"]

# the descriptor macro of the top, which the bench around the partition holds
[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]

# Port budgets, split with the top's stations, and the minimum input delays that the grade's top
# gives (the budgets manual). Each group's entry comes before the mode's entry for every port.
[[timing.port]]
name = ["app_*"]
modes = ["func"]
input_ns = [0.008, 0.40]

[[timing.port]]
name = ["rdesc_*"]
modes = ["func"]
input_ns = [0.010, 0.40]

[[timing.port]]
name = ["adesc_*"]
modes = ["func"]
input_ns = [0.013, 0.40]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.016, 0.40]

[[timing.port]]
name = ["rd_*", "err_*"]
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.034, 0.55]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.60]

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["app_*"]
modes = ["shift"]
input_ns = [0.008, 1.0]

[[timing.port]]
name = ["rdesc_*"]
modes = ["shift"]
input_ns = [0.010, 1.0]

[[timing.port]]
name = ["adesc_*"]
modes = ["shift"]
input_ns = [0.013, 1.0]

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.016, 1.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.034, 1.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# the scan enable, after the top's port and enable tree
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 1.4]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement"
