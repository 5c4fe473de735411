set view $::env(VIEW)
set corner $::env(CORNER)
set mode $::env(MODE)
set inputs [concat $::env(LIBS) $::env(SDC) $::env(TOP_NETLIST) $::env(TOP_SPEF)]
if {$view eq "flat"} { lappend inputs $::env(BLOCK_NETLIST) $::env(BLOCK_SPEF) }
set missing [lmap file $inputs { if {[file exists $file]} continue; set file }]
if {[llength $missing]} {
  puts "FAIL abstract timing $view $corner $mode: missing [join $missing {, }]"
  exit 1
}
set_thread_count 4

# the top with the partition as its netlist and wires, or as its liberty view
foreach lib $::env(LIBS) { read_liberty $lib }
if {$view eq "flat"} { read_verilog $::env(BLOCK_NETLIST) }
read_verilog $::env(TOP_NETLIST)
link_design kvsu
read_spef $::env(TOP_SPEF)
set instances {u_bank0 u_bank1 u_bank2 u_bank3}
if {$view eq "flat"} {
  foreach instance $instances { read_spef -path $instance $::env(BLOCK_SPEF) }
}

# as flat timing: the partitions' srams keep the derate of their own constraints
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$view eq "flat"} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
}

# setup at the slow corner, hold at the fast one; shift mode times the scan pins alone
set check [expr {$corner eq "slow" ? "max" : "min"}]
if {$mode eq "shift"} {
  set groups {scan_shift {scan_in* scan_out*}}
} else {
  set groups {
    append {app_*}
    descriptors {rdesc_* adesc_*}
    read_data {rd_*}
    errors {err_*}
    scan {scan_en scan_in* scan_out*}
  }
}
set out [open $::env(OUT) w]
foreach instance $instances {
  dict for {group patterns} $groups {
    set pins [get_pins [lmap pattern $patterns { string cat $instance/$pattern }]]
    if {![llength $pins]} {
      puts "FAIL abstract timing $view $corner $mode: no pins of $group on $instance"
      exit 1
    }
    set worst ""
    foreach direction {input output} {
      set side [lsearch -all -inline -exact -index 1 [lmap pin $pins { list $pin [get_property $pin direction] }] $direction]
      if {![llength $side]} continue
      set side [lmap entry $side { lindex $entry 0 }]

      # A view's input pin ends its paths, so they are found by -to; in the flat netlist the
      # pin is hierarchical and the paths run through it.
      if {$view eq "abstract" && $direction eq "input"} {
        set ends [find_timing_paths -to $side -path_delay $check -group_path_count 1 -endpoint_path_count 1]
      } else {
        set ends [find_timing_paths -through $side -path_delay $check -group_path_count 1 -endpoint_path_count 1]
      }
      foreach end $ends {
        set slack [get_property $end slack]
        if {$slack eq "INF" || $slack eq ""} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
    }
    if {$worst eq ""} {
      puts "FAIL abstract timing $view $corner $mode: no timed path through the $group pins of $instance"
      exit 1
    }
    puts $out [format "slack\t%s\t%s\t%s\t%.2f" $instance $group $check $worst]
  }
}

if {$mode eq "shift"} {
  close $out
  puts "PASS abstract timing $view $corner $mode"
  exit 0
}

# mean clock arrival at the registers on both sides of each partition's data pins, late at the
# slow corner and early at the fast one
proc arrival {pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
  expr {$::check eq "max" ? $late : $early}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name [$pin instance]] $pin
}

foreach instance $instances {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $instance/*] {
    set name [string range [get_full_name $pin] [string length $instance/] end]
    if {$name eq "clk" || [string match scan_* $name] || $name eq "rst_n"} continue
    if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
  }
  set cells [concat \
    [get_fanin -to $inputs -startpoints_only -flat -only_cells] \
    [get_fanout -from $outputs -endpoints_only -flat -only_cells]]
  if {$view eq "flat"} {
    lappend cells {*}[get_fanout -from $inputs -endpoints_only -flat -only_cells] \
      {*}[get_fanin -to $outputs -startpoints_only -flat -only_cells]
  }
  set sides [dict create top {} partition {}]
  set seen {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $seen $name] || $name eq $instance} continue
    dict set seen $name 1
    if {![dict exists $clock_pins $name]} continue
    set time [arrival [dict get $clock_pins $name]]
    if {$time eq ""} {
      puts "FAIL abstract timing $view $corner $mode: no clock reaches $name at the pins of $instance"
      exit 1
    }
    dict lappend sides [expr {[string match $instance/* $name] ? "partition" : "top"}] $time
  }
  if {![llength [dict get $sides top]]} {
    puts "FAIL abstract timing $view $corner $mode: no top register at the pins of $instance"
    exit 1
  }
  dict for {side times} $sides {
    if {![llength $times]} continue
    puts $out [format "arrival\t%s\t%s\t%d\t%.2f" $instance $side [llength $times] [mean $times]]
  }
  if {$view eq "flat"} continue

  # the view's registers lie behind its clock pin by the latency that it states
  set pin_time [arrival [get_pins $instance/clk]]
  if {$pin_time eq ""} {
    puts "FAIL abstract timing $view $corner $mode: no clock arrival at $instance/clk"
    exit 1
  }
  puts $out [format "arrival\t%s\tpin\t1\t%.2f" $instance $pin_time]
}
close $out
puts "PASS abstract timing $view $corner $mode"
