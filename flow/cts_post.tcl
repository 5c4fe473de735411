set block [ord::get_db_block]

# ungated nets of a register's clock path, lowest first, if buffers and clock gates alone lead
# from it to the root
proc clock_ancestors {pin root} {
  set nets {}
  set gated 0
  set net [$pin getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    if {[$net getName] eq $root} { return [lrange $nets $gated end] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set gated [llength $nets]
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

# worst hold slack into an sram from the registers that drive it, both corners
proc sram_hold {clocks pins} {
  estimate_parasitics -placement
  set worst 1e9
  foreach end [find_timing_paths -path_delay min -from $clocks -to $pins -group_path_count 1] {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  return $worst
}

# Each partition's clock pin leaves the tree for a buffer of its own, fed by one trunk buffer at
# the clock port through a line of its own from a buffer beside the trunk. A star from the trunk
# buffer to all four pins (400 um) was routed some 40 ps slower than its estimate foretold, and
# the partitions came out 22 ps behind the top's registers. The partition's registers lie some
# 200 ps behind its pin, so the roots of all clocks then get delay buffers, or the trunk does,
# until they meet the top's registers at both corners.
set_propagated_clock [all_clocks]
set corners {slow fast}

proc clock_arrival {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} { error "no arrival of $clock at [get_full_name $pin] at the $corner corner" }
  expr {($early + $late) / 2}
}

# mean arrival at a sample of the clock's rising-edge registers, clock gates and srams aside
proc register_arrival {clock corner} {
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {![regexp {^(ICG|fakeram)} [get_property [get_cells -of_objects $pin] ref_name]]} { lappend pins $pin }
  }
  set step [expr {max(1, [llength $pins] / 200)}]
  set sum 0.0
  set count 0
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set sum [expr {$sum + [clock_arrival [lindex $pins $index] $clock $corner]}]
    incr count
  }
  expr {$sum / $count}
}

# a buffer of master at the port between a net and all its loads but those whose names match keep
proc buffer_loads {block net port prefix keep master} {
  set port_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL"} { incr index }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$index]
  set output [odb::dbNet_create $block ${prefix}_net_$index]
  $output setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set name [[$iterm getInst] getName]
    if {[llength [lmap pattern $keep { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [$port_box xMin] [$port_box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The partitions' registers lie behind their clock pin by the mean latency that the partition's
# views give at each corner. The view's own clock tree path is the latest register's, 16 ps beyond
# the mean, and with it the partitions came out that much ahead of the top's registers (run e10).
# buffers of the tree that are left with no load
proc remove_unloaded {block} {
  set count 0
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set net [$output getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
      odb::dbNet_destroy $net
      odb::dbInst_destroy $inst
      set removed 1
      incr count
    }
  }
  puts "tree buffers left with no load, removed: $count"
}

# The estimate here reads each tree short of the routed layout, by more on the long trunk wires of
# clk than on the others, so each mean is compared with this growth added (CLOCK_GROWTH: name,
# slow, fast, in ps).
set internal {}
set growth {}
if {[dict size $::partition_clock_nets]} {
  foreach corner $corners {
    set stream [open $::env(PARTITION_[string toupper $corner]_LATENCY)]
    dict set internal $corner [string trim [read $stream]]
    close $stream
    if {![string is double -strict [dict get $internal $corner]]} { error "no partition clock latency at the $corner corner" }
  }
  foreach {name slow fast} $::env(CLOCK_GROWTH) { dict set growth $name [dict create slow $slow fast $fast] }
}

foreach root [lsort -unique [dict values $::partition_clock_nets]] {
  set port_box [[lindex [[$block findBTerm $root] getBPins] 0] getBBox]
  set trunk_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] ${root}_partition_trunk]
  set trunk [odb::dbNet_create $block ${root}_partitions]
  $trunk setSigType CLOCK
  [$trunk_buffer findITerm A] connect [$block findNet $root]
  [$trunk_buffer findITerm Y] connect $trunk
  $trunk_buffer setLocation [$port_box xMin] [$port_box yMin]
  $trunk_buffer setPlacementStatus PLACED
  set pins {}
  dict for {name net} $::partition_clock_nets {
    if {$net ne $root} continue
    set pin [[$block findInst $name] findITerm clk]
    lassign [$pin getAvgXY] found x y
    $pin disconnect
    set feed [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] ${name}_clock_feed]
    set line [odb::dbNet_create $block ${name}_clock_line]
    $line setSigType CLOCK
    [$feed findITerm A] connect $trunk
    [$feed findITerm Y] connect $line
    $feed setLocation [$port_box xMin] [$port_box yMin]
    $feed setPlacementStatus PLACED
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] ${name}_clock_buffer]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $line
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend pins "$name/clk"
  }
  detailed_placement

  # The registers of every clock and the partitions' registers are brought together at both corners.
  # Each round takes the step that brings the means closest to the latest at each corner, summed
  # over both corners: a delay buffer at a root, or a root's delay buffer swapped for another kind,
  # whose smaller changes trim the last picoseconds. A step with one corner's spread as its aim
  # stopped 12.8 ps apart, where only two steps together would help (run clk1), and measured from
  # clk's mean it stopped 53 ps apart where clk and axi_clk both lay behind the partitions (run r15).
  # An SLVT delay buffer loses less of its delay from the slow corner to the fast one than an LVT
  # buffer, but a mix of the two moves the corners apart by a few picoseconds only. axi_clk's tree,
  # a chain of delay buffers over a small tree, loses a larger share of its delay than clk's, whose
  # long wires keep theirs, and came 11 to 16 ps ahead of clk at the fast corner where the two met
  # at the slow one (runs r14 to r19, release-1.2 18.5 ps with LVT buffers alone).
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { dict set ports [get_name $clock] [get_full_name $source] }
  }

  # each kind's delay at a root (ps, slow and fast), from the library until a step measures it
  set kinds {
    BUFx4f_ASAP7_75t_L {slow 17.0 fast 10.4}
    BUFx6f_ASAP7_75t_L {slow 16.0 fast 9.8}
    BUFx4f_ASAP7_75t_SL {slow 14.0 fast 8.9}
    BUFx6f_ASAP7_75t_SL {slow 13.1 fast 8.5}
    BUFx12f_ASAP7_75t_SL {slow 13.2 fast 8.9}
  }
  set delays {}
  foreach name [concat partitions [dict keys $ports]] { dict set delays $name $kinds }
  set added {}

  proc mean_arrivals {pins internal growth ports root} {
    set arrivals {}
    foreach corner {slow fast} {
      set sum 0.0
      foreach pin $pins { set sum [expr {$sum + [clock_arrival [get_pins $pin] $root $corner]}] }
      dict set arrivals partitions $corner [expr {$sum / [llength $pins] + [dict get $internal $corner] + [dict get $growth partitions $corner]}]
      dict for {clock port} $ports {
        dict set arrivals $clock $corner [expr {[register_arrival $clock $corner] + [dict get $growth $clock $corner]}]
      }
    }
    return $arrivals
  }

  # the worse corner's spread, and the squared distances of the means from their average
  proc spread {arrivals} {
    set worst 0.0
    foreach corner {slow fast} {
      set times [lmap name [dict keys $arrivals] { dict get $arrivals $name $corner }]
      set worst [expr {max($worst, [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times])}]
    }
    return $worst
  }
  # The aims: clk's registers within 8 ps of axi_clk's, which they exchange data with, at both
  # corners, and within 8 ps of the partitions' at the fast corner and 16 ps at the slow one.
  # axi_clk's registers exchange nothing with the partitions. The partitions' own trees lose a
  # smaller share of their delay from the slow corner to the fast one than the top's, and came
  # 5.2 ps ahead of clk at the slow corner and 8.5 ps behind it at the fast one, which no delay at
  # a root mends (run r2). They are set by the fast corner, where hold at their pins is decided;
  # setup at the slow corner has 40 ps and more on both sides of the pins.
  proc apart {arrivals} {
    foreach corner {slow fast} {
      set clk [dict get $arrivals clk $corner]
      foreach {other bound} [dict get {slow {axi_clk 8 partitions 16} fast {axi_clk 8 partitions 8}} $corner] {
        if {[dict exists $arrivals $other] && abs([dict get $arrivals $other $corner] - $clk) >= $bound} { return 0 }
      }
    }
    return 1
  }
  # the squared distances from the latest mean at each corner, the partitions' at the slow corner
  # at the share that their wider bound gives (8 / 16 squared)
  proc scatter {arrivals} {
    set sum 0.0
    foreach corner {slow fast} {
      set latest [tcl::mathfunc::max {*}[lmap name [dict keys $arrivals] { dict get $arrivals $name $corner }]]
      foreach name [dict keys $arrivals] {
        set weight [expr {$name eq "partitions" && $corner eq "slow" ? 0.25 : 1.0}]
        set sum [expr {$sum + $weight * ($latest - [dict get $arrivals $name $corner]) ** 2}]
      }
    }
    return $sum
  }



  set balanced 0
  for {set round 0} {$round < 48} {incr round} {
    estimate_parasitics -placement
    set arrivals [mean_arrivals $pins $internal $growth $ports $root]
    set now [spread $arrivals]
    puts "clock arrivals with growth, slow / fast: [dict map {name times} $arrivals { format %.1f/%.1f [dict get $times slow] [dict get $times fast] }], spread [format %.1f $now]"
    if {$now < 3} {
      set balanced 1
      break
    }

    # each step's outcome, from the delays of its kind as last measured
    set best {}
    foreach name [dict keys $arrivals] {
      set steps {}
      dict for {kind delay} [dict get $delays $name] { lappend steps [list add $kind $delay] }
      foreach buffer [lsearch -all -inline -index 0 $added $name] {
        set master [[[$block findInst [lindex $buffer 1]] getMaster] getName]
        dict for {kind delay} [dict get $delays $name] {
          if {$kind eq $master} continue
          set change [dict map {corner time} $delay { expr {$time - [dict get $delays $name $master $corner]} }]
          lappend steps [list swap [list [lindex $buffer 1] $kind] $change]
        }
      }
      foreach step $steps {
        set trial $arrivals
        foreach corner {slow fast} {
          dict set trial $name $corner [expr {[dict get $arrivals $name $corner] + [dict get [lindex $step 2] $corner]}]
        }
        set outcome [scatter $trial]
        if {$best eq "" || $outcome < [lindex $best 0]} { set best [list $outcome $name {*}[lrange $step 0 1]] }
      }
    }
    lassign $best outcome name action what
    if {$outcome > [scatter $arrivals] - 1.0} {
      set balanced [apart $arrivals]
      break
    }
    if {$action eq "add"} {
      if {$name eq "partitions"} {
        set trunk_input [[$trunk_buffer findITerm A] getNet]
        set others [lmap iterm [$trunk_input getITerms] { [$iterm getInst] getName }]
        set buffer [buffer_loads $block $trunk_input $root ${root}_partition_delay \
          [lsearch -all -inline -not $others ${root}_partition_trunk] $what]
      } else {
        set port [dict get $ports $name]
        set buffer [buffer_loads $block [[$block findBTerm $port] getNet] $port ${port}_root_delay [list ${root}_partition_*] $what]
      }
      lappend added [list $name [$buffer getName]]
    } else {
      lassign $what buffer kind
      set master [[[$block findInst $buffer] getMaster] getName]
      [$block findInst $buffer] swapMaster [[ord::get_db] findMaster $kind]
    }
    detailed_placement

    # The step's measured effect becomes the delay of its kind for that clock: an added buffer's
    # own, or the swapped buffer's old kind's plus the change.
    estimate_parasitics -placement
    set after [mean_arrivals $pins $internal $growth $ports $root]
    set change [dict map {corner time} [dict get $after $name] { expr {$time - [dict get $arrivals $name $corner]} }]
    if {$action eq "add"} {
      dict set delays $name $what $change
    } else {
      dict set delays $name $kind [dict map {corner time} $change { expr {$time + [dict get $delays $name $master $corner]} }]
    }
  }
  # The routed layout is trimmed again after detailed routing (clock_trim.tcl), so a balance that
  # misses the bounds here is reported and the flow goes on.
  if {!$balanced} { puts "WARNING: the clock roots are not within their bounds at both corners after the balance" }
  set slvt [llength [lmap buffer $added { if {[string match *_SL [[[$block findInst [lindex $buffer 1]] getMaster] getName]]} { set buffer } else continue }]]
  puts "clock roots: [llength $added] delay buffers, $slvt of them SLVT, spread [format %.1f $now] ps with growth"
}

# An sram takes its clock from a buffer of its own at its pin, fed from the tree of the earliest
# register that drives it: the lowest net and the weakest buffer that give its inputs 17 ps of hold
# without hold buffers. With 11 ps, three of the partition's srams were clocked a level later and
# their data pins took 90 hold buffers (run e11). Registers of another clock count among its
# drivers too: the top's descriptor srams take their data from the AXI slave's staging registers on
# axi_clk, whose tree shares no cell with that of clk, and those paths took 670 hold buffers while
# the sram was clocked for its clk drivers alone. Beside the nearest register's clock gate it came
# 20 to 40 ps after the registers that drive it, and its inputs need 50 ps of hold. An earlier
# clock costs its read path nothing. The srams are clocked once the roots of all clocks are
# balanced, since the AXI registers lie some 200 ps earlier before that.
# The buffer stands beside the driver of the net that feeds it and drives the wire to the sram, so
# that the tree's net carries no long branch. At the sram's pin, on a net six levels up the top's
# tree, that branch held back the net's whole subtree, and the top's registers spread over 49 ps
# (run e10). Buffers beside one driver stand 4 um apart along its row, and 4 um from the driver:
# four of them side by side, each driving a wire to its sram, drew their current from one spot of
# the rails and the supply drop reached 0.53% there, over the partition's 0.5% (run release-1.3 at
# first), and one beside the clock root's BUFx24 took the drop to 0.546% at 1.25 GHz (run grade-2).
proc place_beside_driver {buffer net x y} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} { lassign [[$driver getInst] getLocation] x y }
  set key "$x $y"
  if {![info exists ::sram_buffer_spots]} { set ::sram_buffer_spots {} }
  set count [expr {[dict exists $::sram_buffer_spots $key] ? [dict get $::sram_buffer_spots $key] : 0}]
  set step [expr {4 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set shift [expr {($count + 2) / 2 * $step * ($count % 2 ? -1 : 1)}]
  $buffer setLocation [expr {max(0, $x + $shift)}] $y
}

set_propagated_clock [all_clocks]
set target 17.0
set sizes {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set added 0
dict for {name root} $::sram_clock_nets {
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found x y
  set inputs [get_pins -of_objects [get_cells [$sram getName]] -filter "direction == input"]
  set inputs [lsearch -all -inline -not -exact $inputs [get_pins [$sram getName]/clk]]

  set clocks {}
  set earliest ""
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[string first / [get_full_name $start]] < 0 || ![get_property $start is_register_clock]} continue
    set cell [get_cells -of_objects $start]
    if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
    set clock [[$block findInst [get_full_name $cell]] findITerm [get_property $start name]]
    lappend clocks $start
    if {![llength [clock_ancestors $clock $root]]} continue
    set arrival [get_property $start arrival_min_rise]
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} { set earliest [list $arrival $clock] }
  }
  if {$earliest eq ""} { error "no register of $root drives $name" }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] sram_clock_buffer_$added]
  set net [odb::dbNet_create $block sram_clock_net_$added]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set best ""
  set level 0
  foreach parent [clock_ancestors [lindex $earliest 1] $root] {
    [$buffer findITerm A] connect $parent
    place_beside_driver $buffer $parent $x $y
    foreach master $sizes {
      $buffer swapMaster [[ord::get_db] findMaster $master]
      set slack [sram_hold $clocks $inputs]
      if {$best eq "" || $slack > [lindex $best 0]} { set best [list $slack $parent $level $master] }
      if {$slack >= $target} break
    }
    if {$slack >= $target} break
    [$buffer findITerm A] disconnect
    incr level
  }
  if {$slack < $target} {
    lassign $best slack parent level master
    if {[[$buffer findITerm A] getNet] ne "NULL"} { [$buffer findITerm A] disconnect }
    [$buffer findITerm A] connect $parent
    place_beside_driver $buffer $parent $x $y
    $buffer swapMaster [[ord::get_db] findMaster $master]
  }
  puts [format "sram %s: %s on %s, %d levels above its earliest register's, hold %.1f ps from %d registers" \
    $name $master [$parent getName] $level $slack [llength $clocks]]
  set driver [$parent getFirstOutput]
  if {$driver ne "NULL"} { dict incr ::sram_buffer_spots [[$driver getInst] getLocation] }
  incr added
}
estimate_parasitics -placement

remove_unloaded $block
global_connect
detailed_placement

# The scan enable is built anew as trees of clusters: nearby pins in groups on a buffer at their
# centre, those buffers grouped again, up to a buffer at the port. The clock gates, whose clock
# comes up to 90 ps early and whose setup is 65 ps, and the partitions, whose pins lie up to 330 um
# away, get trees of their own; theirs pairs a north and a south pin on a buffer in the spine.
# The logic that holds the srams' enables low in shift gets one too, as the srams are clocked
# ahead of their registers. Placement repair left the enable as chains of up to 12 buffers.
# Buffers and inverters on the way are passed through, and each pin is found with the number of
# inversions before it. Placement repair had put inverter pairs (CKINVDCx16 and INVx1) on the enable:
# passed through as buffers, the pins behind one of them took the enable itself, and AXI registers
# shifted in functional use (run r4).
proc enable_sinks {net sinks repeaters {inverted 0}} {
  upvar $sinks found
  upvar $repeaters chain
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend chain $inst
      enable_sinks [[$inst findITerm Y] getNet] found chain $inverted
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      lappend chain $inst
      enable_sinks [[$inst findITerm Y] getNet] found chain [expr {!$inverted}]
    } else {
      lappend found [list $iterm $inverted]
    }
  }
}

proc enable_tree {block pins source name fanout} {
  set level 0
  while {[llength $pins] > $fanout} {
    set next {}
    set index 0
    foreach group [clock_groups $pins $fanout] {
      set master [expr {$level ? "BUFx12f_ASAP7_75t_SL" : "BUFx6f_ASAP7_75t_SL"}]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_${level}_$index]
      set net [odb::dbNet_create $block ${name}_net_${level}_$index]
      [$buffer findITerm Y] connect $net
      set x 0
      set y 0
      foreach pin $group {
        $pin connect $net
        lassign [$pin getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend next [$buffer findITerm A]
      incr index
    }
    set pins $next
    incr level
  }
  foreach pin $pins { $pin connect $source }
  return $level
}

set port [$block findBTerm scan_en]
set port_net [$port getNet]
set port_box [[lindex [$port getBPins] 0] getBBox]
set sinks {}
set repeaters {}
enable_sinks $port_net sinks repeaters
set branches {}
foreach sink $sinks {
  lassign $sink pin inverted
  set master [[$pin getInst] getMaster]
  if {$inverted} {
    dict lappend branches inverted $pin
  } elseif {[string match ICG* [$master getName]]} {
    dict lappend branches gates $pin
  } elseif {[$master isBlock]} {
    dict lappend branches partitions $pin
  } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
    dict lappend branches registers $pin
  } else {
    dict lappend branches logic $pin
  }
  $pin disconnect
}
foreach inst $repeaters {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} { odb::dbNet_destroy $net }
  }
  odb::dbInst_destroy $inst
}
# The enable is timed at the 5 ns shift clock alone, so a buffer takes 32 register pins; the clock
# gates keep groups of 12, as they lie farther apart.
# Pins that took the enable inverted keep it so, through an inverter at the root of their tree.
dict for {branch pins} $branches {
  set master [expr {$branch eq "inverted" ? "INVx8_ASAP7_75t_SL" : "BUFx16f_ASAP7_75t_SL"}]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $master] scan_en_${branch}]
  set net [odb::dbNet_create $block scan_en_${branch}_net]
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $net
  $root setLocation [$port_box xMin] [$port_box yMin]
  $root setPlacementStatus PLACED
  set levels [enable_tree $block $pins $net scan_en_${branch} [dict get {registers 32 gates 12 logic 12 partitions 2 inverted 12} $branch]]
  puts "scan enable: [llength $pins] pins of the $branch on a tree of [expr {$levels + 1}] levels"
}

# Inputs into the registers of HOLD_DELAY_CLOCKS are timed against the mean arrival of clk (in
# shift mode all of them, in functional mode the scan input of their chain) but taken on another
# tree, which shares no cell with clk's, so their hold gets no credit for a common path (about
# 25 ps at the slow corner). Each gets three buffers at its pin, which the budgets can spare, kept
# out of setup repair, which otherwise takes some of them away. They are BUFx4f: at the foot of the
# channel, where the north edge's wires all land, routes went round and BUFx2 edges reached 357 ps
# against the limit of 320 (run r12).
set delayed 0
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set inputs {}
if {[info exists ::env(HOLD_DELAY_CLOCKS)]} {
  foreach clock $::env(HOLD_DELAY_CLOCKS) {
    foreach pin [get_fanin -to [all_registers -clock [get_clocks $clock] -data_pins] -startpoints_only -flat] {
      set bterm [$block findBTerm [get_full_name $pin]]
      if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} continue
      set name [$bterm getName]
      if {$name in $clock_ports || $name eq "scan_en" || [string match *rst* $name]} continue
      dict set inputs $name $bterm
    }
  }
}
# Where HOLD_DELAY_AT_LOADS is set, a chain stands at its loads in place of its pin. From the pins on
# the north edge the legalizer took all 66 chains to the first free rows below the descriptor srams,
# beside the clock roots' delay chains, and that spot overflowed in global routing: two of a chain's
# nets, 16 um apart, were routed 297 um long on M7, and the path missed setup by 47.8 ps (run grade-5).
dict for {name bterm} $inputs {
  set net [$bterm getNet]
  set loads [$net getITerms]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [$box xMin]
  set y [$box yMin]
  if {[info exists ::env(HOLD_DELAY_AT_LOADS)] && [llength $loads]} {
    set x 0
    set y 0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
  }
  set input $net
  set stem [string map {[ _ ] {}} $name]
  foreach stage {0 1 2} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] ${stem}_hold_$stage]
    set output [odb::dbNet_create $block ${stem}_hold_net_$stage]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    set input $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  incr delayed
}
if {$delayed} { puts "hold buffers at $delayed inputs of [join $::env(HOLD_DELAY_CLOCKS)]" }

global_connect
detailed_placement
estimate_parasitics -placement

# The scan enable is held low in functional use, and repair leaves a port's nets under case analysis
# alone, so its trees are repaired with the case taken off. The constraints are read anew below.
unset_case_analysis [get_ports scan_en]
repair_design

# Later repairs read the enable as a constant and size its trees down for area (a root of BUFx2 drove
# 160 um), so the trees keep the cells that they have now.
set sinks {}
set repeaters {}
enable_sinks [[$block findBTerm scan_en] getNet] sinks repeaters
foreach inst $repeaters { $inst setDoNotTouch 1 }
puts "scan enable: [llength $repeaters] tree cells kept as they are"

# port budgets follow the tree: the constraints are read again against the built clocks
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup and hold repair on the built tree, then legal places for what it added; hold to the margin
# of this stage (CTS_HOLD_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(CTS_HOLD_SLACK_MARGIN)
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
