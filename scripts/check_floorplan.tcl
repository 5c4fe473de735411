foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

set level $::env(LEVEL)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set faults {}
set notes {}

# the flow's settings, as the flow prints them
foreach line [split $::env(SETTINGS) \n] {
  if {[regexp {^(\w+): ?(.*)$} $line -> name value]} { dict set settings $name $value }
}

proc microns {value} { expr {$value / $::units} }
proc fail {text} { lappend ::faults $text }
proc note {text} { lappend ::notes $text }
proc on_grid {value grid} { expr {abs($value / $grid - round($value / $grid)) < 1e-6} }

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} { lappend macros $inst }
  if {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL} && ![string match FILLER* [$master getName]] &&
      ![string match DECAP* [$master getName]]} {
    set placed_area [expr {$placed_area + $area}]
  }
}

# utilization as sign-off counts it: cells, taps and macros over the core; the partition is
# sized for 52% once placed
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100 * $placed_area / $core_area}]
note [format "utilization %.1f%% of a %.0f um2 core" $utilization $core_area]
if {$level eq "kvsu_bank" && abs($utilization - 52) > 2} {
  fail [format "utilization %.1f%% is not within 2 points of 52%%" $utilization]
}

# macros: placed and fixed, inside the core, apart, with their keep-out halo clear of cells
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
# keep-outs are judged once the cells are legalized
set halo [expr {round(1.08 * $units)}]
foreach inst [expr {$::env(LEGAL) ? [$block getInsts] : {}}] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      fail "cell [$inst getName] lies in the keep-out of [$macro getName]"
      break
    }
  }
}

# supplies: every cell and macro on VDD and VSS, and both nets with wires
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL" || ![llength [$supply getSWires]]} {
    fail "supply $net has no grid"
  }
}
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      if {!$open} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected" }
      incr open
    }
  }
}
if {$open > 1} { fail "$open supply pins in all are not connected" }

# pins: sides and layers
set max_layer [dict get $settings MAX_ROUTING_LAYER]
set max_level [[[ord::get_db_tech] findLayer $max_layer] getRoutingLevel]
proc pin_side {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set die [$::block getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {abs($y - [$die yMax]) < 200} { return north }
  if {abs($y - [$die yMin]) < 200} { return south }
  if {abs($x - [$die xMin]) < 200} { return west }
  if {abs($x - [$die xMax]) < 200} { return east }
  return inside
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  if {![llength [$bterm getBPins]]} {
    fail "pin $name is not placed"
    continue
  }
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  if {$supply} {
    if {$level eq "kvsu_bank" && [$layer getName] ne "M6"} { fail "supply pin $name is on [$layer getName], not M6" }
    continue
  }
  if {[$layer getRoutingLevel] > $max_level} { fail "pin $name is on [$layer getName], above $max_layer" }
  set side [pin_side $bterm]
  regexp {^([^\[]+)} $name -> port
  if {$level eq "kvsu_bank"} {
    set wanted north
  } else {
    switch -glob $port {
      app_* - cmd_* { set wanted west }
      st_* { set wanted east }
      scan_* { set wanted south }
      default { set wanted north }
    }
  }
  if {$side ne $wanted} { fail "pin $name is on the $side edge, not the $wanted edge" }
}
if {$level eq "kvsu_bank" && $max_layer ne "M6"} { fail "the partition routes to $max_layer, not M6" }
if {$level eq "kvsu" && $max_layer ne "M7"} { fail "the top routes to $max_layer, not M7" }

# macro rows and orientation
if {$level eq "kvsu_bank"} {
  set row {}
  foreach inst $macros {
    lappend row [list [[$inst getBBox] xMin] $inst]
    if {[[$inst getBBox] yMin] != [$core yMin]} { fail "sram [$inst getName] is off the south row" }
  }
  set row [lsort -integer -index 0 $row]
  if {[llength $row] != 8} { fail "[llength $row] srams, not 8" }
  set position 0
  foreach entry $row {
    set inst [lindex $entry 1]
    set wanted [expr {$position % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $wanted} { fail "sram [$inst getName] is [$inst getOrient], not $wanted: its pins miss the channel" }
    incr position
  }
  foreach {left right} [lmap entry $row { lindex $entry 1 }] {
    set key [join [lrange [split [$left getName] ./] 0 end-2] .]
    if {[string first "$key." [$right getName]] != 0} { fail "[$left getName] and [$right getName] face each other but are not one sub-bank" }
  }
} else {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  note [format "outline %.3f x %.3f um, west-east %.3f of the height" [microns [$die dx]] [microns [$die dy]] $ratio]
  if {$ratio < 1.2 || $ratio > 1.4} { fail [format "outline is %.3f times as wide as high, not 1.2 to 1.4" $ratio] }
  foreach {west east} {u_bank0 u_bank1 u_bank2 u_bank3} {
    set west_inst [$block findInst $west]
    set east_inst [$block findInst $east]
    if {$west_inst eq "NULL" || $east_inst eq "NULL"} continue
    set channel [microns [expr {[[$east_inst getBBox] xMin] - [[$west_inst getBBox] xMax]}]]
    if {$channel > 12} { fail [format "channel between %s and %s is %.3f um, over 12 um" $west $east $channel] }
  }
  set grid_x [expr {round(1.728 * $units)}]
  set grid_y [expr {round(0.54 * $units)}]
  set wanted {u_bank0 {MX west north} u_bank1 {MX east north} u_bank2 {R0 west south} u_bank3 {R0 east south}}
  set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
  dict for {name plan} $wanted {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { fail "partition $name is missing"; continue }
    lassign $plan orient side_x side_y
    lassign [$inst getLocation] x y
    if {[$inst getOrient] ne $orient} { fail "partition $name is [$inst getOrient], not $orient" }
    if {$x % $grid_x || $y % $grid_y} { fail "partition $name at ([microns $x], [microns $y]) is off the 1.728 x 0.54 um grid" }
    set box [$inst getBBox]
    if {($side_x eq "west") != ([$box xMax] <= $middle_x + 12 * $units)} { fail "partition $name is not on the $side_x side" }
    if {($side_y eq "south") != ([$box yMax] <= $middle_y)} { fail "partition $name is not on the $side_y side" }
  }
}

# scan chains: traced from each scan_in through buffers to scan_out
lassign [dict get $settings SCAN_CHAINS] first last
proc loads_through_buffers {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} { lappend nets [$out getNet] }
        }
      }
    }
  }
  return $found
}
set lengths {}
set stitched {}
for {set chain $first} {$chain <= $last} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while 1 {
    set flops {}
    set ports {}
    foreach item [loads_through_buffers $net] {
      lassign $item kind object
      if {$kind eq "flop"} { lappend flops $object } else { lappend ports $object }
    }
    if {"scan_out\[$chain\]" in $ports && ![llength $flops]} break
    if {[llength $flops] != 1} {
      fail "scan chain $chain breaks after $length flops: [llength $flops] scan inputs follow"
      break
    }
    set flop [lindex $flops 0]
    if {[dict exists $stitched [$flop getName]]} { fail "scan chain $chain loops at [$flop getName]"; break }
    dict set stitched [$flop getName] $chain
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  lappend lengths $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr scan_flops
  if {![dict exists $stitched [$inst getName]]} { fail "scan flop [$inst getName] is on no chain" }
}
# the spare flip-flops stay off the chains, as the spare plan has them
set plain 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match DFF* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} { incr spare_flops } else { incr plain }
}
note "scan chains [join $lengths { }], $scan_flops scan flops, $plain plain flops, $spare_flops spare flops"
if {$level eq "kvsu_bank" && $plain} { fail "$plain flops of the partition are not scan flops" }
if {[llength $lengths] && [tcl::mathfunc::min {*}$lengths] > 0} {
  set spread [expr {double([tcl::mathfunc::max {*}$lengths]) / [tcl::mathfunc::min {*}$lengths]}]
  if {$level eq "kvsu_bank" && $spread > 1.05} { fail [format "scan chains differ by %.0f%% in length" [expr {100 * ($spread - 1)}]] }
}

foreach line $notes { puts "NOTE $line" }
foreach line $faults { puts "FAIL $line" }
if {[llength $faults]} { exit 1 }
puts "PASS floorplan and scan plan of $level"
