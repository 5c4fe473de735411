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
# four placements, as flat hold reads it against this level's own, less 6 ps (budgets), for the
# grade of the period.
set minimum_inputs [dict get {
  888.9 {app_* 15 rdesc_* 12 adesc_* 22 rst_n 30 scan_in* 45}
  800 {app_* 8 rdesc_* 10 adesc_* 13 rst_n 16 scan_in* 34}
} $::env(CORE_PERIOD)]
foreach {ports delay} $minimum_inputs {
  set_input_delay {*}$outside -min $delay [get_ports $ports]
}

# the scan enable switches between shift and capture under this clock, and reaches the partition
# through the top's enable tree after the top's own 1.0 ns
set_input_delay {*}$outside -max 1400 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_output_delay {*}$outside -max 1000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
