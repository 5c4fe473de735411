foreach lib $::env(LIBS) { read_liberty $lib }
foreach netlist $::env(NETLISTS) { read_verilog $netlist }
link_design $::env(TOP)
read_spef $::env(SPEF)
foreach instance $::env(INSTANCES) { read_spef -path $instance $::env(BLOCK_SPEF) }
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# latencies without the derates of the constraints
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -cell_delay -early 1.0 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.0 [get_lib_cells */fakeram*]

# rising-edge arrival at the level's own registers of each clock, clock gates and macros aside
proc summary {corner name arrivals} {
  set sorted [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  format "%s\t%s\tregisters %d\tmean %.1f\tmin %.1f\tmax %.1f\tspread %.1f" $corner $name \
    [llength $arrivals] $mean [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}

# rising-edge arrival at the registers of each clock, clock gates and macros aside; the partitions'
# registers count apart from the level's own
set stream [open $::env(OUT) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set own {}
  set inside {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(ICG|fakeram)} [get_property $cell ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} { error "no rising-edge arrival of $name at [get_full_name $pin]" }
    if {[lsearch -exact $::env(INSTANCES) [lindex [split [get_full_name $cell] /] 0]] >= 0} {
      lappend inside $arrival
    } else {
      lappend own $arrival
    }
  }
  puts $stream [summary $::env(CORNER) $name $own]
  if {[llength $inside]} { puts $stream [summary $::env(CORNER) "$name, partitions" $inside] }
}
close $stream
