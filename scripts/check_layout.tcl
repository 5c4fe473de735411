foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

set level $::env(LEVEL)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set faults {}

proc microns {value} { expr {$value / $::units} }
proc area {box} { expr {[microns [$box dx]] * [microns [$box dy]]} }
proc fail {text} { lappend ::faults $text }

# cells as sign-off counts them: no fill, decap or tap; taps and macros apart
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $size}]
  } elseif {![regexp {^(FILLER|DECAP)} $name]} {
    set cell_area [expr {$cell_area + $size}]
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
  }
}
set core_area [area [$block getCoreArea]]
puts [format "NOTE %s: %d cells, %d of them SLVT, %.1f um2 of cells, %.1f of taps, %.1f of macros, core %.1f um2" \
  $level $cells $slvt $cell_area $tap_area $macro_area $core_area]

# the figures that the top adds up over its partitions
set figures [open $::env(FIGURES) w]
puts $figures "cells $cells"
puts $figures "slvt $slvt"
close $figures

# Partition utilization: cells, taps and macros over the core. The outline is sized for 52% once
# placed and repaired, before the clock tree, so the placed layout is held within two points of it
# and the routed one, with the tree and hold buffers, is only reported.
if {$level eq "kvsu_bank"} {
  set utilization [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  set stage $::env(STAGE)
  set target 52.0
  set tolerance 2.0
  if {$stage eq "placed"} {
    puts [format "NOTE utilization placed %.1f%%, target %.0f%% within %.1f points" $utilization $target $tolerance]
    if {abs($utilization - $target) > $tolerance} {
      fail [format "placed utilization %.1f%% is more than %.1f points from the %.0f%% target" $utilization $tolerance $target]
    }
  } elseif {$stage eq "routed"} {
    puts [format "NOTE utilization routed %.1f%%, reported only" $utilization]
  } else {
    fail "unknown stage '$stage'"
  }
}

if {$level eq "kvsu_bank" && $::env(STAGE) eq "placed"} {
  foreach line $faults { puts "FAIL $line" }
  if {[llength $faults]} { exit 1 }
  puts "PASS placed utilization of $level"
  exit 0
}

# SLVT share of the whole unit, the top's own cells with each partition's
if {$level eq "kvsu"} {
  set partition_cells 0
  set partition_slvt 0
  set source [open $::env(PARTITION_FIGURES)]
  foreach line [split [read $source] \n] {
    if {[regexp {^cells (\d+)} $line -> count]} { set partition_cells $count }
    if {[regexp {^slvt (\d+)} $line -> count]} { set partition_slvt $count }
  }
  close $source
  set copies 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "kvsu_bank"} { incr copies }
  }
  set unit_cells [expr {$cells + $copies * $partition_cells}]
  set unit_slvt [expr {$slvt + $copies * $partition_slvt}]
  set share [expr {100.0 * $unit_slvt / max(1, $unit_cells)}]
  puts [format "NOTE SLVT share: top %.1f%%, partition %.1f%%, unit %.1f%% of %d cells" \
    [expr {100.0 * $slvt / max(1, $cells)}] [expr {100.0 * $partition_slvt / max(1, $partition_cells)}] $share $unit_cells]
  if {$share > 32.0} {
    fail [format "SLVT cells are %.1f%% of the unit's %d cells, above 32%%" $share $unit_cells]
  }
  if {$copies != 4} { fail "$copies partitions are placed, not 4" }
}

# partition origins on the 1.728 um grid in x and the two-row grid in y
if {$level eq "kvsu"} {
  set grid_x [expr {round(1.728 * $units)}]
  set grid_y [expr {round(0.54 * $units)}]
  set boxes {}
  foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "partition $name is missing"
      continue
    }
    lassign [$inst getLocation] x y
    if {$x % $grid_x || $y % $grid_y} {
      fail [format "partition %s at (%.3f, %.3f) is off the 1.728 x 0.54 um grid" $name [microns $x] [microns $y]]
    }
    dict set boxes $name [$inst getBBox]
  }

  # plain channels between the west and east partitions of each row
  foreach {west east} {u_bank0 u_bank1 u_bank2 u_bank3} {
    if {![dict exists $boxes $west] || ![dict exists $boxes $east]} continue
    set width [microns [expr {[[dict get $boxes $east] xMin] - [[dict get $boxes $west] xMax]}]]
    puts [format "NOTE channel between %s and %s: %.3f um" $west $east $width]
    if {$width > 12.0} { fail [format "the channel between %s and %s is %.3f um wide, above 12 um" $west $east $width] }
    if {$width < 0} { fail "$west and $east overlap" }
  }
}

foreach line $faults { puts "FAIL $line" }
if {[llength $faults]} { exit 1 }
puts "PASS layout targets of $level"
