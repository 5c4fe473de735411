# Patterns: 16,640 drawn ones, then one for each counterexample that the equivalence check of an
# earlier plan gave (COUNTEREXAMPLES, one line each: the register that differed, the patched
# netlist's value of its next state, then pairs of a source and its value, where a source is a
# register's output or an input port). The plan must then meet the patched function there too.
namespace eval eco {
  variable drawn 16640
  variable examples {}
  if {[info exists ::env(COUNTEREXAMPLES)] && [file exists $::env(COUNTEREXAMPLES)]} {
    set in [open $::env(COUNTEREXAMPLES)]
    foreach line [split [read $in] "\n"] {
      if {[string trim $line] ne ""} { lappend examples $line }
    }
    close $in
  }
  variable patterns [expr {$drawn + [llength $examples]}]
  variable mask [expr {(1 << $patterns) - 1}]
  variable evaluators [dict create]
  variable words [dict create]
  variable example_values [dict create]
  set index 0
  foreach example $examples {
    foreach {source value} [lrange $example 2 end] {
      dict set example_values $source [expr {[dict exists $example_values $source] ? [dict get $example_values $source] : 0}]
      if {$value} {
        dict set example_values $source [expr {[dict get $example_values $source] | (1 << $index)}]
      }
    }
    incr index
  }
}

# the counterexample patterns' bits of a source: its value where a pattern names it, random bits
# elsewhere. The equivalence check states a register by the value of its output pin (QN on the
# kit's flip-flops), so the value is the pin's as it stands.
proc eco::example_bits {name} {
  variable examples
  variable example_values
  set count [llength $examples]
  if {$count == 0} {
    return 0
  }
  set all [expr {(1 << $count) - 1}]
  set given 0
  set named 0
  if {[string match port/* $name]} {
    set key port:[string range $name 5 end]
  } else {
    regexp {^(.*)/([^/]+)$} $name -> inst pin
    set key register:$inst
  }
  set index 0
  foreach example $examples {
    if {[lsearch -exact [lmap {source value} [lrange $example 2 end] { set source }] $key] >= 0} {
      set named [expr {$named | (1 << $index)}]
    }
    incr index
  }
  if {[dict exists $example_values $key]} {
    set given [dict get $example_values $key]
  }
  set drawn [expr {[plane example/$name [expr {($count + 63) / 64}]] & $all}]
  return [expr {($given & $named) | ($drawn & ~$named & $all)}]
}

proc eco::mix {hash} {
  set word 0xFFFFFFFFFFFFFFFF
  set mix [expr {(($hash ^ ($hash >> 30)) * 0xbf58476d1ce4e5b9) & $word}]
  set mix [expr {(($mix ^ ($mix >> 27)) * 0x94d049bb133111eb) & $word}]
  return [expr {$mix ^ ($mix >> 31)}]
}

proc eco::hash {text} {
  set word 0xFFFFFFFFFFFFFFFF
  set hash 0xcbf29ce484222325
  foreach byte [split [encoding convertto utf-8 $text] ""] {
    scan $byte %c code
    set hash [expr {(($hash ^ $code) * 0x100000001b3) & $word}]
  }
  return $hash
}

# random bits of a name, 64 at a time
proc eco::plane {name words} {
  set word 0xFFFFFFFFFFFFFFFF
  set hash [hash $name]
  set bits 0
  for {set part 0} {$part < $words} {incr part} {
    set hash [expr {($hash + 0x9e3779b97f4a7c15) & $word}]
    set bits [expr {($bits << 64) | [mix $hash]}]
  }
  return $bits
}

# A bus, the bits of one register or port name, takes one value in each of 16,384 word patterns: zero
# a quarter of the time, 0 to 7 a quarter of the time, one of its lowest 16 bits alone a quarter of
# the time and any value otherwise. Address decodes, counters at zero and masks then meet in a useful
# share of the patterns, where bits drawn alone would almost never make a 14-bit address equal one
# register's. A single bit set shows each gate of a wide zero test deciding alone: with small and
# any values only, one gate of a counter's zero flag passed for the whole flag on every pattern
# that read IRQ_STATUS.
proc eco::bus_planes {bus} {
  variable words
  if {![dict exists $words $bus]} {
    set first [plane mode/$bus 256]
    set second [plane mode2/$bus 256]
    set third [plane mode3/$bus 256]
    set small [expr {$first & ~$second}]
    set single [expr {$second & $third}]
    set any [expr {$second & ~$third}]
    set values [list $small $any [plane small0/$bus 256] [plane small1/$bus 256] [plane small2/$bus 256] $single]
    for {set bit 0} {$bit < 4} {incr bit} {
      lappend values [plane single$bit/$bus 256]
    }
    dict set words $bus $values
  }
  return [dict get $words $bus]
}

# the word patterns of one bit: its bus and index from the name, inverted at a QN pin
proc eco::word_bits {name} {
  set pin ""
  set object $name
  if {![string match port/* $name]} {
    regexp {^(.*)/([^/]+)$} $name -> object pin
  }
  set bus $object
  set index 0
  regexp {^(.*)\[(\d+)\][^\[\]]*$} $object -> bus index
  lassign [bus_planes $bus] small any bit0 bit1 bit2 single
  set bits [expr {$any & [plane any/$name 256]}]
  if {$index < 3} {
    set bits [expr {$bits | ($small & [set bit$index])}]
  }
  if {$index < 16} {
    foreach bit {0 1 2 3} position [lrange [bus_planes $bus] 6 9] {
      set single [expr {($index >> $bit) & 1 ? $single & $position : $single & ~$position}]
    }
    set bits [expr {$bits | $single}]
  }
  if {$pin eq "QN"} {
    set bits [expr {~$bits & ((1 << 16384) - 1)}]
  }
  return $bits
}

# FNV-1a over the name, spread by splitmix64 into four lanes of 64 patterns: two where a source is 1
# half the time, one where it is 1 a sixteenth of the time and one where it is 0 a sixteenth of the
# time, so that wide ANDs and ORs are seen to switch too; then the 16,384 word patterns.
proc eco::random_bits {name} {
  set word 0xFFFFFFFFFFFFFFFF
  set hash [hash $name]
  set words {}
  for {set part 0} {$part < 10} {incr part} {
    set hash [expr {($hash + 0x9e3779b97f4a7c15) & $word}]
    lappend words [mix $hash]
  }
  lassign $words w0 w1 w2 w3 w4 w5 w6 w7 w8 w9
  set rare [expr {$w1 & $w2 & $w3 & $w4}]
  set common [expr {$w5 | $w6 | $w7 | $w8}]
  set bits [expr {([word_bits $name] << 256) | ($w0 << 192) | ($rare << 128) | ($common << 64) | $w9}]
  return [expr {$bits | ([example_bits $name] << $::eco::drawn)}]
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

# bits of a net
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
  # a net met again before its value is known lies on a loop of logic
  upvar #0 ${netlist_name}_open open
  if {[info exists open($net)]} {
    error "$netlist_name netlist: $net lies on a loop of logic through $inst"
  }
  set open($net) 1
  set values {}
  foreach input $inputs {
    if {[dict exists $pins $input]} {
      lappend values [signature $netlist_name [dict get $pins $input]]
    } else {
      lappend values 0
    }
  }
  unset open($net)
  set bits($net) [$function {*}$values]
  return $bits($net)
}

# Paired nets must have the same sources too, as a function that is rarely 1 can still match
# another by chance.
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
