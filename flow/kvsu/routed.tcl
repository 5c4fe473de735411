# after detailed routing: the clock roots trimmed, then the routed repair on extracted wires
source $::env(FLOW)/clock_trim.tcl
source $::env(FLOW)/hold_budget.tcl
source $::env(ROUTED_REPAIR_HOOK)
