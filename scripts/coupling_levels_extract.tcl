set inputs [concat $::env(LEFS) $::env(DEF) $::env(RCX_RULES)]
set missing [lmap file $inputs { if {[file exists $file]} continue; set file }]
if {[llength $missing]} {
  puts "FAIL coupling levels extraction: missing [join $missing {, }]"
  exit 1
}
set_thread_count $::env(THREADS)

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

# as the flow's final stage: the cut layers' resistance from the platform, then one model of the rules for every corner
source $::env(FLOW)/set_rc.tcl
define_process_corner -ext_model_index 0 X
set options [expr {[info exists ::env(EXTRACT_OPTIONS)] ? $::env(EXTRACT_OPTIONS) : {}}]
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$options
write_spef $::env(SPEF)
puts "coupling levels extraction: [file tail $::env(DEF)] to [file tail $::env(SPEF)]"
