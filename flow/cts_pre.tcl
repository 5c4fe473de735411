set block [ord::get_db_block]

# clock wires are estimated as M5, where the tree is routed, and not by the platform's average
set_wire_rc -clock -layer M5

# The srams leave their clock net while the tree is built and get a buffer of their own after it.
# Otherwise the builder gives them a macro tree of their own, clocked well before the registers.
set ::sram_clock_nets {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  dict set ::sram_clock_nets [$inst getName] [$net getName]
  $pin disconnect
}
puts "sram clock pins held off the tree: [dict size $::sram_clock_nets]"

# the partitions' clock nets, whose pins the tree builder takes as sinks and POST_CTS_TCL moves
set ::partition_clock_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match fakeram* [$master getName]]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  dict set ::partition_clock_nets [$inst getName] [[$pin getNet] getName]
}

# registers split in two along the wider side of their box, until each group holds at most limit
proc clock_groups {pins limit} {
  if {[llength $pins] <= $limit} { return [list $pins] }
  set xs [lmap pin $pins { lindex [$pin getAvgXY] 1 }]
  set ys [lmap pin $pins { lindex [$pin getAvgXY] 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index 1 [lmap pin $pins { list $pin [lindex [$pin getAvgXY] $axis] }]]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap entry [lrange $sorted 0 $half-1] { lindex $entry 0 }]
  set high [lmap entry [lrange $sorted $half end] { lindex $entry 0 }]
  concat [clock_groups $low $limit] [clock_groups $high $limit]
}

# A clock gate drives a few hundred registers, so it sat about 180 ps up the tree from them and
# its test enable, which arrives with the port budget, missed setup. Each gate is copied for
# every group of nearby registers and stands among them, so it is clocked shortly before them.
set copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set sinks [lsearch -all -inline -not [[[$gate findITerm GCLK] getNet] getITerms] [$gate findITerm GCLK]]
  set groups [clock_groups $sinks $::env(CLOCK_GATE_REGISTERS)]
  foreach group [lrange $groups 1 end] {
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$copies"]
    foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
    set net [odb::dbNet_create $block "[$gate getName]_gated_$copies"]
    [$copy findITerm GCLK] connect $net
    set x 0
    set y 0
    foreach sink $group {
      $sink disconnect
      $sink connect $net
      lassign [$sink getAvgXY] found sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $copy setPlacementStatus PLACED
    incr copies
  }
}
global_connect
detailed_placement
puts "clock gate copies: $copies"
