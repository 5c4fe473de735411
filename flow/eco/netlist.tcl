source $::env(ECO_SCRIPTS)/signatures.tcl

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)

set netlist [eco::read_block [ord::get_db_block]]
set out [open $::env(NETLIST_LISTS) w]
puts $out $netlist
close $out
puts "patched netlist: [dict size [dict get $netlist master]] cells, [dict size [dict get $netlist driver]] driven nets"
