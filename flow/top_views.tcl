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
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$::env(VIEW_NAME).lef
}

# The top is fed at bump sites and has no supply ports, so its model would have no supply pins.
# Ports made in this session alone give it those that the LEF shows.
set block [ord::get_db_block]
foreach {name type} {VDD POWER VSS GROUND} {
  set port [odb::dbBTerm_create [$block findNet $name] $name]
  $port setSigType $type
  $port setIoType INOUT
}
write_timing_model -library_name $::env(VIEW_NAME)_$corner -cell_name kvsu $::env(VIEWS)/$::env(VIEW_NAME)_$corner.lib
