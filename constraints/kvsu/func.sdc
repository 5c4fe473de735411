source /opt/signoff/sdc.tcl

# clocks: the grade's core period in ps (888.9 at 1.125 GHz, 800 at 1.25 GHz), which make and the
# sign-off configurations set
set core_period $::env(CORE_PERIOD)
create_clock -name clk -period $core_period [get_ports clk]

# axi_clk comes from the core clock's source at half rate, rising with every other clk edge,
# so the two are one synchronous group and every path between them is timed
create_clock -name axi_clk -period [expr {2 * $core_period}] -waveform [list 0 $core_period] [get_ports axi_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the descriptor srams have a typical view only, so their delays carry twice the derate of the cells
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 4 [get_ports st_*]

# west edge: append beats and commands
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 360 [get_ports app_*]
set_input_delay {*}$outside -min 0 [get_ports app_*]
set_input_delay {*}$outside -max 480 [get_ports cmd_*]
set_input_delay {*}$outside -min 0 [get_ports cmd_*]

# east edge: streams
set_output_delay {*}$outside -max 400 [get_ports st_*]
set_output_delay {*}$outside -min 0 [get_ports st_*]

# south edge: scan ports in functional use
set_input_delay {*}$outside -max 300 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# The scan enable is low in functional use and switches only between shift and capture, under the
# 5 ns shift clock, so its paths are timed in shift mode alone.
set_case_analysis 0 [get_ports scan_en]

# north edge: axi4-lite slave and interrupt
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_awprot* s_axi_wvalid s_axi_wdata* s_axi_wstrb*
    s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_arprot* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid
    s_axi_rdata* s_axi_rresp* irq}]
set axi_outside [at_mean_arrival axi_clk]
set_input_delay {*}$axi_outside -max 890 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 890 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# rst_n and axi_rst_n are asynchronous and only clear their reset synchronizers. A bound of one
# core cycle, with no hold check, keeps the assertion path short without timing it to a clock.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
