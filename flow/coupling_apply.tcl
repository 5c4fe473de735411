# Makes the sizes of SIZING (flow/coupling_size.tcl) on the global route ODB, legalizes the placement
# and routes the moved nets again globally, as the global route stage does after its repair, and
# writes the result over ODB, from which the layout is routed in detail once more. A cell that the
# routed repair had added, and the global route does not hold yet, is left out and named.
read_db $::env(ODB)
set block [ord::get_db_block]
global_route -start_incremental
set sized {}
set missing {}
set in [open $::env(SIZING)]
foreach line [split [read $in] "\n"] {
  if {$line eq ""} continue
  lassign $line name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { lappend missing $name; continue }
  set new [[ord::get_db] findMaster $master]
  if {$new eq "NULL"} { error "coupling bound: no master $master for $name" }
  $inst swapMaster $new
  lappend sized $inst
}
close $in
detailed_placement
check_placement
global_route -end_incremental
foreach name $missing { puts "coupling bound: $name is not in the global route, left as it is" }
puts "coupling bound: [llength $sized] cells sized on the global route, [llength $missing] left out"
write_db $::env(ODB)
