foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(PRUNED_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set touched {}
set in [open $::env(TOUCHED_NETS)]
foreach name [split [read $in] "\n"] {
  if {$name ne ""} { dict set touched $name 1 }
}
close $in

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
  return $net
}

# The pins that join a net which keeps its wires are routed as one branch to the kept pin nearest
# the first of them. The branch takes the net's wires as its own fixed wiring, so that it can end on
# them.
set branches {}
set landings {}
set index 0
set in [open $::env(ANCHORS)]
foreach line [split [read $in] "\n"] {
  if {$line eq ""} continue
  lassign $line name inst pin anchor anchor_pin
  set net [find_net $name]
  if {![dict exists $branches [$net getName]]} {
    set branch [odb::dbNet_create $block branch_[incr index]]
    dict set branches [$net getName] $branch
    set iterm [[$block findInst $anchor] findITerm $anchor_pin]
    $iterm disconnect
    $iterm connect $branch
    set boxes {}
    foreach pin_term [concat [list $iterm] [$net getITerms]] {
      set box [$pin_term getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set landings [$branch getName] $boxes
  }
  set branch [dict get $branches [$net getName]]
  set iterm [[$block findInst $inst] findITerm $pin]
  $iterm disconnect
  $iterm connect $branch
  puts "[$branch getName]: $name from $inst/$pin to $anchor/$anchor_pin"
}
close $in

# the region of the change: the touched nets' pins, widened by MOVABLE_MARGIN um
set margin [expr {round($::env(MOVABLE_MARGIN) * $units)}]
set region {}
foreach name [dict keys $touched] {
  set net [find_net $name]
  if {$net eq "NULL"} { error "touched net $name is not in the layout" }
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend region [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

proc in_region {box} {
  foreach area $::region {
    lassign $area x1 y1 x2 y2
    if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} { return 1 }
  }
  return 0
}

# Signal nets whose wires all lie on the masks that may change and pass through the region of the
# change stay routed as they are, and the router may move them where the new wires need their
# tracks. Every other net, the clock nets and the nets with wires above M4 among them, is held: its
# wires become fixed special wiring, which the routers route around and never move.
proc low_wired {wire} {
  $::shapes begin $wire
  while {[$::shapes next $::shape]} {
    if {[$::shape isVia]} {
      set via [expr {[$::shape getTechVia] ne "NULL" ? [$::shape getTechVia] : [$::shape getVia]}]
      set level [[$via getTopLayer] getRoutingLevel]
    } else {
      set level [[$::shape getTechLayer] getRoutingLevel]
    }
    if {$level > 4} { return 0 }
  }
  return 1
}
set held 0
set omitted {}
set movable {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [string map {\\ {}} [$net getName]]
  set wire [$net getWire]
  if {$wire eq "NULL" || [string match branch_* $name]} continue
  set owner [expr {[dict exists $branches [$net getName]] ? [dict get $branches [$net getName]] : $net}]
  if {$owner eq $net && ![dict exists $touched $name] && [$net getSigType] eq "SIGNAL"
      && ![string match clknet* $name] && [in_region [$wire getBBox]] && [low_wired $wire]} {
    lappend movable $name
    continue
  }
  set special [odb::dbSWire_create $owner FIXED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }

      # The landings on the net's pins are left out of the session, the anchor's among them, so
      # that the branch can land on the anchor and no landing reads as a short between the net and
      # its branch; the layout keeps them, and the branch meets the net through the anchor pin.
      if {$owner ne $net && [$via getName] eq "VIA12"} {
        set landing 0
        foreach box [dict get $landings [$owner getName]] {
          lassign $box x1 y1 x2 y2
          if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { set landing 1 }
        }
        if {$landing} {
          lappend ::omitted $x $y
          continue
        }
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "route: $held nets held as they are, [llength $movable] in the region that the router may move, [dict size $touched] nets touched, [dict size $branches] of them with branches"
set out [open $::env(MOVABLE_NETS) w]
puts $out [join $movable \n]
close $out

set_routing_layers -signal $::env(ROUTE_LAYERS)
set_thread_count $::env(THREADS)
global_route -congestion_report_file $::env(ROUTE_REPORTS)/metal_congestion.rpt
if {[catch {detailed_route -output_drc $::env(ROUTE_REPORTS)/metal_route_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
  puts "FAIL eco route: $message"
  exit 3
}

# the router's own mending of the markers that its iterations leave
set left [finish_route]
puts "route: $left markers left after mending"

# Markers left after the mending name the cells whose nets hold them; the next plan avoids those
# cells (the Makefile's eco target).
set report [open $::env(ROUTE_REPORTS)/metal_route_drc.rpt]
set violations 0
set blamed {}
# A min-area marker on a branch where a landing was left out of the session is the landing's own
# pad, which the layout keeps with its via.
set lines [split [read $report] "\n"]
set index 0
foreach line $lines {
  incr index
  if {![string match "violation type:*" $line]} continue
  if {[string match "*Min Area*" $line] && [regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} [lindex $lines $index+1] -> x1 y1 x2 y2]} {
    set pad 0
    foreach {x y} $omitted {
      if {$x >= round($x1 * $units) - 60 && $x <= round($x2 * $units) + 60 && $y >= round($y1 * $units) - 60 && $y <= round($y2 * $units) + 60} { set pad 1 }
    }
    if {$pad} {
      puts "route: min area at ($x1, $y1) is a kept landing's pad"
      continue
    }
  }
  incr violations
  if {![regexp {srcs:(.*)} [lindex $lines $index] -> sources]} continue
  foreach source [regexp -all -inline {net:(\S+)} $sources] {
    if {[string match net:* $source]} continue
    set net [find_net $source]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach iterm [$net getITerms] {
      dict set blamed [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
    }
  }
}
close $report
# the report is the router's last iteration's, from before the mending, so it only names cells
if {$left > 0} {
  write_def $::env(ROUTED_DEF).failed
  foreach pin [dict keys $blamed] {
    puts "No access point for $pin (a violation of the route lies on its net)"
  }
  puts "FAIL eco route: $left markers left by the router ($violations in its last iteration's report)"
  exit 3
}

set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
    puts "unrouted: [$net getName]"
  }
}
if {$unrouted > 0} {
  error "$unrouted nets have no wires"
}
write_def $::env(ROUTED_DEF)
