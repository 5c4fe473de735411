read_db $::env(START_DB)
set block [ord::get_db_block]
set radius [expr {round($::env(RADIUS) * [$block getDbUnitsPerMicron])}]

# the AXI slave's cells, where the change lands
set places {}
foreach inst [$block getInsts] {
  if {[string match u_axi.* [$inst getName]]} {
    lappend places [[$inst getBBox] xCenter] [[$inst getBBox] yCenter]
  }
}

# every free logic spare near them is taken, as earlier changes would have taken it
set taken 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match *TIE* $name]} continue
  set x [[$inst getBBox] xCenter]
  set y [[$inst getBBox] yCenter]
  set near 0
  foreach {px py} $places {
    if {abs($px - $x) + abs($py - $y) <= $radius} {
      set near 1
      break
    }
  }
  if {!$near} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
      $inst setDoNotTouch 0
      $iterm connect [odb::dbNet_create $block "taken_$taken"]
      $inst setDoNotTouch 1
      incr taken
    }
  }
}
puts "spares taken near the AXI slave: $taken"
write_db $::env(TAKEN_DB)
