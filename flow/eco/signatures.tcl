# Nets of the two netlists are paired by simulation. Every register output, macro output and input
# port gets 256 random bits drawn from its name, and each gate computes its Liberty function on them
# bit by bit, so that nets with the same bits compute the same function of the same sources. A pair
# must also have the same sources, as a function that is rarely 1 can still match another by chance.

namespace eval eco {
  variable mask [expr {(1 << 256) - 1}]
  variable evaluators [dict create]
}

# FNV-1a over the name, spread by splitmix64 into four lanes of 64 patterns: two where a source is 1
# half the time, one where it is 1 a sixteenth of the time and one where it is 0 a sixteenth of the
# time, so that wide ANDs and ORs are seen to switch too.
proc eco::random_bits {name} {
  set word 0xFFFFFFFFFFFFFFFF
  set hash 0xcbf29ce484222325
  foreach byte [split [encoding convertto utf-8 $name] ""] {
    scan $byte %c code
    set hash [expr {(($hash ^ $code) * 0x100000001b3) & $word}]
  }
  set words {}
  for {set part 0} {$part < 10} {incr part} {
    set hash [expr {($hash + 0x9e3779b97f4a7c15) & $word}]
    set mix [expr {(($hash ^ ($hash >> 30)) * 0xbf58476d1ce4e5b9) & $word}]
    set mix [expr {(($mix ^ ($mix >> 27)) * 0x94d049bb133111eb) & $word}]
    lappend words [expr {$mix ^ ($mix >> 31)}]
  }
  lassign $words w0 w1 w2 w3 w4 w5 w6 w7 w8 w9
  set rare [expr {$w1 & $w2 & $w3 & $w4}]
  set common [expr {$w5 | $w6 | $w7 | $w8}]
  return [expr {($w0 << 192) | ($rare << 128) | ($common << 64) | $w9}]
}

# Each output pin of a library cell becomes a procedure over its input pins. Sequential cells and
# macros, whose functions name internal state or nothing, are sources.
proc eco::evaluator {master pin} {
  variable evaluators
  variable mask
  set key $master/$pin
  if {[dict exists $evaluators $key]} {
    return [dict get $evaluators $key]
  }
  set result ""
  set lib_pin [lindex [get_lib_pins -quiet */$master/$pin] 0]
  if {$lib_pin ne ""} {
    set function [get_property $lib_pin function]
    set inputs {}
    foreach other [get_lib_pins -quiet */$master/*] {
      if {[get_property $other direction] eq "input"} {
        lappend inputs [get_full_name $other]
      }
    }
    set names [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
    set combinational [expr {$function ne ""}]
    foreach name $names {
      if {$name ni $inputs} { set combinational 0 }
    }
    if {$combinational} {
      set body [string map {* & + | ! ~} [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$&}]]
      regsub -all {\m1\M} $body $mask body
      set result [list ::eco::f_$master.$pin $names $function]
      proc ::eco::f_$master.$pin $names "expr {($body) & $mask}"
    }
  }
  dict set evaluators $key $result
  return $result
}

# Names are held without the escapes that some readers keep before brackets.
proc eco::plain {name} {
  return [string map {\\ {}} $name]
}

# A netlist is held as dicts: driver of each net {instance master pin}, pins of each instance
# {pin net}, and the input ports.
proc eco::read_block {block} {
  set netlist [dict create driver {} loads {} pins {} master {} ports {}]
  set loads [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isInputSignal] == 0 && [$iterm isOutputSignal] == 0} continue
      set pin [[$iterm getMTerm] getName]
      set net_name [plain [$net getName]]
      lappend pins $pin $net_name
      if {[$iterm isOutputSignal]} {
        dict set netlist driver $net_name [list [plain [$inst getName]] $master $pin]
      } else {
        dict lappend loads $net_name [list [plain [$inst getName]] $pin]
      }
    }
    if {[llength $pins] == 0} continue
    dict set netlist pins [plain [$inst getName]] $pins
    dict set netlist master [plain [$inst getName]] $master
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set net_name [plain [$net getName]]
    dict set netlist ports [$bterm getName] [list [$bterm getIoType] $net_name]
    if {[$bterm getIoType] eq "INPUT"} {
      dict set netlist driver $net_name [list port [$bterm getName] ""]
    } else {
      dict lappend loads $net_name [list port [$bterm getName]]
    }
  }
  dict set netlist loads $loads
  return $netlist
}

# bits of a net, and the sources behind it
proc eco::signature {netlist_name net} {
  upvar #0 $netlist_name netlist
  upvar #0 ${netlist_name}_bits bits
  if {[info exists bits($net)]} {
    return $bits($net)
  }
  if {![dict exists $netlist driver $net]} {
    set bits($net) 0
    return 0
  }
  lassign [dict get $netlist driver $net] inst master pin
  if {$inst eq "port"} {
    set bits($net) [random_bits port/$master]
    return $bits($net)
  }
  set evaluator [evaluator $master $pin]
  if {$evaluator eq ""} {
    set bits($net) [random_bits $inst/$pin]
    return $bits($net)
  }
  lassign $evaluator function inputs
  set pins [dict get $netlist pins $inst]
  set values {}
  foreach input $inputs {
    if {[dict exists $pins $input]} {
      lappend values [signature $netlist_name [dict get $pins $input]]
    } else {
      lappend values 0
    }
  }
  set bits($net) [$function {*}$values]
  return $bits($net)
}

proc eco::sources {netlist_name net} {
  upvar #0 $netlist_name netlist
  upvar #0 ${netlist_name}_sources memo
  if {[info exists memo($net)]} {
    return $memo($net)
  }
  set memo($net) {}
  if {![dict exists $netlist driver $net]} {
    return {}
  }
  lassign [dict get $netlist driver $net] inst master pin
  if {$inst eq "port"} {
    set memo($net) [list port/$master]
    return $memo($net)
  }
  set evaluator [evaluator $master $pin]
  if {$evaluator eq ""} {
    set memo($net) [list $inst/$pin]
    return $memo($net)
  }
  set pins [dict get $netlist pins $inst]
  set result {}
  foreach input [lindex $evaluator 1] {
    if {[dict exists $pins $input]} {
      lappend result {*}[sources $netlist_name [dict get $pins $input]]
    }
  }
  set memo($net) [lsort -unique $result]
  return $memo($net)
}

# an instance or net of the database by its plain name
proc eco::find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc eco::find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc eco::is_register {master} {
  return [regexp {^(S?DFF|SDF)} $master]
}

# a buffer computes its one input
proc eco::is_buffer {master pin} {
  lassign [evaluator $master $pin] function inputs text
  return [expr {[llength $inputs] == 1 && $text eq [lindex $inputs 0]}]
}

proc eco::same_function {master pin other_master other_pin} {
  lassign [evaluator $master $pin] function inputs text
  lassign [evaluator $other_master $other_pin] other_function other_inputs other_text
  return [expr {$function ne "" && $inputs eq $other_inputs && $text eq $other_text}]
}
