# Static drop of one rail of the top, for comparing supply grids before sign-off. The layout is a
# DEF with its grid (a floorplan will do), the power of each instance comes from a sign-off run's
# table, each partition's from its own run, and the top is fed at the bump sites' feed points.
set platform $::env(PLATFORM_DIR)
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [expr {double([$tech getDbUnitsPerMicron])}]

# layer resistance: the platform's wire values at each layer's least width, per square, and per cut;
# M8 and M9, which the platform leaves at zero, take the extraction rules' values
set values {M8 8.4e-3 M9 8.9e-3}
set stream [open $platform/setRC.tcl]
foreach line [split [read $stream] \n] {
  if {[regexp {set_layer_rc\s+-(?:layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    dict set values $layer $kilohms
  }
}
close $stream
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {![dict exists $values $name]} continue
  set ohms [expr {[dict get $values $name] * 1000.0}]
  if {[$layer getType] eq "ROUTING"} { set ohms [expr {$ohms * [$layer getWidth] / $units}] }
  $layer setResistance $ohms
}

# instance power in watts; a partition takes its own sign-off run's figure
set power {}
set stream [open $::env(POWER_TABLE)]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  dict set power $name $total
}
close $stream
set watts 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq "kvsu_bank"} {
    set value [expr {$::env(PARTITION_MW) / 1000.0}]
  } elseif {[dict exists $power $name]} {
    set value [dict get $power $name]
  } else continue
  if {$value > 0} {
    set_pdnsim_inst_power -inst $name -power $value
    set watts [expr {$watts + $value}]
  }
}

# feed points of the rail: one source of the strap's width at each point of the bump table
set net $::env(NET)
set points {}
set stream [open $::env(BUMPS)]
set text [read $stream]
close $stream
if {![regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $text -> list]} { error "no sources.$net in $::env(BUMPS)" }
set volts [expr {$net eq "VDD" ? 0.7 : 0.0}]
set sources [open $::env(OUT).vsrc w]
set count 0
foreach {all layer x y} [regexp -all -inline {\["(M\d)", ([0-9.]+), ([0-9.]+)\]} $list] {
  puts $sources "$x,$y,1.728,$volts"
  incr count
}
close $sources
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net $net -vsrc $::env(OUT).vsrc -voltage_file $::env(OUT).csv

# worst drop and where it lies
set worst 0.0
set stream [open $::env(OUT).csv]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line ,] inst terminal layer x y volts
  set drop [expr {$net eq "VDD" ? 0.7 - $volts : $volts}]
  if {$drop > $worst} { set worst $drop; set place "$inst at ($x, $y)" }
}
close $stream
puts [format "grid drop %s: %.3f%% (%.2f mV) at %s, %.1f mW fed at %d points" $net [expr {$worst / 0.7 * 100}] \
  [expr {$worst * 1000}] $place [expr {$watts * 1000}] $count]
