set corner $::env(CORNER)
define_corners $corner
foreach lib $::env(LIBS) { read_liberty -corner $corner $lib }
read_db $::env(ODB)

# the views leave out the sdc's port drivers, which would count into every arc of the model
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC)
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

# the routed wires, as the final step extracted them
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
write_timing_model -library_name kvsu_bank_$corner -cell_name kvsu_bank $::env(VIEWS)/kvsu_bank_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/kvsu_bank.lef
}

# The mean clock latency of the registers, which the top balances against its own registers. The
# view gives only the latest and the earliest sink, and the SRAMs are the earliest on purpose.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -cell_delay -early 1.0 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.0 [get_lib_cells */fakeram*]
set sum 0.0
set count 0
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {[regexp {^(ICG|fakeram)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  incr count
}
set stream [open $::env(VIEWS)/kvsu_bank_${corner}_latency.txt w]
puts $stream [format "%.2f" [expr {$sum / $count}]]
close $stream
