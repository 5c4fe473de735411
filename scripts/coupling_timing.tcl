set inputs [concat $::env(LIBS) $::env(SDC) $::env(NETLIST) $::env(SPEF)]
set missing [lmap file $inputs { if {[file exists $file]} continue; set file }]
if {[llength $missing]} {
  puts "FAIL coupling timing: missing [join $missing {, }]"
  exit 1
}
foreach lib $::env(LIBS) { read_liberty $lib }
# the top alone, its partitions as their timing views
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef -coupling_reduction_factor $::env(FACTOR) $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set check $::env(CHECK)
report_checks -path_delay $check -group_path_count 400 -format end -digits 1
report_checks -path_delay $check -digits 1
with_output_to_variable text { report_worst_slack -$check -digits 1 }
if {![regexp {worst slack \w+ (-?[0-9.]+)} $text -> slack]} {
  puts "FAIL coupling timing: no slack was reported"
  exit 1
}
set name [expr {$check eq "max" ? "setup" : "hold"}]
puts "coupling timing $::env(MODE) $::env(CORNER), coupling x$::env(FACTOR): worst $name slack $slack ps"
if {$slack < 0} { puts "FAIL coupling timing: $name missed by [expr {-$slack}] ps with coupling x$::env(FACTOR)"; exit 1 }
