foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

# leakage of the spare cells at the libraries' corner, in mW
set spares [get_cells spare_*]
set total 0.0
foreach cell $spares {
  set total [expr {$total + [lindex [sta::instance_power $cell [sta::cmd_scene]] 2]}]
}
puts [format "spare leakage %s: %d cells, %.4f mW" $::env(LEVEL) [llength $spares] [expr {$total * 1e3}]]
