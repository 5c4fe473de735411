define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PARASITICS_HOOK)
source $::env(FLOW)/coupling_bound.tcl
set sized [coupling_bound_sizing $::env(COUPLING_SETUP_FACTOR) $::env(COUPLING_SETUP_MARGIN) \
  $::env(COUPLING_SIZING_ROUNDS)]
set block [ord::get_db_block]
set out [open $::env(SIZING) w]
foreach name $sized {
  puts $out "$name [[[$block findInst $name] getMaster] getName]"
}
close $out
puts "coupling bound: [llength $sized] sizes written to $::env(SIZING)"
