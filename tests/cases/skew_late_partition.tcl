# delays the clock into u_bank1 by 80 ps on the wire that enters it
set entry [get_nets -of_objects [get_pins u_bank1/clk]]
set driver [get_pins -quiet -of_objects $entry -filter "direction == output"]
if {![llength $driver]} {
  set driver [get_ports -of_objects $entry]
}
foreach load [get_pins -of_objects [get_nets u_bank1/clk] -filter "direction == input"] {
  set_assigned_delay -net -from $driver -to $load 80
}
