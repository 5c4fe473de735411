source $::env(FLOW)/scan_stitch.tcl
source $::env(FLOW)/spares.tcl
