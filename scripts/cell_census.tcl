read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]

proc hold_buffer {inst} {
  expr {$inst ne "NULL" && [regexp {^hold[0-9]+$} [$inst getName]]}
}

proc register {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# the cell's kind by the step that put it in, from the names that the steps give
proc kind {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [regexp {^(FILLER|DECAP)} $master]} { return "" }
  if {[$inst isBlock]} { return macro }
  if {[hold_buffer $inst]} { return hold }
  if {[regexp {^(clkbuf|clkload|sram_clock|early_clock|clk_partition|clk_root|axi_clk_root|delay_|.*_clock_buffer$|.*_clock_feed$|.*_root_delay)} $name]
      || [string match ICG* $master] || [string match *_copy_* $name]} { return "clock tree" }
  if {[string match scan_en_* $name] || [regexp {^scan_(in|out)_buffer} $name] || [regexp {_hold_[0-9]$} $name]} {
    return "scan and port delay"
  }
  if {[regexp {^(load_slew|rebuffer|wire|split|remap|input|output|max_length|fanout|place|gate|resize)} $name]} {
    return "repair"
  }
  return logic
}

# what a hold buffer chain serves, from the pin it ends at and the driver behind it
proc source_of {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? "port:[[lindex $ports 0] getName]" : "none"}]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return "pin:[$inst getName]/[[$driver getMTerm] getName]" }
    set net [[$inst findITerm A] getNet]
  }
}

proc load_class {iterm source} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set master [[$inst getMaster] getName]
  set from_port [string match port:* $source]
  set from_block 0
  if {[string match pin:* $source]} {
    set driver [$::block findInst [file dirname [string range $source 4 end]]]
    set from_block [expr {$driver ne "NULL" && [$driver isBlock] && ![string match fakeram* [[$driver getMaster] getName]]}]
  }
  if {[string match fakeram* $master]} {
    return [expr {[string match wd_in* $pin] ? "sram data" : [string match addr_in* $pin] ? "sram address" : "sram enable"}]
  }
  if {[$inst isBlock]} { return "partition input" }
  if {$pin eq "SI"} { return [expr {$from_port ? "scan input from port" : "scan link"}] }
  if {![register $inst]} {
    return [expr {[string match pin:u_axi* $source] ? "logic input, from the AXI slave" : "logic input"}]
  }
  if {$from_block} { return "register, partition output" }
  if {$from_port} { return "register, input port [regsub {\[.*} [string range $source 5 end] {}]" }
  if {[string match *axi* [[[$inst findITerm CLK] getNet] getName]] || [string match u_axi* [$inst getName]]} {
    return "register, AXI clock or slave"
  }
  return "register to register"
}

# every hold buffer chain, walked from its first buffer to the pins that it feeds
set kinds {}
set classes {}
set chains 0
foreach inst [$block getInsts] {
  set kind [kind $inst]
  if {$kind ne ""} { dict incr kinds $kind }
  if {![hold_buffer $inst]} continue
  set input [[$inst findITerm A] getNet]
  set driver [$input getFirstOutput]
  if {$driver ne "NULL" && [hold_buffer [$driver getInst]]} continue
  incr chains
  set source [source_of $input]
  set members 0
  set loads {}
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    incr members
    foreach iterm [[[$current findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[hold_buffer [$iterm getInst]]} {
        lappend pending [$iterm getInst]
      } else {
        lappend loads [load_class $iterm $source]
      }
    }
    foreach bterm [[[$current findITerm Y] getNet] getBTerms] { lappend loads "output port" }
  }
  foreach load $loads {
    if {![dict exists $classes $load]} { dict set classes $load 0.0 }
    dict set classes $load [expr {[dict get $classes $load] + double($members) / [llength $loads]}]
  }
}

set stream [open $::env(OUT) w]
puts $stream "# cells by kind"
dict for {kind count} $kinds { puts $stream "kind\t$kind\t$count" }
puts $stream "# hold buffers by the pin they serve, $chains chains"
foreach {class count} [lsort -stride 2 -index 1 -real -decreasing $classes] {
  puts $stream [format "hold\t%s\t%.0f" $class $count]
}
close $stream
puts "cell census of $::env(DEF) written to $::env(OUT)"
