foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# setup slack at the data pins of each unit's registers, by name prefix
set out [open $::env(OUT) w]
puts $out "unit\tregisters\tworst_ps\tp10_ps\tmedian_ps"
foreach unit $::env(UNITS) {
  set slacks {}
  foreach cell [get_cells -quiet "${unit}*"] {
    if {![string match *DF* [get_property $cell ref_name]]} continue
    set pin [get_pins -quiet [get_full_name $cell]/D]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack ne ""} { lappend slacks $slack }
  }
  if {[llength $slacks] == 0} {
    puts "FAIL unit slack: no timed register under $unit"
    exit 1
  }
  set slacks [lsort -real $slacks]
  set count [llength $slacks]
  puts $out [format "%s\t%d\t%.1f\t%.1f\t%.1f" $unit $count [lindex $slacks 0] \
    [lindex $slacks [expr {$count / 10}]] [lindex $slacks [expr {$count / 2}]]]
}
close $out
puts [exec cat $::env(OUT)]
