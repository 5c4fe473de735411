define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORT)
set digits 1

# headline figures
puts "worst setup slack, total negative slack and worst hold slack, in ps"
report_worst_slack -max -digits $digits > $report
report_tns -max -digits $digits >> $report
report_worst_slack -min -digits $digits >> $report

# setup at the slow corner
report_checks -scenes slow -path_delay max -format end -group_path_count 20 -sort_by_slack -digits $digits >> $report
report_checks -scenes slow -path_delay max -group_path_count 3 -sort_by_slack -fields {fanout capacitance slew} \
  -digits $digits >> $report
if {[info exists ::env(THROUGH)]} {
  foreach pattern $::env(THROUGH) {
    report_checks -scenes slow -path_delay max -to [get_pins $pattern] -fields {fanout capacitance slew} \
      -digits $digits >> $report
  }
}

# hold at the fast corner
report_checks -scenes fast -path_delay min -format end -group_path_count 10 -sort_by_slack -digits $digits >> $report
report_checks -scenes fast -path_delay min -group_path_count 2 -digits $digits >> $report
