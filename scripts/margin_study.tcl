foreach lib $::env(LIBS) { read_liberty $lib }
foreach netlist $::env(NETLISTS) { read_verilog $netlist }
link_design $::env(TOP)
read_spef $::env(SPEF)
foreach instance $::env(INSTANCES) { read_spef -path $instance $::env(BLOCK_SPEF) }
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[llength $::env(INSTANCES)]} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
}

# Hold slack at the fast corner of every endpoint whose worst path starts and ends on registers of
# the same level: the partition's own (under each instance when flat) or the top's own, and with
# PORTS set those of the ports too. A line
# gives the level, the endpoint without its instance, and the slack.
set stream [open $::env(OUT) w]
set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 150]
foreach end $ends {
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  if {![info exists ::env(PORTS)] && ([string first / $start] < 0 || [string first / $finish] < 0)} continue
  set level top
  set name $finish
  foreach instance $::env(INSTANCES) {
    if {[string match $instance/* $finish]} {
      if {![string match $instance/* $start]} { set level "" ; break }
      set level partition
      set name [string range $finish [string length $instance/] end]
    } elseif {[string match $instance/* $start]} {
      set level ""
    }
  }
  if {$level eq ""} continue
  puts $stream [format "%s\t%s\t%.2f" $level $name [get_property $end slack]]
}
close $stream
puts "endpoints written to $::env(OUT)"
