# the global route's hold repair aims at a margin of its own (GRT_HOLD_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)

# Outputs are timed in shift with 10 fF, more than the streams' 4 fF of the functional constraints
# that the flow reads, so repair sizes the port buffers for the larger load (OUTPUT_REPAIR_LOAD).
# Without it the stream outputs' edges reached 361 ps in shift, over the 320 ps limit (run r1).
if {[info exists ::env(OUTPUT_REPAIR_LOAD)]} {
  set_load $::env(OUTPUT_REPAIR_LOAD) [all_outputs]
}

# The outputs' edges are held 15 ps inside the 320 ps limit, which detailed routing took one stream
# output over by 15 ps in shift (run r6).
if {[info exists ::env(OUTPUT_REPAIR_SLEW)]} {
  set_max_transition $::env(OUTPUT_REPAIR_SLEW) [all_outputs]
}

# The asynchronous resets, from their ports through the buffers to the synchronizers, and the clock
# lines from the ports to the trees' roots and the partitions' pins keep twice the spacing of their
# layers, so that switching neighbours move them less: a glitch on a reset clears registers at once,
# and the lines of the two clocks, which share no cell, run down the channel beside the AXI wires.
proc spaced_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      lappend nets {*}[spaced_nets [[$inst findITerm Y] getNet]]
    }
  }
  return $nets
}
if {[info exists ::env(SPACED_PORTS)]} {
  set block [ord::get_db_block]
  create_ndr -name double_spacing -spacing *2
  set spaced {}
  foreach pattern $::env(SPACED_PORTS) {
    foreach port [$block getBTerms] {
      if {[string match $pattern [$port getName]]} { lappend spaced {*}[spaced_nets [$port getNet]] }
    }
  }
  foreach net [$block getNets] {
    foreach pattern $::env(SPACED_NETS) {
      if {[string match $pattern [$net getName]]} { lappend spaced $net; break }
    }
  }
  # The buses' long runs: the nets from the drivers that SPACED_DRIVERS names (instance/pin
  # patterns), through buffers, whose pins span at least SPACED_MIN_LENGTH (um) in x and y together.
  if {[info exists ::env(SPACED_DRIVERS)]} {
    set units [$block getDbUnitsPerMicron]
    set bus 0
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        foreach pattern $::env(SPACED_DRIVERS) {
          if {![string match $pattern $name]} continue
          foreach net [spaced_nets [$iterm getNet]] {
            set xs {}
            set ys {}
            foreach pin [$net getITerms] {
              lassign [$pin getAvgXY] found x y
              if {$found} { lappend xs $x; lappend ys $y }
            }
            if {[llength $xs] < 2} continue
            set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
            if {$span >= $::env(SPACED_MIN_LENGTH)} { lappend spaced $net; incr bus }
          }
          break
        }
      }
    }
    puts "bus nets with twice the spacing: $bus"
  }
  foreach net [lsort -unique $spaced] { assign_ndr -ndr double_spacing -net [$net getName] }
  puts "nets with twice the spacing: [llength [lsort -unique $spaced]]"
}

# The drivers of long runs, on the spaced nets and on the chains from the ports that SIZED_PORTS
# names, are raised to SIZED_MIN_DRIVE before routing wherever their net spans SIZED_MIN_LENGTH (um)
# or more, as a long net's coupling, timed doubled, weighs most behind a weak driver: in run grade-4
# eleven of the fifteen misses of the coupling bound lay behind x1 and x2 drivers of the scan inputs'
# runs of about 105 um, and two behind the command inputs' port buffers.
proc net_span {net} {
  set xs {}
  set ys {}
  foreach pin [$net getITerms] {
    lassign [$pin getAvgXY] found x y
    if {$found} { lappend xs $x; lappend ys $y }
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] { lappend xs [[$pin getBBox] xMin]; lappend ys [[$pin getBBox] yMin] }
  }
  if {[llength $xs] < 2} { return 0.0 }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}
}
if {[info exists ::env(SIZED_MIN_LENGTH)]} {
  set block [ord::get_db_block]
  set long_runs [expr {[info exists spaced] ? $spaced : {}}]
  foreach pattern $::env(SIZED_PORTS) {
    foreach port [$block getBTerms] {
      if {[string match $pattern [$port getName]]} { lappend long_runs {*}[spaced_nets [$port getNet]] }
    }
  }
  set raised 0
  foreach net [lsort -unique $long_runs] {
    if {[net_span $net] < $::env(SIZED_MIN_LENGTH)} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(INV|BUF)x([0-9]+)f?_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> kind drive vt]} continue
      if {$drive >= $::env(SIZED_MIN_DRIVE)} continue
      set master [[ord::get_db] findMaster ${kind}x$::env(SIZED_MIN_DRIVE)_ASAP7_75t_$vt]
      if {$master eq "NULL"} { set master [[ord::get_db] findMaster ${kind}x$::env(SIZED_MIN_DRIVE)f_ASAP7_75t_$vt] }
      if {$master eq "NULL"} { error "no ${kind}x$::env(SIZED_MIN_DRIVE) of $vt for [$inst getName]" }
      $inst swapMaster $master
      incr raised
    }
  }
  detailed_placement
  puts "drivers of long runs raised to x$::env(SIZED_MIN_DRIVE): $raised"
}
