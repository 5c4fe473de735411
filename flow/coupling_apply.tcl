read_db $::env(ODB)
set block [ord::get_db_block]

# the global route's layers and adjustment, as the flow's stage sets them
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental
set sized {}
set missing {}
set in [open $::env(SIZING)]
foreach line [split [read $in] "\n"] {
  if {$line eq ""} continue
  lassign $line name master
  set inst [$block findInst $name]
  # a cell that the routed repair added is not in the global route yet, so it is left out and named
  if {$inst eq "NULL"} { lappend missing $name; continue }
  set new [[ord::get_db] findMaster $master]
  if {$new eq "NULL"} { error "coupling bound: no master $master for $name" }
  $inst swapMaster $new
  lappend sized $inst
}
close $in
detailed_placement
check_placement

# The incremental route accepts overflow, which the detailed router clears: the sized cells'
# legalization left a net that had to cross gcells with no track left in the spine, and the route
# stopped (GRT-0232, run spare-2).
global_route -end_incremental -allow_congestion
foreach name $missing { puts "coupling bound: $name is not in the global route, left as it is" }
puts "coupling bound: [llength $sized] cells sized on the global route, [llength $missing] left out"
write_db $::env(ODB)
