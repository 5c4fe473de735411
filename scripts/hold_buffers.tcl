foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set out $::env(OUT)

proc hold_buffer {inst} {
  expr {$inst ne "NULL" && [regexp {^hold[0-9]+$} [$inst getName]]}
}

proc term_name {term} {
  if {[string match *BTerm* [$term getObjectType]]} { return [$term getName] }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# chains of hold buffers, from the first one behind a driver to the pins that they feed
set roots {}
foreach inst [$block getInsts] {
  if {![hold_buffer $inst]} continue
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [hold_buffer [$driver getInst]]} continue
  lappend roots $inst
}

proc walk {root inst depth stream} {
  global units
  lassign [$inst getLocation] x y
  puts $stream [join [list node $root [$inst getName] [[$inst getMaster] getName] $depth \
    [format %.2f [expr {$x / $units}]] [format %.2f [expr {$y / $units}]]] \t]
  set net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[hold_buffer [$iterm getInst]]} {
      walk $root [$iterm getInst] [expr {$depth + 1}] $stream
    } else {
      lassign [$iterm getAvgXY] found load_x load_y
      lappend loads [list [term_name $iterm] $load_x $load_y]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend loads [list [$bterm getName] [$box xMin] [$box yMin]]
  }
  foreach load $loads {
    lassign $load pin load_x load_y
    puts $stream [join [list load $root [$inst getName] $depth $pin \
      [format %.2f [expr {(abs($load_x - $x) + abs($load_y - $y)) / $units}]]] \t]
  }
}

set stream [open $out/chains.tsv w]
set hold_names {}
foreach root $roots {
  set net [[$root findITerm A] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set source [term_name $driver]
  } else {
    set source [[lindex [$net getBTerms] 0] getName]
  }
  puts $stream [join [list root [$root getName] $source] \t]
  walk [$root getName] $root 1 $stream
}
close $stream
foreach inst [$block getInsts] {
  if {[hold_buffer $inst]} { lappend hold_names [$inst getName] }
}
puts "hold buffers: [llength $hold_names] in [llength $roots] chains"

# the pins that the chains feed: endpoints as they are, and the endpoints behind a logic input
set served {}
set stream [open $out/chains.tsv]
foreach line [split [read $stream] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "load"} { dict set served [lindex $fields 4] 1 }
}
close $stream

# timing without the chains, in one mode at one corner, derated as the constraints say and not
set_propagated_clock [all_clocks]
if {[llength $hold_names]} { remove_buffers {*}$hold_names }
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set endpoints {}
set behind {}
foreach name [dict keys $served] {
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    lappend endpoints $port
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  if {[regexp {^(SDF|DFF|ICG|fakeram)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend endpoints $pin
  } else {
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      lappend endpoints $end
      lappend behind [list $name [get_full_name $end]]
    }
  }
}
set stream [open $out/behind.tsv w]
foreach pair $behind { puts $stream [join $pair \t] }
close $stream
set endpoints [lsort -unique $endpoints]
puts "served endpoints: [llength $endpoints]"

proc clock_arrival {pin edge} {
  if {[get_ports -quiet [get_full_name $pin]] ne ""} { return "" }
  set inst [get_cells -of_objects $pin]
  foreach clock_pin [get_pins -of_objects $inst] {
    if {[get_property $clock_pin is_register_clock]} {
      return [format %.2f [get_property $clock_pin arrival_${edge}_rise]]
    }
  }
  return ""
}

proc dump {file endpoints} {
  set stream [open $file w]
  set ends [find_timing_paths -path_delay min -to $endpoints -endpoint_path_count 1 -group_path_count 1000000]
  foreach end $ends {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set capture [get_property $end endpoint_clock_pin]
    set launch [clock_arrival $start min]
    if {$launch eq ""} {
      set launch [format %.2f [get_property [lindex [get_property $end points] 0] arrival]]
    }
    set late ""
    if {$capture ne ""} { set late [format %.2f [get_property $capture arrival_max_rise]] }
    puts $stream [join [list [get_full_name $finish] [get_full_name $start] [format %.2f [get_property $end slack]] \
      $launch $late [format %.2f [get_property $end arrival]] [format %.2f [get_property $end required]]] \t]
  }
  close $stream
}

dump $out/derated.tsv $endpoints
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -cell_delay -early 1.0 [get_lib_cells */fakeram_256x128*]
set_timing_derate -cell_delay -late 1.0 [get_lib_cells */fakeram_256x128*]
dump $out/nominal.tsv $endpoints
