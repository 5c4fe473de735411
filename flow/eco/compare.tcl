source $::env(ECO_SCRIPTS)/signatures.tcl

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(START_DB)

set block [ord::get_db_block]
set routed [eco::read_block $block]
set in [open $::env(NETLIST_LISTS)]
set patched [read $in]
close $in

# routed nets by their bits
foreach net [dict keys [dict get $routed driver]] {
  lappend by_bits([eco::signature routed $net]) $net
}

# changed and added registers
set changed {}
set added {}
dict for {inst master} [dict get $patched master] {
  if {![eco::is_register $master]} continue
  set d [dict get $patched pins $inst D]
  if {![dict exists $routed master $inst]} {
    lappend added $inst
  } elseif {[eco::signature patched $d] != [eco::signature routed [dict get $routed pins $inst D]]} {
    lappend changed $inst
  }
}
# Registers that the patched netlist lacks are taken out (the spare flip-flops, placed cells without
# logic, aside): each leaves its scan chain, which closes over it, and the logic that fed it alone
# goes with it. Whatever read its output must read other nets once the plan is made.
set gone {}
dict for {inst master} [dict get $routed master] {
  if {[eco::is_register $master] && ![string match spare_* $inst] && ![dict exists $patched master $inst]} {
    lappend gone $inst
  }
}

# Routed nets whose value depends on a removed register are tainted: no new logic may read them,
# and every register or clock gate that they reach takes new logic, even where the drawn patterns
# show no change: with the mends of release 1.6, the queue's count[3] read the removed last_valid
# through the enqueue logic, while no drawn pattern gave it another next state.
set ::tainted [dict create]
proc taint_from {net} {
  if {![dict exists $::routed loads $net]} return
  foreach load [dict get $::routed loads $net] {
    lassign $load inst pin
    if {$inst eq "port"} continue
    set master [dict get $::routed master $inst]
    if {[eco::is_register $master] || [string match ICG* $master]} continue
    foreach {output output_net} [dict get $::routed pins $inst] {
      if {![dict exists $::routed driver $output_net] || [lindex [dict get $::routed driver $output_net] 0] ne $inst} continue
      if {[dict exists $::tainted $output_net]} continue
      dict set ::tainted $output_net 1
      taint_from $output_net
    }
  }
}
foreach inst $gone {
  set output [dict get $routed pins $inst QN]
  dict set ::tainted $output 1
  taint_from $output
}
dict for {inst master} [dict get $patched master] {
  if {![eco::is_register $master] || $inst in $changed || $inst in $added} continue
  if {[dict exists $::tainted [dict get $routed pins $inst D]]} { lappend changed $inst }
}
puts "nets behind removed registers: [dict size $::tainted]"


proc same_net {patched_net routed_net} {
  expr {[eco::signature patched $patched_net] == [eco::signature routed $routed_net]
        && [eco::sources patched $patched_net] eq [eco::sources routed $routed_net]}
}

# place of a routed driver, in database units
proc driver_place {net} {
  lassign [dict get $::routed driver $net] inst
  if {$inst eq "port"} {
    return ""
  }
  return [[eco::find_inst $::block $inst] getLocation]
}

# A routed net with the patched net's function. Near a given place, the copy whose driver is
# nearest (a buffered copy of a reset, say); else the one driven by logic rather than a buffer.
proc routed_match {net {near ""}} {
  set bits [eco::signature patched $net]
  if {![info exists ::by_bits($bits)]} {
    return ""
  }
  set found ""
  set best ""
  foreach candidate $::by_bits($bits) {
    if {[dict exists $::tainted $candidate]} continue
    if {![same_net $net $candidate]} continue
    lassign [dict get $::routed driver $candidate] inst master pin
    if {$near ne ""} {
      set place [driver_place $candidate]
      if {$place eq ""} continue
      set distance [expr {abs([lindex $place 0] - [lindex $near 0]) + abs([lindex $place 1] - [lindex $near 1])}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set found $candidate
      }
    } elseif {$inst eq "port" || ![eco::is_buffer $master $pin]} {
      return $candidate
    } elseif {$found eq ""} {
      set found $candidate
    }
  }
  if {$near ne "" && $found eq ""} {
    return [routed_match $net]
  }
  return $found
}

# back through buffers to the net that logic drives
proc root {net} {
  while {[dict exists $::routed driver $net]} {
    lassign [dict get $::routed driver $net] inst master pin
    if {$inst eq "port" || ![eco::is_buffer $master $pin]} break
    set net [dict get $::routed pins $inst A]
  }
  return $net
}

# the pins that a net reaches through buffers
proc sinks {net} {
  set result {}
  if {![dict exists $::routed loads $net]} {
    return {}
  }
  foreach load [dict get $::routed loads $net] {
    lassign $load inst pin
    if {$inst ne "port" && [eco::is_buffer [dict get $::routed master $inst] Y] && $pin eq "A"} {
      lappend result {*}[sinks [dict get $::routed pins $inst Y]]
    } else {
      lappend result $load
    }
  }
  return $result
}

proc feeds_only_changed {net} {
  foreach sink [sinks $net] {
    lassign $sink inst pin
    if {!($pin eq "D" && $inst in $::changed)} {
      return 0
    }
  }
  return 1
}

set actions {}

proc new_cell {inst {near ""}} {
  if {[info exists ::created($inst)]} return
  set ::created($inst) 1
  set master [dict get $::patched master $inst]
  set kind [expr {[eco::is_register $master] ? "register" : "cell"}]
  set name [expr {$kind eq "register" ? $inst : "$::env(ECO_NAME)_$inst"}]
  lappend ::actions [list $kind $name $master]
  set inputs {}
  foreach {pin net} [dict get $::patched pins $inst] {
    if {[dict exists $::patched driver $net] && [lindex [dict get $::patched driver $net] 0] eq $inst} {
      set ::resolved($net) [list new $::env(ECO_NAME)_$net]
      lappend ::actions [list net $::env(ECO_NAME)_$net] [list connect $name $pin new $::env(ECO_NAME)_$net]
    } else {
      lappend inputs $pin $net
    }
  }
  foreach {pin net} $inputs {
    if {$kind eq "register" && $pin ne "D"} continue
    lappend ::actions [list connect $name $pin {*}[resolve $net "" $near]]
  }
}

# the routed net that carries a patched net, made where none does
proc resolve {net hint {near ""}} {
  if {[info exists ::resolved($net)]} {
    return $::resolved($net)
  }
  set match [routed_match $net $near]
  if {$match ne ""} {
    set ::resolved($net) [list routed $match]
    return $::resolved($net)
  }
  lassign [dict get $::patched driver $net] inst master pin
  if {$inst eq "port"} {
    error "input port $master has no routed net"
  }

  # keep the routed gate in this place, with its changed inputs rewired
  if {$hint ne "" && ![eco::is_register $master]} {
    set old_net [root $hint]
    lassign [dict get $::routed driver $old_net] old_inst old_master old_pin
    if {$old_inst ne "port" && ![info exists ::reused($old_inst)]
        && [eco::same_function $master $pin $old_master $old_pin] && [feeds_only_changed $old_net]} {
      set ::reused($old_inst) $net
      set ::resolved($net) [list routed $old_net]
      foreach input [lindex [eco::evaluator $master $pin] 1] {
        set new_input [dict get $::patched pins $inst $input]
        set old_input [dict get $::routed pins $old_inst $input]
        if {[same_net $new_input $old_input] && ![dict exists $::tainted [root $old_input]] && ![dict exists $::tainted $old_input]} continue
        lappend ::actions [list rewire $old_inst $input {*}[resolve $new_input $old_input $near]]
      }
      return $::resolved($net)
    }
  }

  new_cell $inst $near
  return $::resolved($net)
}

# nets of a cone, from the register's input back to a depth
proc cone {netlist_name net depth} {
  upvar #0 $netlist_name netlist
  set result [list $net]
  if {$depth == 0 || ![dict exists $netlist driver $net]} {
    return $result
  }
  lassign [dict get $netlist driver $net] inst master pin
  if {$inst eq "port" || [eco::evaluator $master $pin] eq ""} {
    return $result
  }
  foreach input [lindex [eco::evaluator $master $pin] 1] {
    if {[dict exists $netlist pins $inst $input]} {
      lappend result {*}[cone $netlist_name [dict get $netlist pins $inst $input] [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $result]
}

# bits of a routed net with one net replaced
proc substituted {net replaced bits} {
  upvar 1 memo memo
  if {$net eq $replaced} {
    return $bits
  }
  if {[info exists memo($net)]} {
    return $memo($net)
  }
  set value [eco::signature routed $net]
  lassign [dict get $::routed driver $net] inst master pin
  if {$inst ne "port" && $net in $::suspects} {
    set evaluator [eco::evaluator $master $pin]
    if {$evaluator ne ""} {
      lassign $evaluator function inputs
      set values {}
      foreach input $inputs {
        if {[dict exists $::routed pins $inst $input]} {
          lappend values [substituted [dict get $::routed pins $inst $input] $replaced $bits]
        } else {
          lappend values 0
        }
      }
      set value [$function {*}$values]
    }
  }
  set memo($net) $value
  return $value
}

# registers that a routed net reaches through logic, or "" where it reaches anything else
proc reach {net} {
  if {[info exists ::reach_memo($net)]} {
    return $::reach_memo($net)
  }
  set ::reach_memo($net) ""
  set result {}
  foreach load [dict get $::routed loads $net] {
    lassign $load inst pin
    if {$inst eq "port"} {
      return ""
    }
    set master [dict get $::routed master $inst]
    if {[eco::is_register $master]} {
      if {$pin ne "D" || $inst ni $::changed} {
        return ""
      }
      lappend result $inst
      continue
    }
    set outputs {}
    foreach {output output_net} [dict get $::routed pins $inst] {
      if {[dict exists $::routed driver $output_net] && [lindex [dict get $::routed driver $output_net] 0] eq $inst} {
        lappend outputs $output $output_net
      }
    }
    if {[llength $outputs] == 0} {
      return ""
    }
    set further {}
    foreach {output output_net} $outputs {
      if {[eco::evaluator $master $output] eq ""} {
        return ""
      }
      set more [reach $output_net]
      if {$more eq ""} {
        return ""
      }
      lappend further {*}$more
    }
    lappend result {*}$further
  }
  set ::reach_memo($net) [lsort -unique $result]
  return $::reach_memo($net)
}

# The least change: a routed net X inside the changed registers' inputs whose every load leads to
# changed registers alone, and a patched net Y, such that each of those registers gets its patched
# function once X is replaced by Y. The loads of X are then moved to Y.
proc rectify {register} {
  set new_d [dict get $::patched pins $register D]
  set old_d [root [dict get $::routed pins $register D]]
  set replacements {}
  foreach net [cone patched $new_d 6] {
    if {[routed_match $net] eq ""} {
      lappend replacements $net
    }
  }
  set best ""
  foreach x [cone routed $old_d 6] {
    set group [reach $x]
    if {$group eq "" || $register ni $group} continue
    set ::suspects {}
    foreach member $group {
      lappend ::suspects {*}[cone routed [root [dict get $::routed pins $member D]] 6]
    }
    foreach y $replacements {
      set bits [eco::signature patched $y]
      set fits 1
      foreach member $group {
        array unset memo
        if {[substituted [root [dict get $::routed pins $member D]] $x $bits] != [eco::signature patched [dict get $::patched pins $member D]]} {
          set fits 0
          break
        }
      }
      if {!$fits} continue
      set cost [llength [lsearch -all -inline -not -exact [lmap net [cone patched $y 6] {expr {[routed_match $net] eq "" ? $net : ""}}] ""]]
      if {$best eq "" || [llength $group] > [llength [lindex $best 2]]
          || ([llength $group] == [llength [lindex $best 2]] && $cost < [lindex $best 3])} {
        set best [list $x $y $group $cost]
      }
    }
  }
  return $best
}

foreach inst $added {
  new_cell $inst
}

set fixed {}
set rectified 0
# ECO_REPLACE_NETS=0 leaves every routed net its function: each changed register's input is then
# rewired to logic that reads only nets as they are. A replaced net changes the function of the nets
# behind it, which the matching by function does not follow: with the mends of release 1.6 on the
# 1.25 GHz top, new logic read a net behind the one it replaced, and closed a loop.
set replace_nets [expr {![info exists ::env(ECO_REPLACE_NETS)] || $::env(ECO_REPLACE_NETS) ne "0"}]
foreach inst $changed {
  if {$inst in $fixed} continue
  set best [expr {$replace_nets ? [rectify $inst] : ""}]
  if {$best ne ""} {
    lassign $best x y group
    set target [resolve $y "" [driver_place $x]]
    if {[lindex $target 0] eq "new"} {
      # the new logic drives the replaced net itself, which keeps its buffers and wires
      set name [lindex $target 1]
      set actions [lsearch -all -inline -not -exact $actions [list net $name]]
      set actions [lmap action $actions {
        if {[lrange $action end-1 end] eq [list new $name]} { lreplace $action end-1 end routed $x } else { set action }
      }]
      foreach {key value} [array get ::resolved] {
        if {$value eq $target} { set ::resolved($key) [list routed $x] }
      }
      lappend actions [list release {*}[lrange [dict get $routed driver $x] 0 0] [lindex [dict get $routed driver $x] 2]]
    } else {
      foreach sink [sinks $x] {
        lappend actions [list rewire {*}$sink {*}$target]
      }
    }
    lappend fixed {*}$group
    incr rectified
    continue
  }
  set d [dict get $routed pins $inst D]
  set target [resolve [dict get $patched pins $inst D] $d]
  if {$target ne [list routed [root $d]]} {
    lappend actions [list rewire $inst D {*}$target]
  }
  lappend fixed $inst
}

# Clock gates' enables, which decide when their registers load, are held to the patched gate's the
# same way: each copy that the layout made of a gate (NAME_copy_N) to that of the gate it copies.
# With the mends of release 1.6 the queue's enqueue, which the order rule decides, enables the
# entries' and the last start's gates.
set gates {}
set gate_roots {}
dict for {inst master} [dict get $routed master] {
  if {![string match ICG* $master]} continue
  set original [regsub {_copy_\d+$} $inst {}]
  if {![dict exists $patched master $original] || ![dict exists $patched pins $original ENA]} continue
  set enable [dict get $routed pins $inst ENA]
  set patched_enable [dict get $patched pins $original ENA]
  if {[eco::signature patched $patched_enable] == [eco::signature routed $enable] && ![dict exists $::tainted $enable]} continue
  lappend gates $inst
  dict lappend gate_roots [root $enable] [list $inst $original]
  lappend actions [list gate $inst $original]
}
# A gate's copies take their enable from one net through the buffers that repair put in. Where that
# net is tainted and feeds these copies alone, all of one gate, the new logic drives it in place of
# its old driver, and the buffers stay; a per-copy rewire left 132 enables on new nets of up to
# 29 fF behind single new gates, and the repair met -130 ps with over 50,000 routing violations.
dict for {net members} $gate_roots {
  set originals [lsort -unique [lmap member $members { lindex $member 1 }]]
  set pins [lsort [lmap member $members { list [lindex $member 0] ENA }]]
  set driver [expr {[dict exists $routed driver $net] ? [dict get $routed driver $net] : {port}}]
  if {[llength $originals] == 1 && [dict exists $::tainted $net] && [lindex $driver 0] ne "port"
      && [lsort [sinks $net]] eq $pins} {
    set target [resolve [dict get $patched pins [lindex $originals 0] ENA] ""]
    if {[lindex $target 0] eq "new"} {
      set name [lindex $target 1]
      set actions [lsearch -all -inline -not -exact $actions [list net $name]]
      set actions [lmap action $actions {
        if {[lrange $action end-1 end] eq [list new $name]} { lreplace $action end-1 end routed $net } else { set action }
      }]
      foreach {key value} [array get ::resolved] {
        if {$value eq $target} { set ::resolved($key) [list routed $net] }
      }
      lappend actions [list release [lindex $driver 0] [lindex $driver 2]]
    } else {
      foreach load [dict get $routed loads $net] {
        lappend actions [list rewire {*}$load {*}$target]
      }
    }
    continue
  }
  foreach member $members {
    lassign $member inst original
    set target [resolve [dict get $patched pins $original ENA] [dict get $routed pins $inst ENA]]
    if {$target ne [list routed $net]} {
      lappend actions [list rewire $inst ENA {*}$target]
    }
  }
}
puts "changed clock gates: [llength $gates], on [dict size $gate_roots] enable nets"

# logic left without loads once the rewired pins have left it; a routed net that new logic reads
# keeps that load
set loads [dict get $routed loads]
foreach action $actions {
  if {[lindex $action 0] ne "connect" || [lindex $action 3] ne "routed"} continue
  lassign $action - inst pin kind net
  dict lappend loads $net [list $inst $pin]
}
set unloaded {}
foreach action $actions {
  if {[lindex $action 0] ne "rewire"} continue
  lassign $action - inst pin
  set net [dict get $routed pins $inst $pin]
  dict set loads $net [lsearch -all -inline -not -exact [dict get $loads $net] [list $inst $pin]]
  lappend unloaded $net
}
foreach inst $gone {
  set net [dict get $routed pins $inst D]
  dict set loads $net [lsearch -all -inline -not -exact [dict get $loads $net] [list $inst D]]
  lappend unloaded $net
}
set dead {}
foreach action $actions {
  if {[lindex $action 0] ne "release"} continue
  lassign $action - inst pin
  lappend dead $inst
  foreach {input input_net} [dict get $routed pins $inst] {
    if {$input eq $pin} continue
    dict set loads $input_net [lsearch -all -inline -not -exact [dict get $loads $input_net] [list $inst $input]]
    lappend unloaded $input_net
  }
}
while {[llength $unloaded] > 0} {
  set unloaded [lassign $unloaded net]
  if {[llength [dict get $loads $net]] > 0 || ![dict exists $routed driver $net]} continue
  lassign [dict get $routed driver $net] inst master pin
  if {$inst eq "port" || $inst in $dead || [eco::evaluator $master $pin] eq ""} continue
  # a cell of two outputs (a full adder) is dead only once neither output has a load
  set used 0
  foreach {output output_net} [dict get $routed pins $inst] {
    if {$output_net eq $net || ![dict exists $routed driver $output_net]} continue
    if {[lindex [dict get $routed driver $output_net] 0] ne $inst} continue
    if {[dict exists $loads $output_net] && [llength [dict get $loads $output_net]] > 0} { set used 1 }
  }
  if {$used} continue
  lappend dead $inst
  foreach {input input_net} [dict get $routed pins $inst] {
    if {$input eq $pin} continue
    dict set loads $input_net [lsearch -all -inline -not -exact [dict get $loads $input_net] [list $inst $input]]
    lappend unloaded $input_net
  }
}
foreach inst $dead {
  lappend actions [list remove $inst [dict get $routed master $inst]]
}
foreach inst $gone {
  lappend actions [list unregister $inst [dict get $routed master $inst]]
}

set out [open $::env(PLAN) w]
foreach inst $changed {
  puts $out [list changed $inst]
}
foreach action $actions {
  puts $out $action
}
close $out

# the patch in figures
set cells [lsearch -all -inline -index 0 $actions cell]
set registers [lsearch -all -inline -index 0 $actions register]
set rewires [lsearch -all -inline -index 0 $actions rewire]
set report [open $::env(PLAN_REPORT) w]
puts $report "changed registers: [llength $changed]"
foreach group [lsort -unique [lmap inst $changed {regsub {\[\d+\]\$.*$} $inst {}}]] {
  set members [lmap inst $changed {expr {[string first $group $inst] == 0 ? $inst : [continue]}}]
  puts $report "  $group ([llength $members])"
}
puts $report "added registers: [llength $added] ([join $added {, }])"
puts $report "removed registers: [llength $gone] ([join $gone {, }])"
puts $report "changed clock gates: [llength $gates]"
puts $report "added cells: [llength $cells]"
foreach master [lsort -unique [lmap action $cells {lindex $action 2}]] {
  puts $report "  $master [llength [lsearch -all -index 2 $cells $master]]"
}
puts $report "rewired pins: [llength $rewires] on [llength [lsort -unique [lmap action $rewires {lindex $action 1}]]] cells"
puts $report "replaced nets: $rectified, each feeding changed registers alone and driven now by the new logic"
puts $report "removed cells: [llength $dead]"
foreach master [lsort -unique [lmap inst $dead {dict get $routed master $inst}]] {
  puts $report "  $master [llength [lsearch -all [lmap inst $dead {dict get $routed master $inst}] $master]]"
}
close $report
puts [exec cat $::env(PLAN_REPORT)]
