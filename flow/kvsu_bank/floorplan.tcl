source $::env(FLOW)/scan_swap.tcl
source $::env(FLOW)/kvsu_bank/pins.tcl
