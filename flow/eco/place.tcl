source $::env(ECO_SCRIPTS)/signatures.tcl

read_db $::env(PATCHED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set new {}
set in [open $::env(PATCH_CELLS)]
foreach line [split [read $in] "\n"] {
  if {$line eq ""} continue
  lappend new [$block findInst [lindex $line 0]]
}
close $in

# The spine has no free sites left, so the fill within ECO_FILL_REACH um across and one row above
# and below each new cell is taken out.
set reach [expr {round($::env(ECO_FILL_REACH) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set boxes {}
foreach inst $new {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  lappend boxes [list [expr {$x - $reach}] [expr {$y - $row_height}] [expr {$x + $width + $reach}] [expr {$y + 2 * $row_height}]]
}
set cleared {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set box [$inst getBBox]
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend cleared [list [$inst getName] [[$inst getMaster] getName]]
      odb::dbInst_destroy $inst
      break
    }
  }
}

# start cells locked, new ones legalized
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $new || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set before [dict create]
foreach inst $new {
  dict set before [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set out [open $::env(PLACE_REPORT) w]
puts $out "fill cells and decaps taken out: [llength $cleared]"
set largest 0
foreach inst $new {
  lassign [dict get $before [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  set moved [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  if {$moved > $largest} { set largest $moved }
  puts $out [format "%-40s %-24s %8.3f %8.3f  moved %.2f um" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $moved]
}
puts $out "largest move from the mean place: [format %.2f $largest] um"
foreach entry $cleared {
  puts $out "cleared [join $entry { }]"
}
close $out
puts "place: [llength $new] new cells legalized, [llength $cleared] fill cells taken out, largest move [format %.2f $largest] um"
write_db $::env(PLACED_DB)
