read_db $::env(PLACED_DB)
set block [ord::get_db_block]

set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)
set_routing_layers -clock $::env(CLOCK_LAYERS)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set_thread_count $::env(THREADS)

global_route -start_incremental
set touched {}
set in [open $::env(TOUCHED_NETS)]
foreach name [split [read $in] "\n"] {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "touched net $name is not in the database"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend touched $net
}
close $in
global_route -end_incremental -congestion_report_file $::env(ROUTE_REPORTS)/congestion.rpt

detailed_route -output_drc $::env(ROUTE_REPORTS)/5_route_drc.rpt -droute_end_iter 64 -verbose 1

set unrouted 0
foreach net $touched {
  # a new cell's second output that nothing reads (a full adder's carry) needs no wire
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    puts "unrouted: [$net getName]"
  }
}
if {$unrouted > 0} {
  error "$unrouted touched nets have no wires"
}
puts "route: [llength $touched] nets routed again"
write_db $::env(ROUTED_DB)
