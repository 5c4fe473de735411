source $::env(PLATFORM_DIR)/setRC.tcl

# clock wires as M5, where the trees are routed, and not by the platform's average
set_wire_rc -clock -layer M5

# The technology LEF gives the cut layers no resistance, so the routed wires were extracted without
# their vias, unlike sign-off, which takes the kit's: the clock trees, deep in vias, came out up to
# 9 ps sooner in the flow than at sign-off (run r2). Each cut layer takes the platform's resistance,
# here in kilohms, in the database in ohms.
set tech [ord::get_db_tech]
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $stream] \n] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    set layer [$tech findLayer $via]
    if {$layer ne "NULL"} { $layer setResistance [expr {$kilohms * 1000.0}] }
  }
}
close $stream
