set check $::env(CHECK)
set corner $::env(CORNER)
set name [expr {$check eq "max" ? "setup" : "hold"}]
set label "grade reading $corner at $::env(CORE_PERIOD) ps"
set flat [expr {$::env(BLOCK_NETLIST) ne ""}]
set inputs [concat $::env(LIBS) $::env(SDC) $::env(TOP_NETLIST) $::env(TOP_SPEF)]
if {$flat} { lappend inputs $::env(BLOCK_NETLIST) $::env(BLOCK_SPEF) }
set missing [lmap file $inputs { if {[file exists $file]} continue; set file }]
if {[llength $missing]} {
  puts "FAIL $label: missing [join $missing {, }]"
  exit 1
}
set_thread_count 4

foreach lib $::env(LIBS) { read_liberty $lib }
if {$flat} { read_verilog $::env(BLOCK_NETLIST) }
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)

# flat, the partition's wires go under each instance; otherwise the partitions are their views and
# the top's coupling is scaled as the coupling bound asks
set factor [expr {[info exists ::env(FACTOR)] ? $::env(FACTOR) : 1}]
read_spef -coupling_reduction_factor $factor $::env(TOP_SPEF)
set partitions $::env(INSTANCES)
if {$flat} {
  foreach instance $partitions { read_spef -path $instance $::env(BLOCK_SPEF) }
}

# the same constraints and sram derate as flat timing
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[llength [get_lib_cells -quiet */fakeram_256x128]]} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
}

with_output_to_variable text { report_worst_slack -$check -digits 1 }
if {![regexp {worst slack \w+ (-?[0-9.]+)} $text -> worst]} {
  puts "FAIL $label: no $name slack was reported"
  exit 1
}
puts "$label: worst $name slack $worst ps (coupling x$factor)"

# Endpoints go to the unit whose pattern is the longest that matches the endpoint's register,
# macro or port. A partition's endpoints are read without the instance, so the four placements
# add up in one row.
proc unit_of {endpoint} {
  global partitions
  set level kvsu
  set owner $endpoint
  if {[string first / $endpoint] >= 0} { set owner [string range $endpoint 0 [expr {[string last / $endpoint] - 1}]] }
  if {[lsearch -exact $partitions $owner] >= 0} { return [list kvsu "partition pins" $owner] }
  set slash [string first / $owner]
  if {$slash >= 0 && [lsearch -exact $partitions [string range $owner 0 [expr {$slash - 1}]]] >= 0} {
    set level kvsu_bank
    set owner [string range $owner [expr {$slash + 1}] end]
  }
  set best ""
  foreach pattern $::env(UNITS_$level) {
    if {[string match "${pattern}*" $owner] && [string length $pattern] > [string length $best]} { set best $pattern }
  }
  return [list $level $best $owner]
}

proc vt_of {cell} {
  if {[regexp {_(L|R|SL)$} $cell -> flavour]} { return $flavour }
  return macro
}

# A path's stages, cells by flavour, and delays of cells against wires. The path is found again
# for its endpoint, as the timer's handles to the points of a long list of paths can go stale.
proc endpoint_object {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} { set object [get_ports $name] }
  return $object
}

proc describe {endpoint args} {
  global check
  set path_end [lindex [find_timing_paths -path_delay $check -to [endpoint_object $endpoint] {*}$args -group_path_count 1] 0]
  set slack [format %.1f [get_property $path_end slack]]
  set points {}
  foreach point [get_property $path_end points] {
    lappend points [get_property $point pin] [get_property $point arrival]
  }

  # the launch: a register or sram from its clock pin, a port from its arrival
  lassign $points first origin
  set launch port
  set clock_to_output ""
  set cell_delay 0.0
  if {[get_property $first direction] eq "output"} {
    set instance [get_cells -of_objects $first]
    set launch [get_property $instance ref_name]
    foreach pin [get_pins -of_objects $instance] {
      if {![get_property $pin is_register_clock]} continue
      set cell_delay [expr {$origin - [get_property $pin arrival_${check}_rise]}]
      set clock_to_output [format %.1f $cell_delay]
      break
    }
  }

  set wire_delay 0.0
  set stages 0
  set repeaters 0
  array set flavours {L 0 R 0 SL 0 macro 0}
  foreach {pin arrival} [lrange $points 2 end] {
    set delta [expr {$arrival - $origin}]
    set origin $arrival
    if {[get_property $pin direction] eq "output" && [string first / [get_full_name $pin]] >= 0} {
      set cell_delay [expr {$cell_delay + $delta}]
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      incr stages
      incr flavours([vt_of $cell])
      if {[regexp {^(BUF|INV|HB)} $cell]} { incr repeaters }
    } else {
      set wire_delay [expr {$wire_delay + $delta}]
    }
  }
  set total [expr {$cell_delay + $wire_delay}]
  set share [expr {$total > 0 ? 100.0 * $wire_delay / $total : 0.0}]
  return [list $slack [get_full_name $first] $endpoint $launch $clock_to_output $stages $repeaters \
    $flavours(L) $flavours(R) $flavours(SL) $flavours(macro) [format %.1f $total] [format %.1f $wire_delay] [format %.1f $share]]
}

set path_header "slack_ps\tstart\tend\tlaunch\tclock_to_output_ps\tstages\trepeaters\tL\tR\tSL\tmacro\tdata_path_ps\twire_ps\twire_share_pct"

# every timed endpoint once, with its worst path
set path_ends [find_timing_paths -path_delay $check -group_path_count 10000000 -endpoint_path_count 1]
if {![llength $path_ends]} {
  puts "FAIL $label: no timed endpoint"
  exit 1
}
set unplaced {}
foreach path_end $path_ends {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  lassign [unit_of $endpoint] level unit owner
  if {$unit eq ""} {
    lappend unplaced $endpoint
    continue
  }
  set key [list $level $unit]
  if {![info exists count($key)]} {
    set count($key) 0
    set failing($key) 0
    set total($key) 0.0
    set least($key) $slack
    set worst_end($key) $endpoint
  }
  incr count($key)
  if {$slack < 0} {
    incr failing($key)
    set total($key) [expr {$total($key) + $slack}]
  }
  if {$slack < $least($key)} {
    set least($key) $slack
    set worst_end($key) $endpoint
  }
}
if {[llength $unplaced]} {
  puts "FAIL $label: [llength $unplaced] endpoints under no unit, such as [join [lrange $unplaced 0 4] {, }]"
  exit 1
}
foreach level [expr {$flat ? {kvsu_bank kvsu} : {kvsu}}] {
  foreach unit $::env(UNITS_$level) {
    if {![info exists count([list $level $unit])]} {
      puts "FAIL $label: no timed endpoint under $level $unit"
      exit 1
    }
  }
}

# per unit: endpoints, worst slack, endpoints that miss and their total, and the worst path
set keys [lsort -command {apply {{a b} { upvar #0 least least; expr {$least($a) < $least($b) ? -1 : 1} }}} [array names count]]
set out [open $::env(OUT)_units.tsv w]
puts $out "level\tunit\tendpoints\tworst_ps\tfailing\ttotal_negative_ps\t$path_header"
foreach key $keys {
  lassign $key level unit
  puts $out [join [concat [list $level $unit $count($key) [format %.1f $least($key)] $failing($key) \
    [format %.1f $total($key)]] [describe $worst_end($key)]] \t]
}
close $out

# the worst paths, one per endpoint name as the four placements repeat each other
set ranked [lsort -real -index 0 [lmap path_end $path_ends {
  list [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]
}]]
set out [open $::env(OUT)_paths.tsv w]
puts $out "unit\t$path_header"
set seen {}
foreach entry $ranked {
  set endpoint [lindex $entry 1]
  lassign [unit_of $endpoint] level unit owner
  if {[dict exists $seen $owner]} continue
  dict set seen $owner 1
  puts $out [join [concat [list "$level $unit"] [describe $endpoint]] \t]
  if {[dict size $seen] >= $::env(PATHS)} break
}
close $out

# paths that cross a partition's pins, by pin, and paths between the clocks
proc summarize {out name selection {narrowing ""}} {
  global check
  if {$narrowing eq ""} { set narrowing $selection }
  set path_ends [find_timing_paths -path_delay $check {*}$selection -group_path_count 10000000 -endpoint_path_count 1]
  set count [llength $path_ends]
  if {!$count} {
    puts $out "$name\t0\t\t0\t0.0"
    return
  }
  set failing 0
  set total 0.0
  set least ""
  foreach path_end $path_ends {
    set slack [get_property $path_end slack]
    if {$slack < 0} { incr failing; set total [expr {$total + $slack}] }
    if {$least eq "" || $slack < $least} {
      set least $slack
      set worst [get_full_name [get_property $path_end endpoint]]
    }
  }
  puts $out [join [concat [list $name $count [format %.1f $least] $failing [format %.1f $total]] [describe $worst {*}$narrowing]] \t]
}

set out [open $::env(OUT)_crossings.tsv w]
puts $out "crossing\tendpoints\tworst_ps\tfailing\ttotal_negative_ps\t$path_header"
set families {}
foreach pin [get_pins [lindex $partitions 0]/*] {
  set family [regsub {\[[0-9]+\]$} [get_property $pin name] ""]
  if {[regexp {^(clk|scan_)} $family]} continue
  dict set families $family [get_property $pin direction]
}
foreach direction {input output} {
  set through {}
  foreach family [dict keys $families] {
    if {[dict get $families $family] ne $direction} continue
    set pins [get_pins [lmap instance $partitions { string cat $instance / $family * }]]
    lappend through {*}$pins
    summarize $out "$direction $family" [list -through $pins]
  }
  summarize $out "all ${direction}s" [list -through $through]
}
foreach {from to} {clk axi_clk axi_clk clk} {
  summarize $out "$from to $to" [list -from [get_clocks $from] -to [get_clocks $to]] [list -from [get_clocks $from]]
}
close $out

foreach part {units crossings paths} {
  puts "== $part"
  puts [exec cut -f 1-6 $::env(OUT)_$part.tsv]
}
puts "$label: [llength $path_ends] endpoints read, worst $name slack $worst ps"
