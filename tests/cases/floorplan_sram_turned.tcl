# the westmost sram turned to R0, so its pins face the core edge instead of its channel
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set west {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend west [list [lindex [$inst getLocation] 0] $inst] }
}
set inst [lindex [lsort -integer -index 0 $west] 0 1]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setPlacementStatus LOCKED
write_def $::env(BROKEN)
