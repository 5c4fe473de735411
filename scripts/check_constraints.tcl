foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_def $::env(DEF)

set faults {}

# a query in the constraints that finds nothing is a fault
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query checked_$query
  proc $query {args} [format {
    set found [checked_%1$s {*}$args]
    if {![llength $found]} { lappend ::faults "$::env(SDC): %1$s $args matches nothing" }
    return $found
  } $query]
}
read_sdc $::env(SDC)

# every endpoint has a constraint
if {$::env(ENDPOINTS)} {
  tee -quiet -variable setup_log { check_setup -unconstrained_endpoints -verbose }
  if {[regexp {There are (\d+) unconstrained endpoints} $setup_log -> count]} {
    lappend faults "$::env(SDC): $count unconstrained endpoints"
    puts $setup_log
  }
}

foreach fault $faults { puts "FAIL $fault" }
if {[llength $faults]} { exit 1 }
puts "PASS $::env(SDC): every query matches[expr {$::env(ENDPOINTS) ? ", every endpoint is constrained" : ""}]"
