set block [ord::get_db_block]
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/clock_trim.spef
read_spef $::env(OBJECTS_DIR)/clock_trim.spef

proc trim_arrival {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} { error "no arrival of $clock at [get_full_name $pin]" }
  expr {($early + $late) / 2}
}

# mean arrival at a sample of each clock's registers, and at the partitions' registers through their
# pins and the views' mean latency
set trim_pins {}
foreach clock {clk axi_clk} {
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {![regexp {^(ICG|fakeram)} [get_property [get_cells -of_objects $pin] ref_name]]} { lappend pins $pin }
  }
  set step [expr {max(1, [llength $pins] / 400)}]
  dict set trim_pins $clock [lmap index [lsearch -all $pins *] { if {$index % $step} continue; lindex $pins $index }]
}
set partition_pins [get_pins -quiet u_bank*/clk]
set internal {}
foreach corner {slow fast} {
  set stream [open $::env(PARTITION_[string toupper $corner]_LATENCY)]
  dict set internal $corner [string trim [read $stream]]
  close $stream
}

proc trim_means {trim_pins partition_pins internal} {
  set means {}
  foreach corner {slow fast} {
    dict for {clock pins} $trim_pins {
      set sum 0.0
      foreach pin $pins { set sum [expr {$sum + [trim_arrival $pin $clock $corner]}] }
      dict set means $clock $corner [expr {$sum / [llength $pins]}]
    }
    set sum 0.0
    foreach pin $partition_pins {
      set arrival [trim_arrival $pin clk $corner]
      dict set means "pin [get_name [get_cells -of_objects $pin]]" $corner $arrival
      set sum [expr {$sum + $arrival}]
    }
    dict set means partitions $corner [expr {$sum / [llength $partition_pins] + [dict get $internal $corner]}]
  }
  return $means
}

# Squared distances from clk's registers, of axi_clk's and of the partitions', the partitions' at
# the slow corner at the share that their wider bound gives (8 / 16 squared). clk's registers may
# come later too, but not past CLOCK_TRIM_LIMIT at the slow corner, so that its tree stays within
# release 1.2's depth as sign-off reads it.
proc trim_cost {means} {
  set sum 0.0
  set over [expr {[dict get $means clk slow] - $::env(CLOCK_TRIM_LIMIT)}]
  if {$over > 0} { set sum [expr {$sum + 100.0 * $over ** 2}] }
  # The four partitions' clock pins are drawn together too, at half the weight: their lines from
  # the trunk differ in length, and in release 1.3's first run u_bank0's pin came 35 ps before
  # u_bank3's at the slow corner, which put its registers 46.4 ps from the mean of both levels'
  # registers, over the 44.4 ps that the port budgets allow.
  set pins [dict keys [dict filter $means key "pin *"]]
  foreach corner {slow fast} {
    if {![llength $pins]} break
    set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins { dict get $means $pin $corner }]] / [llength $pins]}]
    foreach pin $pins { set sum [expr {$sum + 0.5 * ([dict get $means $pin $corner] - $mean) ** 2}] }
  }
  foreach corner {slow fast} {
    foreach {other weight} [dict get {slow {axi_clk 1.0 partitions 0.25} fast {axi_clk 1.0 partitions 1.0}} $corner] {
      set sum [expr {$sum + $weight * ([dict get $means $other $corner] - [dict get $means clk $corner]) ** 2}]
    }
  }
  return $sum
}

# delay of a buffer's own stage at each corner, and the share of it that each threshold voltage gives
proc stage_delay {buffer clock corner} {
  expr {[trim_arrival [get_pins $buffer/Y] $clock $corner] - [trim_arrival [get_pins $buffer/A] $clock $corner]}
}
set factors {L {slow 1.0 fast 1.0} R {slow 1.266 fast 1.202} SL {slow 0.820 fast 0.864}}

set buffers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(axi_clk|clk)_root_delay_[0-9]+$} $name -> clock]} {
    lappend buffers [list $name $clock $clock]
  } elseif {[regexp {^clk_partition_delay_[0-9]+$} $name]} {
    lappend buffers [list $name clk partitions]
  } elseif {[regexp {^(u_bank[0-9]+)_clock_(feed|buffer)$} $name -> partition]} {
    lappend buffers [list $name clk "pin $partition"]
  }
}

set means [trim_means $trim_pins $partition_pins $internal]
puts "clock trim, before: [dict map {name times} $means { format %.1f/%.1f [dict get $times slow] [dict get $times fast] }]"
for {set round 0} {$round < 40} {incr round} {
  set cost [trim_cost $means]
  set best {}
  foreach entry $buffers {
    lassign $entry buffer clock owner
    set master [[[$block findInst $buffer] getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem vt]} continue
    set delays [dict create slow [stage_delay $buffer $clock slow] fast [stage_delay $buffer $clock fast]]
    foreach other {L R SL} {
      if {$other eq $vt} continue
      set trial $means
      foreach corner {slow fast} {
        set change [expr {[dict get $delays $corner] * ([dict get $factors $other $corner] / [dict get $factors $vt $corner] - 1)}]
        dict set trial $owner $corner [expr {[dict get $means $owner $corner] + $change}]
        if {[string match "pin *" $owner]} {
          set share [expr {$change / [llength $partition_pins]}]
          dict set trial partitions $corner [expr {[dict get $means partitions $corner] + $share}]
        }
      }
      set outcome [trim_cost $trial]
      if {$best eq "" || $outcome < [lindex $best 0]} { set best [list $outcome $buffer $stem$other] }
    }
  }
  if {$best eq "" || [lindex $best 0] > $cost - 1.0} break
  lassign $best outcome buffer master
  set old [[[$block findInst $buffer] getMaster] getName]
  [$block findInst $buffer] swapMaster [[ord::get_db] findMaster $master]
  set after [trim_means $trim_pins $partition_pins $internal]
  if {[trim_cost $after] >= $cost} {
    [$block findInst $buffer] swapMaster [[ord::get_db] findMaster $old]
    break
  }
  puts "clock trim: $buffer $old to $master"
  set means $after
}
puts "clock trim, after: [dict map {name times} $means { format %.1f/%.1f [dict get $times slow] [dict get $times fast] }]"
