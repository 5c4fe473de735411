# Steps of the routed trim beyond the swaps of flow/clock_trim.tcl: a root delay buffer taken out,
# or the threshold voltage of a clock tree's root swapped. The lines to the partitions' pins are
# long unbuffered runs, whose routed delay moved by up to 50 ps at a pin between two routings of
# one placement (run growth-1), so the balance before routing cannot set the partitions' offset
# from the top's registers; here it is set on the routed, extracted layout.
#
# No step puts a buffer in. In trials on release 1.7's routed top, a copy of a root's first buffer
# put in before it and legalized at the foot of the north channel, with every other cell locked,
# left detailed routing growing from a few violations to over 40,000 in the spine; a buffer taken
# out, whose nets were routed again in place, routed clean in seconds.
#
# Sourced after flow/clock_trim.tcl, in the same scope, whose procedures and figures it uses
# (trim_pins, partition_pins, internal, means, factors; trim_means, trim_cost, stage_delay).
# CLOCK_TRIM_STEPS bounds the steps tried, and a step must lower the trim's cost by
# CLOCK_TRIM_STEP_GAIN (ps squared), as estimated and as measured after it; one that does not is
# undone.
set block [ord::get_db_block]
set max_steps $::env(CLOCK_TRIM_STEPS)
set step_gain $::env(CLOCK_TRIM_STEP_GAIN)

# the root delay buffers, as {name clock owner}
proc clock_step_buffers {block} {
  set buffers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(axi_clk|clk)_root_delay_[0-9]+$} $name -> clock]} {
      lappend buffers [list $name $clock $clock]
    } elseif {[regexp {^clk_partition_delay_[0-9]+$} $name]} {
      lappend buffers [list $name clk partitions]
    }
  }
  return $buffers
}

# The root of a clock's own tree: the buffer that the port's net feeds, through the clock's root
# delay buffers, with the partitions' chain and trunk aside.
proc clock_step_root {block clock} {
  set net [[$block findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]] getNet]
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[regexp {_partition_(delay_[0-9]+|trunk)$} [[$iterm getInst] getName]]} continue
      lappend loads [$iterm getInst]
    }
    if {[llength $loads] != 1 || [[lindex $loads 0] findITerm Y] eq "NULL"} { return "" }
    set inst [lindex $loads 0]
    if {![regexp "^${clock}_root_delay_\[0-9\]+\$" [$inst getName]]} { return $inst }
    set net [[$inst findITerm Y] getNet]
  }
}

# The step that lowers the trim's cost most, on the measured means and stage delays, or none where
# none gains step_gain. A delay buffer taken out moves its owner by about its own stage delay: in
# trials on release 1.7's routed top, the partitions' second delay buffer, whose stage read 16.1 /
# 9.7 ps at the slow / fast corner, moved them by 12.8 / 8.2 ps. One whose input is a port's net
# stays: with both of the partitions' delay buffers taken out, the trunk's large input hung on the
# port's weak driver, and clk's registers came 12.7 ps later at the slow corner. A swap of a tree's
# root moves its clock by the root's stage delay times the change of the threshold voltage's
# factor; the roots of clk and axi_clk may swap together, which moves the top's registers against
# the partitions and keeps the two clocks together. The root's edge then moves the levels below it
# too, so a swap is measured before it stays.
proc clock_step_choice {block means step_gain factors refused} {
  set trials {}
  foreach entry [clock_step_buffers $block] {
    lassign $entry name clock owner
    if {[[[[$block findInst $name] findITerm A] getNet] getFirstOutput] eq "NULL"} continue
    set change [dict create slow [expr {-[stage_delay $name $clock slow]}] fast [expr {-[stage_delay $name $clock fast]}]]
    lappend trials [list remove $owner $name [dict create $owner $change]]
  }
  set roots {}
  foreach clock {clk axi_clk} {
    set root [clock_step_root $block $clock]
    if {$root eq "" || ![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [[$root getMaster] getName] -> stem vt]} continue
    dict set roots $clock [list [$root getName] $stem $vt [stage_delay [$root getName] $clock slow] [stage_delay [$root getName] $clock fast]]
  }
  foreach owners {clk axi_clk {clk axi_clk}} {
    foreach other {L R SL} {
      set changes {}
      set masters {}
      foreach clock $owners {
        if {![dict exists $roots $clock]} break
        lassign [dict get $roots $clock] name stem vt slow fast
        if {$vt eq $other} break
        dict set changes $clock [dict create \
          slow [expr {$slow * ([dict get $factors $other slow] / [dict get $factors $vt slow] - 1)}] \
          fast [expr {$fast * ([dict get $factors $other fast] / [dict get $factors $vt fast] - 1)}]]
        lappend masters [list $name $stem$other]
      }
      if {[dict size $changes] == [llength $owners]} { lappend trials [list swap $owners $masters $changes] }
    }
  }
  set cost [trim_cost $means]
  set best {}
  foreach trial $trials {
    if {[lrange $trial 0 2] in $refused} continue
    lassign $trial action owners what changes
    set outcome $means
    dict for {name change} $changes {
      foreach corner {slow fast} {
        dict set outcome $name $corner [expr {[dict get $means $name $corner] + [dict get $change $corner]}]
      }
    }
    set gain [expr {$cost - [trim_cost $outcome]}]
    puts "clock steps, trial: [lrange $trial 0 2] [dict map {name change} $changes { format %.1f/%.1f [dict get $change slow] [dict get $change fast] }], gain [format %.1f $gain]"
    if {$best eq "" || $gain > [lindex $best 0]} { set best [list $gain [lrange $trial 0 2]] }
  }
  if {$best eq "" || [lindex $best 0] < $step_gain} { return {} }
  puts "clock steps: [lindex $best 1], cost [format %.1f $cost] to [format %.1f [expr {$cost - [lindex $best 0]}]] as estimated"
  return [lindex $best 1]
}

# The changed nets routed again in place, around the others' wires. Global routing is not run
# again: with it, in a trial on release 1.7's routed top, the changed net went through gcells
# already over capacity, the nets around them were rerouted as well, and detailed routing grew from
# 20 violations to over 20,000 in the spine. A route that leaves a violation stops the stage.
proc clock_step_route {block nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  set report $::env(REPORTS_DIR)/clock_steps_drc.rpt
  detailed_route -output_drc $report -verbose 1
  foreach net $nets {
    if {[$net getWire] eq "NULL"} { error "clock steps: [$net getName] was not routed" }
  }
  set stream [open $report]
  set left [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  if {$left} { error "clock steps: detailed routing left $left violations ($report)" }
}

# A buffer taken out, its loads moved to its input's net; it returns what puts it back.
proc clock_step_take_out {block name} {
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
    $iterm connect $input
  }
  set record [list $name [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$input getName] \
    [$output getName] [$output getNonDefaultRule] $loads]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  clock_step_route $block [list $input]
  puts "clock steps: $name taken out"
  return $record
}

# a buffer taken out put back where it stood, on its old nets
proc clock_step_put_back {block record} {
  lassign $record name master location orient input_name output_name rule loads
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block $output_name]
  $output setSigType CLOCK
  if {$rule ne "NULL"} { $output setNonDefaultRule $rule }
  foreach load $loads {
    set iterm [[$block findInst [lindex $load 0]] findITerm [lindex $load 1]]
    $iterm disconnect
    $iterm connect $output
  }
  set input [$block findNet $input_name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  clock_step_route $block [list $input $output]
  puts "clock steps: $name put back"
}

# a step made on the database; it returns how to undo it
proc clock_step_make {block step} {
  lassign $step action owners what
  if {$action eq "remove"} { return [list put_back [clock_step_take_out $block $what]] }
  set undo {}
  foreach entry $what {
    lassign $entry name master
    set inst [$block findInst $name]
    lappend undo [list $name [[$inst getMaster] getName]]
    $inst swapMaster [[ord::get_db] findMaster $master]
    puts "clock steps: $name swapped to $master"
  }
  return [list swap $undo]
}

proc clock_step_undo {block undo} {
  lassign $undo action what
  if {$action eq "put_back"} {
    clock_step_put_back $block $what
    return
  }
  foreach entry $what {
    lassign $entry name master
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
    puts "clock steps: $name swapped back to $master"
  }
}

proc clock_step_measure {block trim_pins partition_pins internal} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/clock_steps.spef
  read_spef $::env(OBJECTS_DIR)/clock_steps.spef
  set means [trim_means $trim_pins $partition_pins $internal]
  puts "clock steps, measured: [dict map {name times} $means { format %.1f/%.1f [dict get $times slow] [dict get $times fast] }],\
    cost [format %.1f [trim_cost $means]]"
  return $means
}

# Each step is chosen on the measured layout and made, and the layout is extracted and measured
# again; a step whose measured cost does not fall by step_gain is undone and not tried again.
set made 0
set refused {}
for {set tries 0} {$tries < $max_steps} {incr tries} {
  set step [clock_step_choice $block $means $step_gain $factors $refused]
  if {![llength $step]} break
  set before [trim_cost $means]
  set undo [clock_step_make $block $step]
  set after [clock_step_measure $block $trim_pins $partition_pins $internal]
  if {[trim_cost $after] > $before - $step_gain} {
    puts "clock steps: $step gained [format %.1f [expr {$before - [trim_cost $after]}]] of cost, undone"
    clock_step_undo $block $undo
    lappend refused $step
    set means [clock_step_measure $block $trim_pins $partition_pins $internal]
    continue
  }
  set means $after
  incr made
}
puts "clock steps: $made made"
