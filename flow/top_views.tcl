set corner $::env(CORNER)
define_corners $corner
foreach lib $::env(LIBS) { read_liberty -corner $corner $lib }
read_db $::env(ODB)
set_thread_count 4

# as the partition's views: no port drivers, which would count into every arc of the model
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC)
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
write_timing_model -library_name kvsu_$corner -cell_name kvsu $::env(VIEWS)/kvsu_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/kvsu.lef
}
