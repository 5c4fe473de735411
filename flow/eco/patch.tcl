source $::env(ECO_SCRIPTS)/signatures.tcl

read_db $::env(START_DB)
set block [ord::get_db_block]
set db [ord::get_db]

set plan {}
set in [open $::env(PLAN)]
foreach line [split [read $in] "\n"] {
  if {$line ne ""} { lappend plan $line }
}
close $in

proc net_of {kind name} {
  set net [expr {$kind eq "routed" ? [eco::find_net $::block $name] : [$::block findNet $name]}]
  if {$net eq "NULL"} {
    error "no net $name for the patch"
  }
  return $net
}

# every net whose pins change is routed again
set touched {}
proc touch {net} {
  lappend ::touched [$net getName]
}

# cells and nets first, registers as scan flops
set added {}
set registers {}
foreach action $plan {
  switch [lindex $action 0] {
    cell {
      lassign $action - name master
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      lappend added $inst
    }
    register {
      lassign $action - name master
      if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavor]} {
        error "no scan flop for $master"
      }
      set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
      lappend added $inst
      lappend registers $inst
    }
    net {
      odb::dbNet_create $block [lindex $action 1]
    }
  }
}

# released drivers first, then connections of new cells and the rewired pins of routed ones
foreach action [concat [lsearch -all -inline -index 0 $plan release] [lsearch -all -inline -not -index 0 $plan release]] {
  switch [lindex $action 0] {
    connect {
      lassign $action - name pin kind net_name
      set net [net_of $kind $net_name]
      [[$block findInst $name] findITerm $pin] connect $net
      touch $net
    }
    release {
      lassign $action - name pin
      set iterm [[eco::find_inst $block $name] findITerm $pin]
      touch [$iterm getNet]
      $iterm disconnect
    }
    rewire {
      lassign $action - name pin kind net_name
      set iterm [[eco::find_inst $block $name] findITerm $pin]
      set old [$iterm getNet]
      $iterm disconnect
      touch $old
      set net [net_of $kind $net_name]
      $iterm connect $net
      touch $net
    }
  }
}

# New cells start at the mean place of the nets they connect to, each net at the mean of its placed
# cells; nets of more than eight pins (resets, the new register's output) are left out where others
# remain. The register comes last, as its loads are new cells too.
proc mean_place {inst} {
  set small {}
  set large {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set x 0
    set y 0
    set count 0
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
      lassign [$neighbour getLocation] nx ny
      incr x $nx
      incr y $ny
      incr count
    }
    if {$count == 0} continue
    set centre [list [expr {$x / $count}] [expr {$y / $count}]]
    if {[llength [$net getITerms]] > 8} { lappend large $centre } else { lappend small $centre }
  }
  set centres [expr {[llength $small] > 0 ? $small : $large}]
  if {[llength $centres] == 0} {
    return ""
  }
  set x 0
  set y 0
  foreach centre $centres {
    incr x [lindex $centre 0]
    incr y [lindex $centre 1]
  }
  return [list [expr {$x / [llength $centres]}] [expr {$y / [llength $centres]}]]
}

foreach pass {1 2 3 4 5} {
  foreach inst $added {
    if {$inst in $registers && $pass == 1} continue
    set place [mean_place $inst]
    if {$place eq ""} continue
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
}

# the scan input that a register output feeds, directly or through buffers
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set found [scan_successor [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# A new register takes the clock leaf of most changed registers near it, and goes into the scan
# chain after the nearest register on that leaf, with that register's scan enable.
foreach inst $registers {
  lassign [$inst getLocation] x y
  set leaves [dict create]
  foreach action $plan {
    if {[lindex $action 0] ne "changed"} continue
    set neighbour [eco::find_inst $block [lindex $action 1]]
    dict incr leaves [[[$neighbour findITerm CLK] getNet] getName]
  }
  set leaf ""
  set most 0
  dict for {name count} $leaves {
    if {$count > $most} {
      set leaf $name
      set most $count
    }
  }
  if {$leaf eq ""} {
    error "no changed register gives a clock leaf for [$inst getName]"
  }
  set clock [$block findNet $leaf]
  [$inst findITerm CLK] connect $clock
  touch $clock

  # nearest register on the leaf that drives a scan input
  set previous ""
  set best ""
  foreach iterm [$clock getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst || [$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"} continue
    if {[$other findITerm SI] eq "NULL"} continue
    set scan_input [scan_successor [[$other findITerm QN] getNet]]
    if {$scan_input eq ""} continue
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set previous [list $other $scan_input]
    }
  }
  if {$previous eq ""} {
    error "no scan register on clock leaf $leaf for [$inst getName]"
  }
  lassign $previous other scan_input
  set link [$scan_input getNet]
  $scan_input disconnect
  [$inst findITerm SI] connect $link
  $scan_input connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$other findITerm SE] getNet]
  touch $link
  touch [[$inst findITerm QN] getNet]
  puts "scan: [$inst getName] follows [$other getName] and drives [[$scan_input getInst] getName]/SI"
}

# Registers that the patched netlist lacks leave their scan chain, whose next scan input takes their
# own scan input's net, and are taken out. Their output must by now feed nothing else; their clock's
# wire keeps its branch to the empty site, as routing the clock again would move its arrivals.
set removed {}
set unregistered_outputs {}
foreach action [lsearch -all -inline -index 0 $plan unregister] {
  lassign $action - name master
  set inst [eco::find_inst $block $name]
  set output [$inst findITerm QN]
  set output_net [$output getNet]
  set successor [expr {$output_net eq "NULL" ? "" : [scan_successor $output_net]}]
  if {$successor ne ""} {
    set link [[$inst findITerm SI] getNet]
    $successor disconnect
    $successor connect $link
    touch $link
    puts "scan: [[$successor getInst] getName] leaves [eco::plain $name], and its scan input takes [$link getName]"
  }
  foreach pin {D SE SI} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { touch [$iterm getNet] }
  }
  if {$output_net ne "NULL"} { lappend unregistered_outputs [$output_net getName] }
  lappend removed [list $name $master]
  odb::dbInst_destroy $inst
}

# logic without loads, found by query and taken out until none is left
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(AND|OR|NAND|NOR|INV|BUF|AO|OA|XOR|XNOR|MAJ|HB|FA|HA)} $master]} continue
  # the spares stand with open outputs, and stay
  if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} continue
  set open 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set open 0 }
  }
  if {!$open} continue
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal]} { touch $input }
  }
  lappend removed [list [$inst getName] $master]
  odb::dbInst_destroy $inst
}
set sweep 1
while {$sweep} {
  set sweep 0
  set destroyed [dict create]
  foreach net [$block getNets] {
    if {[dict exists $destroyed $net]} continue
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers $iterm } else { incr loads }
    }
    if {$loads > 0} continue
    if {[llength $drivers] == 0} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    if {[eco::is_register $master] || ![regexp {^(AND|OR|NAND|NOR|INV|BUF|AO|OA|XOR|XNOR|MAJ|TIE|HB|FA|HA)} $master]} continue
    # a cell of two outputs (a full adder) goes once neither output has a load
    set outputs_free 1
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set output [$iterm getNet]
      lappend outputs $output
      if {[llength [$output getBTerms]] > 0} { set outputs_free 0 }
      foreach other [$output getITerms] {
        if {![$other isOutputSignal]} { set outputs_free 0 }
      }
    }
    if {!$outputs_free} continue
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal]} { touch $input }
    }
    lappend removed [list [$inst getName] $master]
    odb::dbInst_destroy $inst
    foreach output [lsort -unique $outputs] {
      dict set destroyed $output 1
      odb::dbNet_destroy $output
    }
    set sweep 1
  }
}

# the sweep must take out what the comparison found dead
set planned [lsort [lmap action $plan {expr {[lindex $action 0] in {remove unregister} ? [lindex $action 1] : [continue]}}]]
set found [lsort [lmap entry $removed {eco::plain [lindex $entry 0]}]]
if {$planned ne $found} {
  set missing [lmap name $planned { expr {$name in $found ? [continue] : $name} }]
  set extra [lmap name $found { expr {$name in $planned ? [continue] : $name} }]
  error "removed cells differ from the plan: planned [llength $planned], found [llength $found]; planned alone: [lrange $missing 0 5]; found alone: [lrange $extra 0 5]"
}
# the removed registers' outputs, which the sweep takes out with their last loads
foreach name $unregistered_outputs {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  if {[llength $loads]} { error "a removed register's output $name still reaches [join [lrange $loads 0 4] {, }]" }
  odb::dbNet_destroy $net
}

# supplies of the new cells
global_connect

# the nets to route again, without the ones destroyed
set out [open $::env(TOUCHED_NETS) w]
foreach name [lsort -unique $touched] {
  if {[$block findNet $name] ne "NULL"} { puts $out $name }
}
close $out

set out [open $::env(PATCH_CELLS) w]
foreach inst $added {
  puts $out [list [$inst getName] [[$inst getMaster] getName]]
}
close $out

puts "patch: [llength $added] cells added, [llength $removed] removed, [llength [lsort -unique $touched]] nets touched"
write_db $::env(PATCHED_DB)
