set block [ord::get_db_block]

# the net that clocks the cell driving a register's clock pin, or the clock gate ahead of that
# cell, if buffers alone lead from it to the root, through an even count of inverters
proc clock_parent {pin root} {
  set leaf [$pin getNet]
  if {$leaf eq "NULL" || [$leaf getName] eq $root || [$leaf getFirstOutput] eq "NULL"} { return "" }
  set cell [[$leaf getFirstOutput] getInst]
  set input [$cell findITerm A]
  if {$input ne "NULL" && [$input getNet] ne "NULL" && [[$input getNet] getFirstOutput] ne "NULL"} {
    set gate [[[$input getNet] getFirstOutput] getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} { set cell $gate }
  }
  set input [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
  set parent [$input getNet]
  set net $parent
  set inverted 0
  while {[$net getName] ne $root} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} { return "" }
    if {[string match *INV* [$master getName]]} { set inverted [expr {!$inverted}] }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  expr {$inverted ? "" : $parent}
}

# Each sram gets a buffer of its own beside the cell that clocks the nearest register, or the
# clock gate ahead of it, on the same net. Its clock then arrives a little before the registers'
# and not later, as it would on a leaf that its 25 fF pin loads like 40 flops, and its inputs need
# 50 ps of hold.
set units [$block getDbUnitsPerMicron]
set added 0
dict for {name root} $::sram_clock_nets {
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found x y
  set nearest {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    lassign [$clock getAvgXY] found flop_x flop_y
    lappend nearest [list [expr {abs($flop_x - $x) + abs($flop_y - $y)}] $clock]
  }
  set parent ""
  foreach entry [lsort -integer -index 0 $nearest] {
    lassign $entry distance clock
    set parent [clock_parent $clock $root]
    if {$parent ne ""} break
  }
  if {$parent eq ""} { error "no register of $root near $name" }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] sram_clock_buffer_$added]
  set net [odb::dbNet_create $block sram_clock_net_$added]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "sram %s: buffer on %s, beside a register %.1f um away" $name [$parent getName] [expr {$distance / $units}]]
  incr added
}

# Each partition's clock pin leaves the tree for a buffer of its own, fed by one trunk buffer at
# the clock port. The partition's registers lie some 200 ps behind its pin, so the roots of all
# clocks then get buffers one by one, or the trunk does, until they meet the top's registers.
set_propagated_clock [all_clocks]

proc slow_arrival {pin clock} {
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} { error "no arrival of $clock at [get_full_name $pin]" }
  expr {($early + $late) / 2}
}

# mean arrival at a sample of the clock's rising-edge registers, clock gates aside
proc register_arrival {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend pins $pin }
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
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] ${prefix}_$index]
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

if {[dict size $::partition_clock_nets]} {
  set stream [open $::env(PARTITION_SLOW_VIEW)]
  set view [read $stream]
  close $stream
  if {![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} $view -> internal]} {
    error "the partition view gives no clock tree latency"
  }
}

foreach root [lsort -unique [dict values $::partition_clock_nets]] {
  set port_box [[lindex [[$block findBTerm $root] getBPins] 0] getBBox]
  set trunk_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_R] ${root}_partition_trunk]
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
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R] ${name}_clock_buffer]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend pins "$name/clk"
  }
  detailed_placement

  # Every clock's registers and the partitions' registers come out together: the latest sets the
  # aim and the others get one buffer at their root a round. The trees of clk and axi_clk differ
  # in depth, and the port's driver slows the deeper one further.
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { dict set ports [get_name $clock] [get_full_name $source] }
  }
  for {set round 0} {$round < 16} {incr round} {
    estimate_parasitics -placement
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [slow_arrival [get_pins $pin] $root]}] }
    set arrivals [dict create partitions [expr {$sum / [llength $pins] + $internal}]]
    dict for {clock port} $ports { dict set arrivals $clock [register_arrival $clock] }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    puts "clock arrivals, slow corner: [dict map {name time} $arrivals { format %.1f $time }]"
    set late 1
    dict for {name time} $arrivals {
      if {$latest - $time < 12} continue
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
    if {$late} break
    detailed_placement
  }
}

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
# Placement repair left the enable as chains of up to 12 buffers.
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
  } else {
    dict lappend branches registers $pin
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
dict for {branch pins} $branches {
  set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] scan_en_${branch}]
  set net [odb::dbNet_create $block scan_en_${branch}_net]
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $net
  $root setLocation [$port_box xMin] [$port_box yMin]
  $root setPlacementStatus PLACED
  set levels [enable_tree $block $pins $net scan_en_${branch} [expr {$branch eq "partitions" ? 2 : 12}]]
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
repair_design

# port budgets follow the tree: the constraints are read again against the built clocks
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup and hold repair on the built tree, then legal places for what it added
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
