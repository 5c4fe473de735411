set mode $::env(MODE)
set corner $::env(CORNER)
set inputs [concat $::env(LIBS) $::env(SDC) $::env(TOP_NETLIST) $::env(BLOCK_NETLIST) $::env(TOP_SPEF) $::env(BLOCK_SPEF)]
set missing [lmap file $inputs { if {[file exists $file]} continue; set file }]
if {[llength $missing]} {
  puts "FAIL flat timing $mode $corner: missing [join $missing {, }]"
  exit 1
}

foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(BLOCK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)

# each partition's wires under its instance, the top's at the top
read_spef $::env(TOP_SPEF)
foreach instance $::env(INSTANCES) {
  read_spef -path $instance $::env(BLOCK_SPEF)
}

# the top's constraints against the built tree; the partitions' srams keep the derate that their
# own constraints give them, as they have a typical view only
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# setup at the slow corner, hold at the fast one
set check [expr {$::env(ROLE) eq "slow" ? "max" : "min"}]
set name [expr {$check eq "max" ? "setup" : "hold"}]
report_checks -path_delay $check -group_path_count 5 -format end -digits 1
report_checks -path_delay $check -digits 1 -fields {fanout capacitance slew}
with_output_to_variable text { report_worst_slack -$check -digits 1 }
if {![regexp {worst slack \w+ (-?[0-9.]+)} $text -> slack]} {
  puts "FAIL flat timing $mode $corner: no $name slack was reported"
  exit 1
}
puts "flat timing $mode $corner: worst $name slack $slack ps"
if {$slack < 0} {
  puts "FAIL flat timing $mode $corner: $name slack is negative"
  exit 1
}
puts "PASS flat timing $mode $corner $name"
