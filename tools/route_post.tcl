# Hold at the input registers lost 7 to 12 ps between the global route's estimate and extraction,
# as their clock wires were routed, and nothing repaired it after. Timing is repaired once more on
# extracted wires, with the constraints read anew so that the port budgets follow the routed tree.
# The stage keeps none of the repair's own settings, so the margin comes under a name of its own.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
# Where a level's settings give HOLD_BUDGET_MARGIN, the partitions' inputs are held to the partition's
# minimum input delays as well (flow/hold_budget.tcl).
if {[info exists ::env(HOLD_BUDGET_MARGIN)] && $::env(HOLD_BUDGET_MARGIN) ne ""} { hold_budget }
# Where they give COUPLING_HOLD_MARGIN, hold with the coupling left out is held to it as well.
if {[info exists ::env(COUPLING_HOLD_MARGIN)] && $::env(COUPLING_HOLD_MARGIN) ne ""} { coupling_hold }
# Where a level's settings give ROUTED_MORE_ROUNDS, the repair may take further rounds for limits and
# near misses, as a crowded route can undo the rounds that would mend the last pins over a limit.
set rounds [expr {[info exists ::env(ROUTED_MORE_ROUNDS)] && $::env(ROUTED_MORE_ROUNDS) ? {-more_rounds} : {}}]
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) -extract_args [list -ext_model_file $::env(RCX_RULES)] {*}$rounds

# The functional constraints hold the scan enable at 0, so no repair sees its hold paths, which sign-off
# times in shift. Into the descriptor srams' chip enables they depend on where the enable's logic
# lands: a rebuild of the 1.125 GHz top missed by 58 ps at the fast corner there (run grade-1125-1).
# Hold is repaired once more with the enable free, and setup is left as it is, since the enable's
# paths are timed at the 5 ns shift clock alone.
unset_case_analysis [get_ports scan_en]
repair_routed_timing -setup_margin -100000 -hold_margin $::env(ROUTED_HOLD_MARGIN) -skip_design \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
set_case_analysis 0 [get_ports scan_en]

# Where a level's settings give ROUTED_SHIFT_SDC, the inputs into axi_clk's registers are repaired for
# hold once more in shift mode, to ROUTED_SHIFT_HOLD_MARGIN. In shift they are timed from the register
# nearest clk's mean, which the functional constraints do not give, and axi_clk's tree, whose root
# delay chain stands at the crowded foot of the north channel, came 25 to 33 ps behind clk's at the
# fast corner from one routing to the next: sign-off missed hold by 2.5 and 12.8 ps there (runs
# release-1.5 and release-1.5a), where the flow's extraction read +8.4 ps, hence the wider margin.
# Every other path is set apart for this pass only.
if {[info exists ::env(ROUTED_SHIFT_SDC)] && $::env(ROUTED_SHIFT_SDC) ne ""} {
  unset_case_analysis [get_ports scan_en]
  read_sdc $::env(ROUTED_SHIFT_SDC)
  set_propagated_clock [all_clocks]
  set_false_path -hold -from [all_registers]
  set_false_path -hold -to [all_registers -clock clk]
  set_false_path -hold -to [all_outputs]
  set_false_path -hold -to [get_cells {u_bank* u_sequencer.u_port.u_desc_sram*.u_macro}]
  repair_routed_timing -setup_margin -100000 -hold_margin $::env(ROUTED_SHIFT_HOLD_MARGIN) -skip_design \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
}
