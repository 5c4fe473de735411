source $::env(ECO_SCRIPTS)/signatures.tcl

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(START_DB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set reach [expr {round($::env(SPARE_REACH) * $units)}]
set routed [eco::read_block $block]
set in [open $::env(NETLIST_LISTS)]
set patched [read $in]
close $in
set mask $eco::mask

# Cells with a pin on which the router found no access in an earlier round are kept from the
# choices: the held wires around such a cell usually cover its other pins too.
set avoid {}
if {[file exists $::env(AVOID)]} {
  set in [open $::env(AVOID)]
  foreach line [split [read $in] "\n"] {
    if {$line ne ""} { dict set avoid [file dirname [string map {\\ {}} $line]] 1 }
  }
  close $in
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# free spares by kind, their tie nets, and the standard cells whose reach they serve
set logic_kinds {INVx1 INVx3 BUFx2 BUFx4 NAND2x1 NOR2x1 AND2x2 OR2x2 AOI21x1 OAI21x1 AO22x1 XOR2x1}
set free {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isBlock]} continue
  set name [$inst getName]
  if {![string match spare_* $name]} {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend cells [centre $inst]
    }
    continue
  }
  set kind [string map {_ASAP7_75t_L ""} [$master getName]]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set output $iterm }
  }
  if {$output eq "" || [$output getNet] ne "NULL"} continue
  dict lappend free $kind [list $name [centre $inst]]
}
foreach kind [concat $logic_kinds TIEHIx1] {
  if {![dict exists $free $kind]} {
    dict set free $kind {}
  }
}
puts "spares free: [join [lmap kind [dict keys $free] {format "%s %d" $kind [llength [dict get $free $kind]]}] {, }]"

# The ECO routes on M2 to M4 only, so a net whose wires reach higher can't take a new pin or lose one.
proc low_wired {name} {
  if {[info exists ::low_memo($name)]} {
    return $::low_memo($name)
  }
  set net [eco::find_net $::block $name]
  set result 1
  if {$net eq "NULL"} {
    set result 0
  } elseif {[$net getWire] ne "NULL"} {
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set level [[$via getTopLayer] getRoutingLevel]
      } else {
        set level [[$shape getTechLayer] getRoutingLevel]
      }
      if {$level > 4} {
        set result 0
        break
      }
    }
  }
  set ::low_memo($name) $result
  return $result
}

# Each counterexample must give the patched netlist's next state that the equivalence check read,
# or its sources were not mapped to this netlist's and the pattern would mislead the plan. The check
# states a next state in the polarity of the register's output, inverted where that is QN.
set index 0
foreach example $eco::examples {
  lassign $example register value
  if {![dict exists $patched pins $register D]} {
    error "counterexample [expr {$index + 1}] names $register, which is no register of the patched netlist"
  }
  set bit [expr {([eco::signature patched [dict get $patched pins $register D]] >> ($eco::drawn + $index)) & 1}]
  if {[dict exists $patched pins $register QN]} {
    set bit [expr {1 - $bit}]
  }
  if {$bit != $value} {
    error "counterexample [expr {$index + 1}] gives $register a next state of $bit in the patched netlist, where the equivalence check read $value"
  }
  incr index
}
if {[llength $eco::examples]} {
  puts "counterexamples: [llength $eco::examples], each giving the patched next state that the equivalence check read"
}

# registers whose next state the patch changes
set changed {}
dict for {inst master} [dict get $patched master] {
  if {![eco::is_register $master]} continue
  if {![dict exists $routed master $inst]} {
    error "register $inst is new in the patched netlist; a metal-only change takes a spare flip-flop, which this plan does not place"
  }
  if {[eco::signature patched [dict get $patched pins $inst D]] != [eco::signature routed [dict get $routed pins $inst D]]} {
    lappend changed $inst
  }
}
if {[llength $changed] == 0} {
  error "no register changes its next state"
}
puts "changed registers: [llength $changed]"

# nets of the patched netlist's fan-in of a net, to a depth
proc patched_fan_in {net depth} {
  set result [list $net]
  if {$depth == 0 || ![dict exists $::patched driver $net]} {
    return $result
  }
  lassign [dict get $::patched driver $net] inst master pin
  if {$inst eq "port" || [eco::is_register $master] || [eco::evaluator $master $pin] eq ""} {
    return $result
  }
  foreach input [lindex [eco::evaluator $master $pin] 1] {
    if {[dict exists $::patched pins $inst $input]} {
      lappend result {*}[patched_fan_in [dict get $::patched pins $inst $input] [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $result]
}

# routed nets by their bits
foreach net [dict keys [dict get $routed driver]] {
  lappend by_bits([eco::signature routed $net]) $net
}

proc driver_of {net} {
  if {![dict exists $::routed driver $net]} {
    return ""
  }
  return [dict get $::routed driver $net]
}

proc is_logic {inst master pin} {
  expr {$inst ne "port" && ![eco::is_register $master] && [eco::evaluator $master $pin] ne ""}
}

# Nets of the routed fan-in of a net, to a depth of logic gates. A buffer costs no depth: hold repair
# put chains of up to five buffers before the read data registers, which used up the whole depth
# before the read select was reached.
proc fan_in {net depth} {
  set result [list $net]
  lassign [driver_of $net] inst master pin
  if {$depth == 0 || $inst eq "" || ![is_logic $inst $master $pin]} {
    return $result
  }
  set next [expr {[eco::is_buffer $master $pin] ? $depth : $depth - 1}]
  foreach input [lindex [eco::evaluator $master $pin] 1] {
    if {[dict exists $::routed pins $inst $input]} {
      lappend result {*}[fan_in [dict get $::routed pins $inst $input] $next]
    }
  }
  return [lsort -unique $result]
}

# the register inputs that a net reaches through logic
proc endpoints {net} {
  if {[info exists ::end_memo($net)]} {
    return $::end_memo($net)
  }
  set ::end_memo($net) {other}
  set result {}
  foreach load [expr {[dict exists $::routed loads $net] ? [dict get $::routed loads $net] : {}}] {
    lassign $load inst pin
    if {$inst eq "port"} {
      lappend result other
      continue
    }
    set master [dict get $::routed master $inst]
    if {[eco::is_register $master]} {
      lappend result [expr {$pin eq "D" ? $inst : "other"}]
      continue
    }
    foreach {output output_net} [dict get $::routed pins $inst] {
      lassign [driver_of $output_net] driver
      if {$driver ne $inst} continue
      if {![is_logic $inst $master $output]} {
        lappend result other
      } else {
        lappend result {*}[endpoints $output_net]
      }
    }
  }
  set ::end_memo($net) [lsort -unique $result]
  return $::end_memo($net)
}

# bits of a net with one gate's input pin forced to a value
proc forced {net gate pin value} {
  upvar #0 forced_memo memo
  if {[info exists memo($net)]} {
    return $memo($net)
  }
  lassign [driver_of $net] inst master output
  if {$inst eq "" || ![is_logic $inst $master $output] || $net ni $::cone} {
    set memo($net) [eco::signature routed $net]
    return $memo($net)
  }
  lassign [eco::evaluator $master $output] function inputs
  set values {}
  foreach input $inputs {
    if {$inst eq $gate && $input eq $pin} {
      lappend values $value
    } elseif {[dict exists $::routed pins $inst $input]} {
      lappend values [forced [dict get $::routed pins $inst $input] $gate $pin $value]
    } else {
      lappend values 0
    }
  }
  set memo($net) [$function {*}$values]
  return $memo($net)
}

# the constants: a cluster's tie-low net and its tie-high cell
set constants [list [list const0 0] [list const1 $mask]]

# Implementations of a wanted function on the care patterns: an existing net, one spare gate on
# existing nets, or a gate with an inverter on one input. Each is {spares inputs} where spares are
# {kind pins} and inputs name nets, constants or "inv:NET".
proc implementations {on care pool old} {
  set found {}
  foreach net $pool {
    if {$net ne $old && ([eco::signature routed $net] & $care) == $on} {
      lappend found [list {} $net]
    }
  }
  if {[llength $found]} {
    return $found
  }
  set values {}
  foreach net $pool {
    dict set values $net [eco::signature routed $net]
  }
  foreach constant $::constants {
    dict set values {*}$constant
  }
  set with_inverted $values
  foreach net $pool {
    dict set with_inverted inv:$net [expr {~[dict get $values $net] & $::mask}]
  }
  # both levels are kept, so that a gate with an inverter can stand in where no spare of a
  # single-gate form is left within reach
  foreach level {values with_inverted} {
    set inputs [set $level]
    set count 0
    foreach kind $::logic_kinds {
      lassign [eco::evaluator ${kind}_ASAP7_75t_L Y] function pins
      if {[llength $pins] > 2 && [llength [dict keys $inputs]] > 24} continue
      foreach combination [combinations [dict keys $inputs] [llength $pins]] {
        set args [lmap name $combination { dict get $inputs $name }]
        if {([$function {*}$args] & $care) == $on} {
          if {$level eq "values" || [llength [lsearch -all -glob $combination inv:*]] == 1} {
            lappend found [list [list $kind $pins] $combination]
            incr count
          }
        }
      }
      if {$count >= 12} break
    }
  }
  return $found
}

proc combinations {names count} {
  if {$count == 0} {
    return [list {}]
  }
  set result {}
  foreach name $names {
    foreach rest [combinations $names [expr {$count - 1}]] {
      lappend result [concat [list $name] $rest]
    }
  }
  return $result
}

# the nearest free spare of a kind within reach of a place, whose use leaves every cell with another
# free spare of the kind within reach
proc take_spare {kind place} {
  set best ""
  foreach entry [lsort -integer -index 2 [lmap spare [dict get $::free $kind] {
      list {*}$spare [distance [lindex $spare 1] $place] }]] {
    lassign $entry name spare_place gap
    if {$gap > $::reach} break

    # a spare whose tie wires climb above M4 can't leave them within the ECO's masks
    set tied_low 1
    foreach iterm [[$::block findInst $name] getITerms] {
      if {[dict exists $::avoid $name]} { set tied_low 0 }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![low_wired [[$iterm getNet] getName]]} {
        set tied_low 0
      }
    }
    if {!$tied_low} continue
    set others [lsearch -all -inline -not -index 0 [dict get $::free $kind] $name]
    set kept 1
    foreach cell $::cells {
      if {[distance $cell $spare_place] > $::reach} continue
      set covered 0
      foreach other $others {
        if {[distance $cell [lindex $other 1]] <= $::reach} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        set kept 0
        break
      }
    }
    if {$kept} {
      set best $entry
      break
    }
  }
  if {$best eq ""} {
    return ""
  }
  dict set ::free $kind [lsearch -all -inline -not -index 0 [dict get $::free $kind] [lindex $best 0]]
  return $best
}

set actions {}
set inverted {}
set rerouted {}
set report {}
set index 0
foreach register [lsort -dictionary $changed] {
  set target [eco::signature patched [dict get $patched pins $register D]]
  set d [dict get $routed pins $register D]

  # routed nets that carry terms of the patched logic near the register, and their complements by
  # an inverter
  set pool {}
  foreach net [patched_fan_in [dict get $patched pins $register D] 4] {
    set bits [eco::signature patched $net]
    if {![info exists by_bits($bits)]} continue
    foreach candidate $by_bits($bits) {
      if {[eco::sources routed $candidate] eq [eco::sources patched $net]} {
        lappend pool $candidate
      }
    }
  }
  # and the nets that those drive through one gate, where the routed logic may already form a term
  foreach net [lsort -unique $pool] {
    foreach load [expr {[dict exists $routed loads $net] ? [dict get $routed loads $net] : {}}] {
      lassign $load inst pin
      if {$inst eq "port"} continue
      set master [dict get $routed master $inst]
      foreach {output output_net} [dict get $routed pins $inst] {
        lassign [driver_of $output_net] driver
        if {$driver eq $inst && [is_logic $inst $master $output]} {
          lappend pool $output_net
        }
      }
    }
  }
  set pool [lsearch -all -inline -not -regexp [lsort -unique $pool] {^(clknet|scan)}]

  # the input pins of gates that feed this register alone, each tried as the place of the change
  set ::cone [fan_in $d 4]
  set choices {}
  foreach net $::cone {
    lassign [driver_of $net] inst master output
    if {$inst eq "" || ![is_logic $inst $master $output]} continue
    if {[endpoints $net] ne [list $register]} continue
    foreach pin [lindex [eco::evaluator $master $output] 1] {
      if {![dict exists $routed pins $inst $pin] || [dict exists $avoid $inst]} continue
      set old [dict get $routed pins $inst $pin]
      array unset ::forced_memo
      set low [forced $d $inst $pin 0]
      array unset ::forced_memo
      set high [forced $d $inst $pin $mask]
      if {(($low ^ $target) & ($high ^ $target) & $mask) != 0} continue
      set care [expr {($low ^ $high) & $mask}]

      # nets behind this gate can't feed it
      set behind [list $net]
      set grown 1
      while {$grown} {
        set grown 0
        foreach other $::cone {
          if {$other in $behind} continue
          lassign [driver_of $other] driver driver_master driver_pin
          if {$driver eq "" || ![is_logic $driver $driver_master $driver_pin]} continue
          foreach input [lindex [eco::evaluator $driver_master $driver_pin] 1] {
            if {[dict exists $routed pins $driver $input] && [dict get $routed pins $driver $input] in $behind} {
              lappend behind $other
              set grown 1
              break
            }
          }
        }
      }
      set on [expr {$care & ~($high ^ $target) & $mask}]
      set inputs [lsearch -all -inline -not -exact [lsort -unique [concat $pool [list $old]]] ""]
      set inputs [lmap candidate $inputs { expr {$candidate in $behind ? [continue] : $candidate} }]
      foreach way [implementations $on $care $inputs $old] {
        lappend choices [list $inst $pin $old {*}$way]
      }
    }
  }
  if {[llength $choices] == 0} {
    error "no place in the fan-in of $register takes the change with existing nets and at most two spares"
  }

  # fewest spares first, then the shortest wires
  set ranked {}
  foreach choice $choices {
    lassign $choice inst pin old spare inputs
    set place [centre [eco::find_inst $block $inst]]
    set length 0
    foreach input $inputs {
      set net [string map {inv: ""} $input]
      lassign [driver_of $net] driver
      if {$driver ne "" && $driver ne "port" && [eco::find_inst $block $driver] ne "NULL"} {
        incr length [distance $place [centre [eco::find_inst $block $driver]]]
      }
    }
    set fresh [lmap input $inputs { expr {[string match inv:* $input] && ![dict exists $inverted $input] ? $input : [continue]} }]
    set count [expr {[llength $spare] == 0 ? 0 : 1 + [llength $fresh] + [llength [lsearch -all $inputs const1]]}]

    # A pin that leaves a net whose wires climb above M4 keeps that net's trunk over it, which may
    # leave the pin no free track, so nets that are routed again whole come first.
    set high [expr {![low_wired $old]}]
    lappend ranked [list $count $high $length $choice]
  }
  set ranked [lsort -integer -index 2 [lsort -integer -index 1 [lsort -integer -index 0 $ranked]]]
  set chosen ""
  set missing ""
  foreach entry $ranked {
    lassign [lindex $entry 3] inst pin old spare inputs
    set place [centre [eco::find_inst $block $inst]]
    if {[llength $spare] == 0} {
      set chosen [list $inst $pin $old {} $inputs {}]
      break
    }
    lassign $spare kind pins
    set saved $::free
    set taken [take_spare $kind $place]
    set helpers {}
    if {$taken ne ""} {
      foreach input $inputs {
        if {[string match inv:* $input] && [dict exists $inverted $input]} {
          continue
        } elseif {[string match inv:* $input]} {
          set helper [take_spare INVx1 [lindex $taken 1]]
        } elseif {$input eq "const1"} {
          set helper [take_spare TIEHIx1 [lindex $taken 1]]
        } else {
          continue
        }
        if {$helper eq ""} {
          set taken ""
          break
        }
        lappend helpers $input $helper
      }
    }
    if {$taken eq ""} {
      set ::free $saved
      if {$missing eq ""} {
        set missing "$kind at $inst/$pin"
      }
      continue
    }
    set chosen [list $inst $pin $old $spare $inputs [list $taken $helpers]]
    break
  }
  if {$chosen eq ""} {
    puts "FAIL eco plan: $register needs a spare $missing, and no free one lies within $::env(SPARE_REACH) um that leaves the reach of its kind whole; no cell is added"
    exit 1
  }

  # the plan's actions
  lassign $chosen inst pin old spare inputs taken
  lappend actions [list changed $register]
  lappend rerouted $old
  if {[llength $spare] == 0} {
    lappend actions [list rewire $inst $pin routed $inputs]
    lappend rerouted $inputs
    lappend report [list $register $inst/$pin $old "existing net $inputs"]
    continue
  }
  lassign $spare kind pins
  lassign $taken main helpers
  set spare_name [lindex $main 0]
  set spare_inst [$block findInst $spare_name]
  set output_pin [lindex [lmap term [$spare_inst getITerms] { expr {[$term isOutputSignal] ? [[$term getMTerm] getName] : [continue]} }] 0]
  set new_net $::env(ECO_NAME)_[incr index]
  lappend actions [list spare $spare_name [[$spare_inst getMaster] getName]] [list net $new_net]
  set notes {}
  foreach input $inputs spare_pin $pins {
    set tie [[[$spare_inst findITerm $spare_pin] getNet] getName]
    lappend rerouted $tie
    if {$input eq "const0"} {
      lappend actions [list connect $spare_name $spare_pin routed $tie]
      lappend notes "$spare_pin tie low"
    } elseif {[dict exists $inverted $input]} {
      # a net that an earlier change inverted already takes this pin too
      lassign [dict get $inverted $input] helper helper_net
      lappend actions [list connect $spare_name $spare_pin new $helper_net]
      lappend notes "$spare_pin inverted [string range $input 4 end] by $helper"
    } elseif {$input eq "const1" || [string match inv:* $input]} {
      set helper [lindex [dict get $helpers $input] 0]
      set helper_inst [$block findInst $helper]
      set helper_net $::env(ECO_NAME)_[incr index]
      lappend actions [list spare $helper [[$helper_inst getMaster] getName]] [list net $helper_net]
      if {$input eq "const1"} {
        lappend actions [list connect $helper H new $helper_net]
        lappend notes "$spare_pin tie high $helper"
      } else {
        set source [string range $input 4 end]
        lappend rerouted $source [[[$helper_inst findITerm A] getNet] getName]
        lappend actions [list connect $helper A routed $source] [list connect $helper Y new $helper_net]
        lappend notes "$spare_pin inverted $source by $helper"
        dict set inverted $input [list $helper $helper_net]
      }
      lappend actions [list connect $spare_name $spare_pin new $helper_net]
      lappend rerouted $helper_net
    } else {
      lappend actions [list connect $spare_name $spare_pin routed $input]
      lappend rerouted $input
      lappend notes "$spare_pin $input"
    }
  }
  lappend actions [list connect $spare_name $output_pin new $new_net] [list rewire $inst $pin new $new_net]
  lappend rerouted $new_net
  lappend report [list $register $inst/$pin $old "$kind $spare_name [format %.1f [expr {[lindex $main 2] / $units}]] um from the pin: [join $notes {, }]"]
}

set out [open $::env(PLAN) w]
foreach action $actions {
  puts $out $action
}
close $out
set rerouted [lsort -unique [lmap net $rerouted { string map {\\ {}} $net }]]
set out [open $::env(REROUTED) w]
puts $out [join $rerouted \n]
close $out

set out [open $::env(PLAN_REPORT) w]
puts $out "changed registers: [llength $changed]"
foreach line $report {
  lassign $line register place old way
  puts $out "  $register: $place (was $old) takes $way"
}
set used [lsearch -all -inline -index 0 $actions spare]
puts $out "spares used: [llength $used]"
foreach master [lsort -unique [lmap action $used { lindex $action 2 }]] {
  puts $out "  $master [llength [lsearch -all -index 2 $used $master]]"
}
puts $out "cells added, removed, moved or resized: 0"
puts $out "nets routed again: [llength $rerouted]"
close $out
puts [exec cat $::env(PLAN_REPORT)]
