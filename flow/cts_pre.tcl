set block [ord::get_db_block]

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

# The partitions' clock pins leave their net while the tree is built, and POST_CTS_TCL feeds them
# from a trunk of their own. As sinks of the tree builder they drew the top's tree from 8 to 11
# levels, and its registers' mean from 383 to 430 ps at the slow corner (runs r5b and r5).
set ::partition_clock_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match fakeram* [$master getName]]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  dict set ::partition_clock_nets [$inst getName] [[$pin getNet] getName]
  $pin disconnect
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

# scan inputs that a net feeds, through buffers that repair put in
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $iterm
    } elseif {[regexp {^(BUF|HB)} $master] && ![string match scan_out_buffer_* [$inst getName]]} {
      lappend loads {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $loads
}

# Chains were stitched by location before the clock gates were copied, so a link crossed from one
# gate's group to another's every few registers and took that skew as hold, which buffers then
# made up. Within each chain the registers of one gate copy now follow each other, in the order
# in which the chain first reaches the group. A chain keeps its registers, its ends and the buffers
# at its scan input and output.
lassign $::env(SCAN_CHAINS) first_chain last_chain
for {set chain $first_chain} {$chain <= $last_chain} {incr chain} {
  set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  set net $head
  while {[llength [set loads [scan_loads $net]]] == 1} {
    set flop [[lindex $loads 0] getInst]
    if {[lsearch -exact $order $flop] >= 0} break
    lappend order $flop
    set net [[$flop findITerm QN] getNet]
  }

  # The chain's end, walked back from its scan output port through the buffers on the way, which
  # placement repair may have put in or taken out. A buffer whose output also feeds the logic is the
  # last register's own, and the walk stops before it: walked through, its input moved to the new
  # last register with the logic behind it, and a crossbar bit took another station bit (run r9).
  set port [$block findBTerm "scan_out\[$chain\]"]
  set link $port
  set end [$port getNet]
  while {[$end getFirstOutput] ne "NULL" && [regexp {^(BUF|HB)} [[[[$end getFirstOutput] getInst] getMaster] getName]]} {
    if {[llength [$end getITerms]] + [llength [$end getBTerms]] != 2} break
    set link [[[$end getFirstOutput] getInst] findITerm A]
    set end [$link getNet]
  }
  if {$end ne $net} {
    puts "scan chain $chain: not traced to its end after [llength $order] registers, left as it is"
    continue
  }

  set groups {}
  foreach flop $order {
    set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
    set key [expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] ? [[$driver getInst] getName] : [$flop getName]}]
    dict lappend groups $key $flop
  }
  set grouped [concat {*}[dict values $groups]]

  set previous [[[lindex $order 0] findITerm SI] getNet]
  foreach flop $grouped {
    set pin [$flop findITerm SI]
    $pin disconnect
    $pin connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $link disconnect
  $link connect $previous
  puts "scan chain $chain: [llength $grouped] registers in [dict size $groups] groups"
}
