source /opt/signoff/sdc.tcl

# shift clock
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ports
set outside [at_mean_arrival clk]
set inputs [delete_from_list [all_inputs] [get_ports {clk scan_en}]]
set_input_delay {*}$outside -max 1000 $inputs

# Minimum input delays: the top's earliest arrival at each group of pins in the shortest of the
# four placements, as flat hold reads it against this level's own, less 6 ps (budgets).
set_input_delay {*}$outside -min 15 [get_ports app_*]
set_input_delay {*}$outside -min 12 [get_ports rdesc_*]
set_input_delay {*}$outside -min 22 [get_ports adesc_*]
set_input_delay {*}$outside -min 30 [get_ports rst_n]
set_input_delay {*}$outside -min 45 [get_ports scan_in*]

# the scan enable switches between shift and capture under this clock, and reaches the partition
# through the top's enable tree after the top's own 1.0 ns
set_input_delay {*}$outside -max 1400 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_output_delay {*}$outside -max 1000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
