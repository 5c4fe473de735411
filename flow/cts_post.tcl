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
# the partitions came out 22 ps behind the top's registers. The partition's registers lie some 200 ps behind its pin, so the roots of all
# clocks then get buffers one by one, or the trunk does, until they meet the top's registers.
set_propagated_clock [all_clocks]

proc slow_arrival {pin clock} {
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} { error "no arrival of $clock at [get_full_name $pin]" }
  expr {($early + $late) / 2}
}

# mean arrival at a sample of the clock's rising-edge registers, clock gates and srams aside
proc register_arrival {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {![regexp {^(ICG|fakeram)} [get_property [get_cells -of_objects $pin] ref_name]]} { lappend pins $pin }
  }
  set step [expr {max(1, [llength $pins] / 200)}]
  set sum 0.0
  set count 0
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set sum [expr {$sum + [slow_arrival [lindex $pins $index] $clock]}]
    incr count
  }
  expr {$sum / $count}
}

# a buffer at the port between a net and all its loads but those whose names match keep
proc buffer_loads {block net port prefix keep} {
  set port_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL"} { incr index }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] ${prefix}_$index]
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
}

# The partitions' registers lie behind their clock pin by the mean latency that the partition's
# views give. The view's own clock tree path is the latest register's, 16 ps beyond the mean, and
# with it the partitions came out that much ahead of the top's registers (run e10).
if {[dict size $::partition_clock_nets]} {
  set stream [open $::env(PARTITION_SLOW_LATENCY)]
  set internal [string trim [read $stream]]
  close $stream
  if {![string is double -strict $internal]} { error "no partition clock latency in $::env(PARTITION_SLOW_LATENCY)" }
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

  # Every clock's registers and the partitions' registers come out together: the latest sets the
  # aim and the others get one buffer at their root a round, until all lie within 8 ps. The trees
  # of clk and axi_clk differ in depth, and the port's driver slows the deeper one further. The
  # buffers here are LVT, as the trees are; RVT root buffers and feeds put axi_clk 7.7 ps ahead of
  # clk at the slow corner and 20.7 ps at the fast one (run e10).
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { dict set ports [get_name $clock] [get_full_name $source] }
  }
  set balanced 0
  for {set round 0} {$round < 24} {incr round} {
    estimate_parasitics -placement
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [slow_arrival [get_pins $pin] $root]}] }
    set arrivals [dict create partitions [expr {$sum / [llength $pins] + $internal}]]
    dict for {clock port} $ports { dict set arrivals $clock [register_arrival $clock] }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    puts "clock arrivals, slow corner: [dict map {name time} $arrivals { format %.1f $time }]"
    set late 1
    dict for {name time} $arrivals {
      if {$latest - $time < 8} continue
      set late 0
      if {$name eq "partitions"} {
        set trunk_input [[$trunk_buffer findITerm A] getNet]
        set others [lmap iterm [$trunk_input getITerms] { [$iterm getInst] getName }]
        buffer_loads $block $trunk_input $root ${root}_partition_delay \
          [lsearch -all -inline -not $others ${root}_partition_trunk]
      } else {
        set port [dict get $ports $name]
        buffer_loads $block [[$block findBTerm $port] getNet] $port ${port}_root_delay [list ${root}_partition_*]
      }
    }
    if {$late} {
      set balanced 1
      break
    }
    detailed_placement
  }
  if {!$balanced} { error "the clock roots are not balanced within 8 ps after 24 rounds" }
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
# (run e10).
proc place_beside_driver {buffer net x y} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} { lassign [[$driver getInst] getLocation] x y }
  $buffer setLocation $x $y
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
  incr added
}
estimate_parasitics -placement

# buffers of the tree that are left with no load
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
  }
}
global_connect
detailed_placement

# The scan enable is built anew as trees of clusters: nearby pins in groups on a buffer at their
# centre, those buffers grouped again, up to a buffer at the port. The clock gates, whose clock
# comes up to 90 ps early and whose setup is 65 ps, and the partitions, whose pins lie up to 330 um
# away, get trees of their own; theirs pairs a north and a south pin on a buffer in the spine.
# The logic that holds the srams' enables low in shift gets one too, as the srams are clocked
# ahead of their registers. Placement repair left the enable as chains of up to 12 buffers.
proc enable_sinks {net sinks repeaters} {
  upvar $sinks found
  upvar $repeaters chain
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend chain $inst
      enable_sinks [[$inst findITerm Y] getNet] found chain
    } else {
      lappend found $iterm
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
foreach pin $sinks {
  set master [[$pin getInst] getMaster]
  if {[string match ICG* [$master getName]]} {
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
dict for {branch pins} $branches {
  set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] scan_en_${branch}]
  set net [odb::dbNet_create $block scan_en_${branch}_net]
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $net
  $root setLocation [$port_box xMin] [$port_box yMin]
  $root setPlacementStatus PLACED
  set levels [enable_tree $block $pins $net scan_en_${branch} [dict get {registers 32 gates 12 logic 12 partitions 2} $branch]]
  puts "scan enable: [llength $pins] pins of the $branch on a tree of [expr {$levels + 1}] levels"
}

# Inputs into the registers of HOLD_DELAY_CLOCKS are timed against the mean arrival of clk (in
# shift mode all of them, in functional mode the scan input of their chain) but taken on another
# tree, which shares no cell with clk's, so their hold gets no credit for a common path (about
# 25 ps at the slow corner). Each gets three buffers at its pin, which the budgets can spare, kept
# out of setup repair, which otherwise takes some of them away.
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
dict for {name bterm} $inputs {
  set net [$bterm getNet]
  set loads [$net getITerms]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set input $net
  set stem [string map {[ _ ] {}} $name]
  foreach stage {0 1 2} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${stem}_hold_$stage]
    set output [odb::dbNet_create $block ${stem}_hold_net_$stage]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation [$box xMin] [$box yMin]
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
