define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ROUTED_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
source $::env(PARASITICS_HOOK)

set new {}
set in [open $::env(PATCH_CELLS)]
foreach line [split [read $in] "\n"] {
  if {$line ne ""} { lappend new [lindex $line 0] }
}
close $in

proc report_eco {title} {
  extract_parasitics {*}$::env(EXTRACT_ARGS)
  set pins [get_pins -of_objects [get_cells $::new] -filter "direction == output"]
  puts "== $title"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_checks -path_delay max -through $pins -corner slow -format end -group_path_count 5
  report_checks -path_delay min -through $pins -corner fast -format end -group_path_count 5
  report_checks -path_delay max -through $pins -corner slow -fields {slew cap} -digits 1
  report_checks -path_delay min -through $pins -corner fast -fields {slew cap} -digits 1
}

report_eco "before repair"

# Repair runs only where the patch breaks the release's margins or a limit; elsewhere it would pad
# and rebuffer paths that the release signed off.
proc worst {kind} {
  with_output_to_variable text { report_worst_slack -$kind -digits 3 }
  if {![regexp {worst slack \w+ (-?[0-9.]+)} $text -> slack]} {
    error "no worst $kind slack in: $text"
  }
  return $slack
}
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set violations [regexp -all {VIOLATED} $limits]
set setup [worst max]
set hold [worst min]
puts "eco timing: setup $setup ps, hold $hold ps, limit violations $violations"
if {$setup >= $::env(ECO_SETUP_MARGIN) && $hold >= $::env(ECO_HOLD_MARGIN) && $violations == 0} {
  puts "eco repair: not needed, the margins of [format %g $::env(ECO_SETUP_MARGIN)] ps setup and [format %g $::env(ECO_HOLD_MARGIN)] ps hold are met"
} else {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getName] in $new || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  source $::env(ECO_REPAIR_HOOK)
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

report_eco "after repair"
write_db $::env(REPAIRED_DB)
