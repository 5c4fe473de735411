# Hold at the input registers lost 7 to 12 ps between the global route's estimate and extraction,
# as their clock wires were routed, and nothing repaired it after. Timing is repaired once more on
# extracted wires, with the constraints read anew so that the port budgets follow the routed tree.
# The stage keeps none of the repair's own settings, so the margin comes under a name of its own.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) -extract_args [list -ext_model_file $::env(RCX_RULES)]
