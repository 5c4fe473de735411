set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
lassign $::env(SCAN_CHAINS) first_chain last_chain
set chain_count [expr {$last_chain - $first_chain + 1}]
set band [expr {5.4 * $units}]

# scan flops by clock
set domains {}
set total 0
foreach clock [lsort [lmap object [all_clocks] { get_name $object }]] {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  if {[llength $flops]} {
    dict set domains $clock $flops
    incr total [llength $flops]
  }
}

# chains never mix clocks; each clock gets a share by its flop count, at least one
set shares {}
set left $chain_count
set clocks [dict keys $domains]
foreach clock $clocks {
  set count [llength [dict get $domains $clock]]
  set share [expr {max(1, round(double($count) * $chain_count / $total))}]
  dict set shares $clock $share
}
set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 $shares] 0]
dict set shares $largest [expr {[dict get $shares $largest] + $chain_count - [tcl::mathop::+ {*}[dict values $shares]]}]

proc scan_center {inst axis} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  if {$axis eq "x"} { return [expr {$x + [$master getWidth] / 2}] }
  return [expr {$y + [$master getHeight] / 2}]
}

proc scan_net {iterm block name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

set chain $first_chain
foreach clock $clocks {
  set flops [lmap inst [dict get $domains $clock] { list [scan_center $inst x] [scan_center $inst y] $inst }]
  set flops [lsort -integer -index 0 $flops]
  set strips [dict get $shares $clock]
  set size [expr {double([llength $flops]) / $strips}]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members [lrange $flops [expr {round($strip * $size)}] [expr {round(($strip + 1) * $size) - 1}]]

    # one vertical strip a chain, walked in rows, alternately west and east
    set rows {}
    foreach member $members {
      lassign $member x y inst
      dict lappend rows [expr {int($y / $band)}] $member
    }
    set order {}
    set flip 0
    foreach row [lsort -integer [dict keys $rows]] {
      set walk [lsort -integer -index 0 [dict get $rows $row]]
      if {$flip} { set walk [lreverse $walk] }
      foreach member $walk { lappend order [lindex $member 2] }
      set flip [expr {!$flip}]
    }

    # scan_in, the links, scan_out
    set head [$block findBTerm "scan_in\[$chain\]"]
    set previous [$head getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$chain"]
      $head connect $previous
    }
    # The input gets a buffer of its own too, as the ports' buffers were placed before the chains.
    # Hold repair used to put one there while the input's minimum delay was 0 (run r3).
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] scan_in_buffer_$chain]
    set input [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $input
    set pin [[lindex [$head getBPins] 0] getBBox]
    $buffer setLocation [$pin xMin] [$pin yMin]
    $buffer setPlacementStatus PLACED
    set previous $input
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [scan_net [$inst findITerm QN] $block "[$inst getName]_scan_q"]
    }
    # the port gets a buffer of its own, as every output must
    set tail [$block findBTerm "scan_out\[$chain\]"]
    $tail disconnect
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] scan_out_buffer_$chain]
    set output [odb::dbNet_create $block "scan_out_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output
    $tail connect $output
    set pin [[lindex [$tail getBPins] 0] getBBox]
    $buffer setLocation [$pin xMin] [$pin yMin]
    $buffer setPlacementStatus PLACED
    puts "scan chain $chain: clock $clock, [llength $order] flops"
    incr chain
  }
}

# the ties that the rtl left on scan_out, and their port buffers
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { set used 1 }
    }
    if {!$used} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} { odb::dbNet_destroy $net }
      }
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}

# supplies of the port buffers
global_connect
