foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design kvsu
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set corner $::env(CORNER)
set partitions {u_bank0 u_bank1 u_bank2 u_bank3}

# parasitics of the top and of each copy of the partition
if {$::env(TOP_SPEF) eq "none"} {
  puts "NOTE $corner: timed without parasitics"
} else {
  read_spef $::env(TOP_SPEF)
  foreach partition $partitions {
    read_spef -path $partition $::env(PARTITION_SPEF)
  }
}
if {[info exists ::env(EXTRA)] && $::env(EXTRA) ne ""} {
  source $::env(EXTRA)
}

# Arrival of the rising edge at every register of the core clock, the partitions' included. The
# latest arrival at a clock pin is the falling edge's, half a period later, so the rising one is
# asked for by name.
set clock clk
set period [get_property [get_clocks $clock] period]
set arrivals {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > $period} {
    error "no rising-edge arrival of $clock at [get_full_name $pin]: $arrival"
  }
  dict set arrivals [get_full_name [$pin instance]] $arrival
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set limit [expr {max(0.05 * $period, 30.0)}]

# registers on both sides of every partition pin; scan pins are left out, as shift runs at 5 ns
# and scan_en reaches every flop
set faults {}
set worst 0.0
set worst_register ""
set counted 0
foreach partition $partitions {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $partition/*] {
    set name [string range [get_full_name $pin] [string length $partition/] end]
    if {$name eq "clk" || [string match scan_* $name]} continue
    if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
  }
  set registers [concat \
    [get_fanin -to $inputs -startpoints_only -flat -only_cells] \
    [get_fanout -from $inputs -endpoints_only -flat -only_cells] \
    [get_fanin -to $outputs -startpoints_only -flat -only_cells] \
    [get_fanout -from $outputs -endpoints_only -flat -only_cells]]
  set over 0
  set seen {}
  foreach register $registers {
    set name [get_full_name $register]
    if {![dict exists $arrivals $name] || [dict exists $seen $name]} continue
    dict set seen $name 1
    set offset [expr {abs([dict get $arrivals $name] - $mean)}]
    if {$offset > $worst} {
      set worst $offset
      set worst_register $name
    }
    if {$offset > $limit} { incr over }
  }
  incr counted [dict size $seen]
  if {$over} {
    lappend faults [format "%s: %d of the %d registers at the %s pins lie more than %.1f ps from the mean arrival" \
      $corner $over [dict size $seen] $partition $limit]
  }
}

puts [format "NOTE %s: mean arrival %.1f ps over %d registers of %s; %d registers at the partition pins, the farthest %.1f ps off (%s), limit %.1f ps" \
  $corner $mean [dict size $arrivals] $clock $counted $worst $worst_register $limit]
if {!$counted} { lappend faults "$corner: no register found at the partition pins" }
foreach line $faults { puts "FAIL $line" }
if {[llength $faults]} { exit 1 }
puts [format "PASS %s: skew at the partition pins within %.1f ps of the mean arrival" $corner $limit]
