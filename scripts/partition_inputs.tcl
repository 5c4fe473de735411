set inputs [concat $::env(LIBS) $::env(SDC) $::env(BLOCK_NETLIST) $::env(BLOCK_SPEF)]
if {$::env(VIEW) eq "flat"} { lappend inputs $::env(TOP_NETLIST) $::env(TOP_SPEF) }
set missing [lmap file $inputs { if {[file exists $file]} continue; set file }]
if {[llength $missing]} {
  puts "FAIL partition inputs: missing [join $missing {, }]"
  exit 1
}

foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(BLOCK_NETLIST)
if {$::env(VIEW) eq "flat"} {
  read_verilog $::env(TOP_NETLIST)
  link_design $::env(TOP)
  read_spef $::env(TOP_SPEF)
  foreach instance $::env(INSTANCES) { read_spef -path $instance $::env(BLOCK_SPEF) }
  set instances $::env(INSTANCES)
} else {
  link_design kvsu_bank
  read_spef $::env(BLOCK_SPEF)
  set instances [list ""]
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# An input's flat hold slack less its slack in the partition alone is what the partition's
# minimum input delay may take.
set stream [open $::env(OUT) w]
puts $stream "instance\tpin\tgroup\thold_slack_ps"
set failed 0
foreach instance $instances {
  foreach port $::env(PORTS) {
    set group ""
    foreach {pattern name} $::env(PIN_GROUPS) {
      if {[string match $pattern $port]} { set group $name; break }
    }
    set through [expr {$instance eq "" ? [get_ports $port] : [get_pins $instance/$port]}]
    set option [expr {$instance eq "" ? "-from" : "-through"}]
    set paths [find_timing_paths -path_delay min $option $through -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      puts "FAIL partition inputs: no hold path through [expr {$instance eq "" ? $port : "$instance/$port"}]"
      set failed 1
      continue
    }
    set slack [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
    puts $stream [format "%s\t%s\t%s\t%.1f" $instance $port $group $slack]
  }
}
close $stream
if {$failed} { exit 1 }
puts "partition inputs: $::env(VIEW) read"
