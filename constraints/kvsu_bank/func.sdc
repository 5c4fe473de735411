source /opt/signoff/sdc.tcl

# clock: the grade's period in ps (888.9 at 1.125 GHz, 800 at 1.25 GHz), which make and the
# sign-off configurations set
set core_period $::env(CORE_PERIOD)
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the sram has a typical view only, so its delays carry twice the derate of the cells
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# drivers and loads of the top level
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# every input comes from a top register one cycle earlier, every output goes to one a cycle later
set outside [at_mean_arrival clk]
set inputs [get_ports {app_* rdesc_* adesc_* rst_n}]
set outputs [get_ports {rd_* err_*}]
set_input_delay {*}$outside -max 400 $inputs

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
set_output_delay {*}$outside -max 400 $outputs
set_output_delay {*}$outside -min 0 $outputs

# scan ports come from the top's own ports, 300 ps after the clock and across the top
set_input_delay {*}$outside -max 550 [get_ports scan_in*]

# The scan enable is low in functional use and switches only between shift and capture, under the
# 5 ns shift clock, so its paths are timed in shift mode alone.
set_case_analysis 0 [get_ports scan_en]
set_output_delay {*}$outside -max 600 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
