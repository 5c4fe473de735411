set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $units}]
set core_right [expr {[$core xMax] / $units}]
set core_bottom [expr {[$core yMin] / $units}]

# sub-banks: the two srams of one wrapper share the name up to their last two levels
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set key [join [lrange [split $name ./] 0 end-2] .]
  dict lappend banks $key $name
}
set keys [lsort -dictionary [dict keys $banks]]
if {[llength $keys] != 4} {
  error "expected four sub-banks of two srams, found: $banks"
}

set first [$block findInst [lindex [dict get $banks [lindex $keys 0]] 0]]
set macro_width [expr {[[$first getMaster] getWidth] / $units}]
set channel [expr {($core_right - $core_left - 8 * $macro_width) / 4}]
set pair [expr {2 * $macro_width + $channel}]
set site 0.054
puts [format "sram channel %.3f um, pair %.3f um" $channel $pair]

# one row on the south edge; the left sram of a sub-bank is mirrored so that both pin edges
# open onto the channel between them. The sram width is no whole number of sites, so the right
# sram keeps 0.216 um from the next pair, where rounding alone left a 0.02 um M4 spacing fault.
set halo [expr {round(1.08 * $units)}]
set pair_gap 0.216
set position 0
foreach key $keys {
  set names [lsort -dictionary [dict get $banks $key]]
  if {[llength $names] != 2} {
    error "sub-bank $key has [llength $names] srams"
  }
  set left [expr {$core_left + $position * $pair}]
  set right [expr {$left + $macro_width + $channel - $pair_gap}]
  set left [expr {ceil($left / $site) * $site}]
  set right [expr {floor($right / $site) * $site}]
  place_macro -macro_name [lindex $names 0] -location [list $left $core_bottom] -orientation MY
  place_macro -macro_name [lindex $names 1] -location [list $right $core_bottom] -orientation R0
  incr position
}

# placement halo round each sram
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst -$halo -$halo $halo $halo
  }
}
