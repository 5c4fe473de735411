set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / $units}]
set die_right [expr {[$die xMax] / $units}]
set die_top [expr {[$die yMax] / $units}]

# groups west to east in the order of the spine's data flow; scan sits mid-edge, so that the top
# reaches it from the ports under the channel alike in the west and east places
set groups {
  {app_valid app_data}
  {rdesc_valid rdesc_data adesc_valid adesc_data}
  {clk rst_n err_overflow err_busy}
  {scan_en scan_in scan_out}
  {rd_valid rd_data}
}

# ports of each group, by the order of their bus in the group, then by bit
set placed {}
set ordered {}
foreach group $groups {
  set members {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> bus bit
    set rank [lsearch -exact $group $bus]
    if {$rank < 0} continue
    if {$bit eq ""} { set bit 0 }
    lappend members [list $rank $bit $name]
  }
  set members [lsort -integer -index 1 $members]
  set members [lsort -integer -index 0 $members]
  lappend ordered [lmap member $members { lindex $member 2 }]
  foreach member $members { lappend placed [lindex $member 2] }
}

set missing {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} { lappend missing [$bterm getName] }
}
if {[llength $missing]} {
  error "ports outside every pin group: $missing"
}

set corner 2.0
set gap 2.0
set count [llength $placed]
set pitch [expr {($die_right - $die_left - 2 * $corner - $gap * ([llength $groups] - 1)) / $count}]
set track_offset 0.012
set track_pitch 0.048
if {$pitch < 2 * $track_pitch} {
  error [format "pin pitch %.3f um is under two M5 tracks" $pitch]
}

# on M5 tracks, which the origin grid of the top keeps on its own tracks
set x [expr {$die_left + $corner}]
foreach names $ordered {
  foreach name $names {
    set center [expr {$x + $pitch / 2}]
    set track [expr {round(($center - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
    place_pin -pin_name $name -layer M5 -location [list $track $die_top] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  set x [expr {$x + $gap}]
}
puts [format "placed %d pins on the north edge at a pitch of %.3f um" $count $pitch]
