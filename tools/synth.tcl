set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# libraries, lvt first so that it sets the units and the flops; sram and partition views last
read_liberty {*}$::env(SYNTH_LIBS)
set_dont_use $::env(SYNTH_DONT_USE)

# design
set boxes {}
foreach box $::env(SYNTH_BLACKBOX) { lappend boxes -blackbox $box }
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_RTL)

# registers pair by name with the rtl, for the equivalence and rtl checks of sign-off
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_thread_count $::env(SYNTH_THREADS)

# placement loses some of what the estimate gives: paths between registers get 5% on top of the sdc
# derate, and every path aims at 94% of the period, since the default spends all spare time on area
set_layout_estimate -figures {derate 0.05 aim 0.94}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells.txt
write_netlist $out/$top.v
