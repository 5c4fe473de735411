source $::env(ECO_SCRIPTS)/signatures.tcl

read_db $::env(START_DB)
set block [ord::get_db_block]

set plan {}
set in [open $::env(PLAN)]
foreach line [split [read $in] "\n"] {
  if {$line ne ""} { lappend plan $line }
}
close $in

proc net_of {kind name} {
  set net [expr {$kind eq "routed" ? [eco::find_net $::block $name] : [$::block findNet $name]}]
  if {$net eq "NULL"} {
    error "no net $name for the patch"
  }
  return $net
}

set touched {}
proc touch {net} {
  if {$net ne "NULL"} {
    lappend ::touched [$net getName]
  }
}

# the tie nets are kept from edits, and are freed while the patch moves their pins
set in [open $::env(REROUTED)]
set planned [lsort -unique [lsearch -all -inline -not [split [read $in] "\n"] ""]]
close $in
set kept_nets {}
foreach name $planned {
  set net [eco::find_net $block $name]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend kept_nets $net
  }
}

# pins of the nets before the patch, by net
proc pins_of {net} {
  set result {}
  foreach iterm [$net getITerms] {
    lappend result [list [$iterm getInst] [[$iterm getMTerm] getName]]
  }
  return $result
}
set before {}
foreach name $planned {
  set net [eco::find_net $block $name]
  if {$net ne "NULL"} {
    dict set before $name [pins_of $net]
  }
}

# A metal-only change takes spares and nets and nothing else.
set spares {}
foreach action $plan {
  switch [lindex $action 0] {
    changed {}
    spare {
      lassign $action - name master
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![string match spare_* $name] || [[$inst getMaster] getName] ne $master} {
        error "$name is not a spare $master of the database"
      }
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          touch [$iterm getNet]
          $iterm disconnect
        }
      }
      lappend spares $inst
    }
    net {
      odb::dbNet_create $block [lindex $action 1]
    }
    connect - rewire {}
    default {
      puts "FAIL eco patch: the plan asks to [lindex $action 0] [lindex $action 1], which a metal-only change does not do"
      exit 1
    }
  }
}

foreach action $plan {
  switch [lindex $action 0] {
    connect {
      lassign $action - name pin kind net_name
      set net [net_of $kind $net_name]
      [[$block findInst $name] findITerm $pin] connect $net
      touch $net
    }
    rewire {
      lassign $action - name pin kind net_name
      set iterm [[eco::find_inst $block $name] findITerm $pin]
      touch [$iterm getNet]
      $iterm disconnect
      set net [net_of $kind $net_name]
      $iterm connect $net
      touch $net
    }
  }
}
foreach object [concat $spares $kept_nets] {
  $object setDoNotTouch 1
}

# the nets whose pins changed must be those that the plan routes again
set touched [lsort -unique [lmap name $touched { string map {\\ {}} $name }]]
if {$touched ne $planned} {
  puts "FAIL eco patch: the nets whose pins changed differ from the plan's: [llength $touched] against [llength $planned]"
  exit 1
}
set out [open $::env(TOUCHED_NETS) w]
puts $out [join $touched \n]
close $out

# each touched net's pins, kept, removed or added, with their boxes, for the router
set out [open $::env(TOUCHED_PINS) w]
foreach name $touched {
  set net [eco::find_net $block $name]
  set now [pins_of $net]
  set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
  foreach entry [lsort -unique [concat $old $now]] {
    lassign $entry inst pin
    set iterm [$inst findITerm $pin]
    set box [$iterm getBBox]
    set state [expr {$entry in $old ? ($entry in $now ? "kept" : "removed") : "added"}]
    puts $out [list $name $state [$inst getName] $pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
close $out
puts "patch: [llength $spares] spares taken, [llength $touched] nets with changed pins, no cell added, removed or moved"
write_db $::env(PATCHED_DB)
