# after detailed routing: the clock roots trimmed, with steps of structure where the trim's swaps
# fall short (flow/kvsu_1250/clock_steps.tcl) and a second trim on the routed steps, then the routed repair
source $::env(FLOW)/clock_trim.tcl
source $::env(FLOW)/kvsu_1250/clock_steps.tcl
source $::env(FLOW)/clock_trim.tcl
source $::env(FLOW)/hold_budget.tcl
source $::env(ROUTED_REPAIR_HOOK)
