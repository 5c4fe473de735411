source $::env(ECO_SCRIPTS)/signatures.tcl

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(START_DB)
set routed [eco::read_block [ord::get_db_block]]
set in [open $::env(NETLIST_LISTS)]
set patched [read $in]
close $in

set actions {}
set in [open $::env(PLAN)]
foreach line [split [read $in] "\n"] {
  if {$line ne ""} { lappend actions $line }
}
close $in

set changed [lmap action $actions {expr {[lindex $action 0] eq "changed" ? [lindex $action 1] : [continue]}}]
set added [lmap action $actions {expr {[lindex $action 0] eq "register" ? [lindex $action 1] : [continue]}}]
if {[llength $changed] + [llength $added] == 0} {
  error "the plan names no changed or added register"
}

set planned $routed
foreach action $actions {
  switch [lindex $action 0] {
    cell - register - spare {
      lassign $action - inst master
      dict set planned master $inst $master
      dict set planned pins $inst {}
    }
    release {
      lassign $action - inst pin
      dict set planned pins $inst [dict remove [dict get $planned pins $inst] $pin]
    }
    connect - rewire {
      lassign $action - inst pin kind net
      dict set planned pins $inst $pin $net
      if {[dict get $planned master $inst] ne "" && [lindex [eco::evaluator [dict get $planned master $inst] $pin] 0] ne ""
          || ([eco::is_register [dict get $planned master $inst]] && $pin eq "QN")} {
        dict set planned driver $net [list $inst [dict get $planned master $inst] $pin]
      }
    }
  }
}
set mismatched {}
foreach inst [concat $changed $added] {
  if {[eco::signature planned [dict get $planned pins $inst D]] != [eco::signature patched [dict get $patched pins $inst D]]} {
    lappend mismatched $inst
  }
}
# changed clock gates: each enable against that of the patched gate it copies
set gates [lsearch -all -inline -index 0 $actions gate]
foreach action $gates {
  lassign $action - inst original
  if {[eco::signature planned [dict get $planned pins $inst ENA]] != [eco::signature patched [dict get $patched pins $original ENA]]} {
    lappend mismatched $inst
  }
}
if {[llength $mismatched] > 0} {
  puts "FAIL eco plan: the planned patch misses the patched function at [llength $mismatched] registers: [lrange $mismatched 0 4]"
  exit 1
}

set out [open $::env(VERIFIED) w]
puts $out "simulated on [format %d $eco::drawn] drawn patterns and [llength $eco::examples] counterexamples: [llength $changed] changed and [llength $added] added registers get the patched function"
close $out
puts "PASS eco plan: [llength $changed] changed and [llength $added] added registers and [llength $gates] clock gates get the patched function"
