# the slow corner's parasitics with the coupling scaled; the fast corner keeps the plain extraction
proc bound_parasitics {factor} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/coupling_bound.spef
  write_spef $spef
  read_spef -corner fast $spef
  read_spef -corner slow -coupling_reduction_factor $factor $spef
}

proc bound_slack {endpoint} {
  set ends [find_timing_paths -path_delay max -scenes slow -to $endpoint -group_path_count 1]
  if {[llength $ends] == 0} { return 1e9 }
  get_property [lindex $ends 0] slack
}

proc bound_worst {} {
  set worst 1e9
  foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  return $worst
}

# the flow's don't-use list
proc bound_dont_use {name} {
  if {![info exists ::env(DONT_USE_CELLS)]} { return 0 }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# the larger cells of the same function, threshold voltage and kind (INV, BUF, NAND2, ...) as a cell
proc bound_larger {cell} {
  set name [get_name $cell]
  if {![regexp {^([A-Za-z0-9]+?)(x[0-9p]+f?)_(.*)$} $name -> kind size suffix]} { return {} }
  set area [get_property $cell area]
  set larger {}
  foreach other [get_lib_cells -quiet */${kind}x*_$suffix] {
    set other_name [get_name $other]
    if {![sta::equiv_cells $cell $other]} continue
    if {![regexp {^([A-Za-z0-9]+?)(x[0-9p]+f?)_(.*)$} $other_name -> other_kind other_size other_suffix]} continue
    if {$other_kind ne $kind || $other_suffix ne $suffix} continue
    if {[get_property $other area] <= $area} continue
    if {[bound_dont_use $other_name]} continue
    lappend larger [list $other [get_property $other area]]
  }
  lmap entry [lsort -real -index 1 $larger] { lindex $entry 0 }
}

# the stages of a path, slowest first: instance, delay from its input pin to its output pin
proc bound_stages {end} {
  set stages {}
  set last_pin ""
  set last_time 0.0
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    if {$last_pin ne "" && [get_property $pin direction] eq "output"} {
      set inst [get_cells -of_objects $pin]
      set input_inst [get_cells -quiet -of_objects $last_pin]
      if {$input_inst ne "" && [get_full_name $inst] eq [get_full_name $input_inst] \
          && ![get_property [get_lib_cells -of_objects $inst] is_sequential]} {
        lappend stages [list $inst [expr {$time - $last_time}]]
      }
    }
    set last_pin $pin
    set last_time $time
  }
  lsort -real -decreasing -index 1 $stages
}

proc coupling_bound_sizing {factor margin rounds} {
  bound_parasitics $factor
  set before [bound_worst]
  puts [format "coupling bound: worst setup slack %.1f ps with coupling x%s before sizing" $before $factor]
  set sized [dict create]
  set stuck {}
  for {set round 0} {$round < $rounds} {incr round} {
    set target ""
    foreach end [find_timing_paths -path_delay max -scenes slow -slack_max $margin -sort_by_slack \
        -group_path_count 200 -endpoint_path_count 1] {
      set endpoint [get_property $end endpoint]
      if {[get_full_name $endpoint] ni $stuck} { set target $end; break }
    }
    if {$target eq ""} break
    set endpoint [get_property $target endpoint]
    set start [get_property $target slack]
    set best ""
    set best_slack $start
    foreach stage [lrange [bound_stages $target] 0 2] {
      set inst [lindex $stage 0]
      if {[[[ord::get_db_block] findInst [get_full_name $inst]] isDoNotTouch]} continue
      set cell [get_lib_cells -of_objects $inst]
      foreach larger [lrange [bound_larger $cell] 0 2] {
        replace_cell $inst $larger
        set slack [bound_slack $endpoint]
        if {$slack > $best_slack + 0.5} { set best [list $inst $larger]; set best_slack $slack }
        replace_cell $inst $cell
      }
    }
    if {$best eq ""} {
      lappend stuck [get_full_name $endpoint]
      continue
    }
    lassign $best inst larger
    set name [get_full_name $inst]
    if {![dict exists $sized $name]} { dict set sized $name [get_name [get_lib_cells -of_objects $inst]] }
    replace_cell $inst $larger
    puts [format "coupling bound: %s %s -> %s, %s from %.1f to %.1f ps" $name \
      [dict get $sized $name] [get_name $larger] [get_full_name $endpoint] $start $best_slack]
  }
  set after [bound_worst]
  puts [format "coupling bound: worst setup slack %.1f ps with coupling x%s after sizing %d cells; %d ends could not gain" \
    $after $factor [dict size $sized] [llength $stuck]]
  return [dict keys $sized]
}
