# moves the east partitions 2 um east: the channels widen past 12 um and leave the grid
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set step [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
foreach name {u_bank1 u_bank3} {
  set inst [$block findInst $name]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $step}] $y
  $inst setPlacementStatus $status
}
write_def $::env(BROKEN)
