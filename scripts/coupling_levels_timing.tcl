set block_spefs {}
foreach {instance spef} $::env(BLOCK_SPEFS) { dict set block_spefs $instance $spef }
set missing [lmap file [concat [dict values $block_spefs] $::env(NET_GROUPS)] { if {[file exists $file]} continue; set file }]
if {[llength $missing]} {
  puts "FAIL coupling levels timing: missing [join $missing {, }]"
  exit 1
}
set_thread_count $::env(THREADS)

# The project's flat timing reads one BLOCK_SPEF under every instance; each placement has its own
# here, so read_spef -path takes the instance's file. Flat timing also exits on a negative slack,
# which the faster grade can reach: its exit ends only the sourced script, and the reports below run.
rename read_spef read_spef_file
proc read_spef {args} {
  if {[lindex $args 0] eq "-path"} {
    return [read_spef_file -path [lindex $args 1] [dict get $::block_spefs [lindex $args 1]]]
  }
  read_spef_file {*}$args
}
rename exit exit_session
proc exit {{status 0}} {
  set ::flat_status $status
  return -code return
}

# The constraints time the ports from the register nearest the mean clock arrival. The other level's
# wires move that mean by a picosecond or so, which can choose another register and with it another
# reconvergence credit (28.6 ps on the ports in run coupling-levels-1): a run given REFERENCE_PINS
# keeps the registers that the level-alone run chose.
set references {}
if {[info exists ::env(REFERENCE_PINS)]} {
  set stream [open $::env(REFERENCE_PINS)]
  foreach line [split [read $stream] \n] {
    if {[llength [split $line \t]] == 2} { dict set references {*}[split $line \t] }
  }
  close $stream
}
set chosen {}
foreach command {set_input_delay set_output_delay} {
  rename $command ${command}_as_given
  proc $command {args} [string map [list COMMAND ${command}_as_given] {
    set index [lsearch -exact $args -reference_pin]
    if {$index >= 0} {
      set clock [lindex $args [lsearch -exact $args -clock]+1]
      dict set ::chosen $clock [get_full_name [lindex $args $index+1]]
      if {[dict exists $::references $clock]} {
        lset args $index+1 [get_pins [dict get $::references $clock]]
      }
    }
    COMMAND {*}$args
  }]
}

set ::env(BLOCK_SPEF) [lindex [dict values $block_spefs] 0]
source $::env(FLAT_TIMING)
rename exit {}
rename exit_session exit
with_output_to_variable text { report_worst_slack -$check -digits 1 }
if {![regexp {worst slack \w+ (-?[0-9.]+)} $text]} {
  puts "FAIL coupling levels timing: flat timing stopped before it timed the design"
  exit 1
}

# the registers that the constraints chose, and those kept in their place
set out [open $::env(CHOSEN_PINS) w]
dict for {clock pin} $chosen {
  puts $out "$clock\t$pin"
  if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
    puts "coupling levels timing: ports of $clock timed from [dict get $references $clock] in place of $pin"
  }
}
close $out

# the worst path through each group of nets
set out [open $::env(OUT) w]
puts $out "group\tnets\tslack_ps\tendpoint"
set stream [open $::env(NET_GROUPS)]
set groups {}
foreach line [split [read $stream] \n] {
  if {[llength [split $line \t]] == 2} { dict lappend groups {*}[split $line \t] }
}
close $stream
foreach {group names} $groups {
  set nets [get_nets -quiet $names]
  if {[llength $nets] != [llength $names]} {
    puts "FAIL coupling levels timing: group $group names [llength $names] nets, of which [llength $nets] were found"
    exit 1
  }
  set ends [find_timing_paths -through $nets -path_delay $check -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    puts $out "$group\t[llength $nets]\t\t"
    continue
  }
  set end [lindex $ends 0]
  puts $out [format "%s\t%d\t%.1f\t%s" $group [llength $nets] [get_property $end slack] [get_full_name [get_property $end endpoint]]]
}
close $out

# every endpoint's slack
set out [open $::env(ENDPOINTS) w]
foreach end [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1] {
  puts $out [format "%s\t%.2f" [get_full_name [get_property $end endpoint]] [get_property $end slack]]
}
close $out
puts "coupling levels timing $mode $corner: worst $name slack $slack ps"
