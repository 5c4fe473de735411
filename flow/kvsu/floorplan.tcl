source $::env(FLOW)/scan_swap.tcl
source $::env(FLOW)/kvsu/pins.tcl
