# Hold at the partitions' inputs against the partition's minimum input delays (its budgets). The
# partition was laid out for inputs that change no sooner than that delay after the mean clock
# arrival at its registers, and its view's hold check at a pin stands only for the register behind
# it. The top's repair met that check with room to spare at the scan inputs, while the input from a
# scan port reached u_bank2/scan_in[6] 6.3 ps sooner than its budget of 45 ps allows (run
# release-1.6, read flat against the partition alone). Here each input's earliest arrival is held
# against the arrival at its partition's clock pin, the partition's mean latency behind it
# (PARTITION_FAST_LATENCY) and the budget, HOLD_BUDGET_MARGIN past it: set_min_delay at the pin
# raises its hold requirement by what is missing, so that the routed repair that follows delays
# those inputs. The exceptions are the flow's own; sign-off times the constraints alone.

# {pattern delay ...} of the partition's constraints for the grade's period
proc hold_budget_table {sdc} {
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  if {![regexp {set minimum_inputs \[dict get \{\n(.*?)\n\} \$::env\(CORE_PERIOD\)\]} $text -> table]} {
    error "hold budget: no table of minimum input delays in $sdc"
  }
  foreach line [split $table "\n"] {
    set period [lindex $line 0]
    if {abs($period - $::env(CORE_PERIOD)) < 0.01} { return [lindex $line 1] }
  }
  error "hold budget: $sdc has no minimum input delays for a period of $::env(CORE_PERIOD) ps"
}

proc hold_budget_clock_arrival {pin} {
  with_output_to_variable text { report_arrival -scene fast -digits 3 $pin }
  if {![regexp {\(clk \^\) r (\S+):} $text -> early]} { error "hold budget: no arrival of clk at [get_full_name $pin]" }
  return $early
}

# Applies the exceptions; returns the number of pins that got one. With report_only, it only lists
# each group's least room over the budget.
proc hold_budget {{report_only 0}} {
  set table [hold_budget_table $::env(PARTITION_SDC)]
  set stream [open $::env(PARTITION_FAST_LATENCY)]
  set latency [string trim [read $stream]]
  close $stream
  set margin $::env(HOLD_BUDGET_MARGIN)
  set raised 0
  set least {}
  foreach partition [get_cells -quiet -filter "ref_name == kvsu_bank" *] {
    set name [get_full_name $partition]
    set clock [hold_budget_clock_arrival [get_pins $name/clk]]
    foreach {pattern budget} $table {
      foreach pin [get_pins -quiet $name/$pattern] {
        if {[get_property $pin direction] ne "input"} continue
        set paths [find_timing_paths -path_delay min -scenes fast -to $pin -group_path_count 1]
        if {![llength $paths]} { error "hold budget: no hold path to [get_full_name $pin]" }
        set path [lindex $paths 0]
        set arrival [get_property $path arrival]
        set required [get_property $path required]
        set room [expr {$arrival - $clock - $latency - $budget}]
        if {![dict exists $least $pattern] || $room < [lindex [dict get $least $pattern] 0]} {
          dict set least $pattern [list $room [get_full_name $pin]]
        }
        if {$report_only || $room >= $margin} continue
        # set_min_delay adds its value to the check's own requirement, which becomes the clock at
        # the pin, the latency, the budget and the margin
        set raise [expr {$clock + $latency + $budget + $margin - $required}]
        if {$raise <= 0} continue
        set_min_delay -to $pin $raise
        # The net's driver keeps its size, so that the delay comes from buffers at the pin: left
        # free, repair made a scan port's input buffer, 250 um from u_bank2, a delay cell, and the
        # pin's setup with the coupling doubled missed by 13.9 ps (run hold-budget-1).
        set driver [[[ord::get_db_block] findITerm [get_full_name $pin]] getNet]
        set driver [expr {$driver eq "NULL" ? "NULL" : [$driver getFirstOutput]}]
        if {$driver ne "NULL"} { [$driver getInst] setDoNotTouch 1 }
        incr raised
      }
    }
  }
  dict for {pattern entry} $least {
    puts [format "hold budget: %s least room %.1f ps over the budget at %s" $pattern {*}$entry]
  }
  if {!$report_only} { puts "hold budget: $raised partition inputs raised to their budget and $margin ps" }
  # Where a level's settings give OUTPUT_BUDGET, the outputs timed from clk's mean are held against
  # the mean that flat timing takes as well (output_budget).
  if {!$report_only && [info exists ::env(OUTPUT_BUDGET)] && $::env(OUTPUT_BUDGET) ne ""} { output_budget }
  return $raised
}

# Outputs against the mean clock arrival of both levels. The constraints time the east streams and
# the scan outputs from the register nearest clk's mean arrival (at_mean_arrival). At the top alone
# that is one of the top's registers, whose clock path the outputs' own registers share, so the
# check takes back the pessimism of the shared path; flat timing takes the partitions' registers in
# as well, three in four of all, takes one of theirs, and shares no more than the clock port. The
# top alone met hold at the east stream outputs by 50.1 ps and flat timing missed it by 3.0 ps at
# six of them (run release-1.6, 1.25 GHz). Here the mean at the fast corner of both levels'
# registers, from the top's registers, each partition's clock pin with its mean latency behind it,
# and the partition's registers counted in its netlist (PARTITION_NETLIST, spares aside), gives the
# top register nearest it; each output's minimum output delay is lowered by what its hold
# requirement gains when timed from that register without the shared path's credit, so that the
# routed repair that follows delays the outputs as flat timing asks.
proc output_budget_arrival {pin} {
  with_output_to_variable text { report_arrival -scene fast -digits 3 $pin }
  if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} { error "output budget: no arrival of clk at [get_full_name $pin]" }
  expr {($early + $late) / 2}
}

# the hold requirement at the fast corner of each port that has a path, by name
proc output_budget_required {ports} {
  set required {}
  foreach port $ports {
    set paths [find_timing_paths -path_delay min -scenes fast -to $port -group_path_count 1]
    if {[llength $paths]} { dict set required [get_full_name $port] [get_property [lindex $paths 0] required] }
  }
  return $required
}

proc output_budget {} {
  set mids {}
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {[regexp {^(ICG|fakeram)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend mids [list $pin [output_budget_arrival $pin]]
  }
  if {![llength $mids]} { error "output budget: no registers of clk" }
  set sum [tcl::mathop::+ {*}[lmap entry $mids { lindex $entry 1 }]]
  set count [llength $mids]
  set stream [open $::env(PARTITION_FAST_LATENCY)]
  set latency [string trim [read $stream]]
  close $stream
  set stream [open $::env(PARTITION_NETLIST)]
  set registers [regexp -all -line {^\s*(SDFH|DFFHQN)\w*\s+(?!spare_)\S+\s*\(} [read $stream]]
  close $stream
  if {!$registers} { error "output budget: no registers in $::env(PARTITION_NETLIST)" }
  set all_sum $sum
  set all_count $count
  foreach partition [get_cells -quiet -filter "ref_name == kvsu_bank" *] {
    set all_sum [expr {$all_sum + $registers * ([output_budget_arrival [get_pins [get_full_name $partition]/clk]] + $latency)}]
    incr all_count $registers
  }
  set both [expr {$all_sum / $all_count}]
  set nearest [lindex [lsort -real -index 1 [lmap entry $mids { list [lindex $entry 0] [expr {abs([lindex $entry 1] - $both)}] }]] 0 0]
  set reference [at_mean_arrival clk]
  set outputs [get_ports {st_* scan_out*}]
  set now [output_budget_required $outputs]
  set crpr [sta::crpr_enabled]
  sta::set_crpr_enabled 0
  set_output_delay -clock clk -reference_pin $nearest -min 0 $outputs
  set flat [output_budget_required $outputs]
  sta::set_crpr_enabled $crpr
  set lowered 0
  set most 0.0
  foreach port $outputs {
    set name [get_full_name $port]
    set lower [expr {[dict exists $now $name] && [dict exists $flat $name] ? [dict get $flat $name] - [dict get $now $name] : 0}]
    if {$lower > 0} {
      set_output_delay {*}$reference -min [expr {-$lower}] $port
      set most [expr {max($most, $lower)}]
      incr lowered
    } else {
      set_output_delay {*}$reference -min 0 $port
    }
  }
  puts [format "output budget: fast corner means %.1f ps of the top's %d registers, %.1f ps of both levels' %d at %s; %d outputs lowered, by up to %.1f ps" \
    [expr {$sum / $count}] $count $both $all_count [get_full_name $nearest] $lowered $most]
  # The repair that delays the outputs sees the load and edge limit of the shift constraints, as the
  # global route's does (flow/grt_pre.tcl): with the functional load of 4 fF, it left 23 port
  # buffers over the 320 ps edge limit in shift at the slow corner, up to 373 ps (run release-1.8).
  if {[info exists ::env(OUTPUT_REPAIR_LOAD)]} { set_load $::env(OUTPUT_REPAIR_LOAD) [all_outputs] }
  if {[info exists ::env(OUTPUT_REPAIR_SLEW)]} { set_max_transition $::env(OUTPUT_REPAIR_SLEW) [all_outputs] }
}

# Hold with the coupling left out (the coupling bound of the specification's Bus routing): each
# register input whose hold at the fast corner, timed on the flow's extraction with its coupling
# left out, falls under COUPLING_HOLD_MARGIN gets a set_min_delay of what the coupling adds to its
# hold beyond the routed repair's own margin, so that the repair that follows, which times the
# coupling in, leaves it the margin without the coupling too. Inputs of the partitions are left to
# hold_budget.
proc coupling_hold {} {
  set margin $::env(COUPLING_HOLD_MARGIN)
  set repair_margin $::env(ROUTED_HOLD_MARGIN)
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/coupling_hold.spef
  write_spef $spef
  read_spef -corner fast -coupling_reduction_factor 0 $spef
  set uncoupled {}
  foreach path [find_timing_paths -path_delay min -scenes fast -slack_max $margin -group_path_count 10000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    # Register inputs only. An output port's hold is the output budget's, and with it the east
    # stream outputs came under the margin and stopped the 1.25 GHz top here, as a port is no pin
    # (run release-1.8).
    if {![string match */* [get_full_name $pin]]} continue
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "kvsu_bank"} continue
    dict set uncoupled [get_full_name $pin] [get_property $path slack]
  }
  read_spef -corner fast $spef
  set raised 0
  dict for {name slack} $uncoupled {
    set paths [find_timing_paths -path_delay min -scenes fast -to [get_pins $name] -group_path_count 1]
    if {![llength $paths]} continue
    set coupled [get_property [lindex $paths 0] slack]
    set raise [expr {$margin + $coupled - $slack - $repair_margin}]
    if {$raise <= 0} continue
    set_min_delay -to [get_pins $name] $raise
    puts [format "coupling hold: %s %.1f ps without the coupling, %.1f ps with it, raised by %.1f ps" $name $slack $coupled $raise]
    incr raised
  }
  puts "coupling hold: [dict size $uncoupled] ends under $margin ps without the coupling, $raised raised"
  return $raised
}
