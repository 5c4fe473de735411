define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ODB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# wires as the stage saw them: estimated from the placement or the global route with the layer values
# that ESTIMATES reads, or extracted
switch $::env(PARASITICS) {
  placement {
    source $::env(ESTIMATES)
    estimate_parasitics -placement
  }
  global_route {
    source $::env(ESTIMATES)
    global_route -congestion_iterations 0 -allow_congestion
    estimate_parasitics -global_routing
  }
  default {
    read_spef -corner slow $::env(SPEF_SLOW)
    read_spef -corner fast $::env(SPEF_FAST)
  }
}

proc hold_buffer {inst} {
  expr {$inst ne "NULL" && [regexp {^hold[0-9]+$} [$inst getName]]}
}

# the first driver behind buffers, and the hold buffers on the way
proc source_of {iterm} {
  set count 0
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list "port" $count] }
    set inst [$driver getInst]
    if {[hold_buffer $inst]} {
      incr count
    } elseif {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $count]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# registers that take a partition output, with the hold buffers in front of each
if {[info exists ::env(ENDPOINTS)] && [file exists $::env(ENDPOINTS)]} {
  set stream [open $::env(ENDPOINTS)]
  set chosen [split [string trim [read $stream]] \n]
  close $stream
} else {
  set ranked {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set data [$inst findITerm D]
    if {[$data getNet] eq "NULL"} continue
    lassign [source_of $data] source count
    if {![string match u_bank* $source]} continue
    lappend ranked [list $count "[$inst getName]/D" $source]
  }
  set ranked [lsort -integer -decreasing -index 0 [lsort -index 1 $ranked]]
  puts "registers that take a partition output: [llength $ranked], hold buffers in front of them:\
    [tcl::mathop::+ {*}[lmap entry $ranked { lindex $entry 0 }]]"
  set chosen [lmap entry [lrange $ranked 0 9] { lindex $entry 1 }]
  if {[info exists ::env(ENDPOINTS)]} {
    set stream [open $::env(ENDPOINTS) w]
    puts $stream [join $chosen \n]
    close $stream
  }
}

# each path at the fast corner: arrival at the partition's output pin, at the register, the capture
# clock and the hold check
puts [join {endpoint buffers slack partition_output data_arrival capture_clock required} \t]
set stream [open $::env(REPORT) w]
foreach name $chosen {
  set pin [get_pins $name]
  lassign [source_of [$block findITerm $name]] source count
  set end [lindex [find_timing_paths -path_delay min -to $pin -scenes fast -group_path_count 1] 0]
  set output ""
  foreach point [get_property $end points] {
    set point_name [get_full_name [get_property $point pin]]
    if {[string match u_bank* $point_name] && ![string match */clk $point_name]} { set output [get_property $point arrival] }
  }
  with_output_to_variable text { report_arrival -scene fast -digits 3 [get_pins [file dirname $name]/CLK] }
  if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early capture]} { set capture nan }
  puts [format "%s\t%d\t%.1f\t%s\t%.1f\t%s\t%.1f" $name $count [get_property $end slack] $output \
    [get_property $end arrival] $capture [get_property $end required]]
  with_output_to_variable text { report_checks -path_delay min -to $pin -scenes fast -format full_clock_expanded -digits 1 }
  puts $stream $text
}
close $stream
