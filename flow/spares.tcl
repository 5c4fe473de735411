set ::block [ord::get_db_block]
set ::db [ord::get_db]
set block $::block
set units [expr {double([$block getDbUnitsPerMicron])}]
set ::pitch [expr {round($::env(SPARE_PITCH) * $units)}]
set pitch $::pitch
set core [$block getCoreArea]
set ::core_x [$core xMin]
set ::core_y [$core yMin]
set core_x $::core_x
set core_y $::core_y

proc spare_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cell $name is not in the libraries"
  }
  return $master
}

# spare kinds: name and count in every cluster, and the count added where the logic is dense
set unit_kinds {}
foreach entry $::env(SPARE_CLUSTER) {
  lassign [split $entry :] name count
  dict set unit_kinds [spare_master $name] $count
}
set dense_kinds {}
foreach entry $::env(SPARE_DENSE_EXTRA) {
  lassign [split $entry :] name count
  dict set dense_kinds [spare_master $name] $count
}
set ::tie_low [spare_master $::env(SPARE_TIE_LOW)]
set tie_high [spare_master $::env(SPARE_TIE_HIGH)]

# standard cells by tile of the grid
set ::columns [expr {([$core xMax] - $core_x + $pitch - 1) / $pitch}]
set ::rows [expr {([$core yMax] - $core_y + $pitch - 1) / $pitch}]
set columns $::columns
set rows $::rows
proc tile_of {x y} {
  upvar #0 core_x core_x core_y core_y pitch pitch columns columns rows rows
  set column [expr {min($columns - 1, max(0, ($x - $core_x) / $pitch))}]
  set row [expr {min($rows - 1, max(0, ($y - $core_y) / $pitch))}]
  return $column,$row
}
array set tile_cells {}
set ::blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend ::blocks [$inst getBBox]
    continue
  }
  if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend tile_cells([tile_of $x $y]) [list $x $y [$inst getName]]
}

# Tiles with free rows and no cells yet get a cluster too, at the centre of their free rows, as
# placement repair later puts buffers there.
set ::row_boxes [lmap row [$block getRows] { $row getBBox }]
proc free_point {x y} {
  set in_row 0
  foreach box $::row_boxes {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      set in_row 1
      break
    }
  }
  if {!$in_row} { return 0 }
  foreach box $::blocks {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return 0 }
  }
  return 1
}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    if {[info exists tile_cells($column,$row)]} continue
    set points {}
    foreach fx {0.1 0.3 0.5 0.7 0.9} {
      foreach fy {0.1 0.3 0.5 0.7 0.9} {
        set x [expr {round($core_x + ($column + $fx) * $pitch)}]
        set y [expr {round($core_y + ($row + $fy) * $pitch)}]
        if {$x < [$core xMax] && $y < [$core yMax] && [free_point $x $y]} { lappend points [list $x $y ""] }
      }
    }
    if {[llength $points] >= 5} {
      set free_tiles($column,$row) $points
    }
  }
}
set tiles [lsort -dictionary [concat [array names tile_cells] [array names free_tiles]]]
set counts [lsort -integer [lmap tile [array names tile_cells] { llength $tile_cells($tile) }]]
set median [lindex $counts [expr {[llength $counts] / 2}]]
set dense_limit [expr {$::env(SPARE_DENSE_RATIO) * $median}]

# tie cells hold the spare inputs low, a few inputs each; a tie-high cell in each cluster waits
# for a change that needs a constant one
proc tie_cell {cluster master index} {
  set inst [odb::dbInst_create $::block $master "${cluster}_[string map {_ASAP7_75t_L ""} [$master getName]]_$index"]
  lappend ::spare_insts $inst
  return $inst
}

proc tie_net {cluster} {
  upvar #0 spare_tie_state tie_state
  if {![info exists tie_state($cluster)] || [lindex $tie_state($cluster) 1] >= $::env(SPARE_TIE_FANOUT)} {
    set index [expr {[info exists tie_state($cluster)] ? [lindex $tie_state($cluster) 2] + 1 : 0}]
    set inst [tie_cell $cluster $::tie_low $index]
    set net [odb::dbNet_create $::block "${cluster}_tie_low_$index"]
    [$inst findITerm L] connect $net
    lappend ::spare_nets $net
    set tie_state($cluster) [list $net 0 $index]
  }
  lassign $tie_state($cluster) net used index
  set tie_state($cluster) [list $net [expr {$used + 1}] $index]
  return $net
}

# one cluster in each tile that holds logic, at the centre of its cells; dense tiles get more
set ::spare_insts {}
set ::spare_nets {}
set clusters 0
set dense 0
foreach tile $tiles {
  lassign [split $tile ,] column row
  set cells [expr {[info exists tile_cells($tile)] ? $tile_cells($tile) : $free_tiles($tile)}]
  set x [expr {round([tcl::mathop::+ {*}[lmap cell $cells { lindex $cell 0 }]] / double([llength $cells]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap cell $cells { lindex $cell 1 }]] / double([llength $cells]))}]
  set cluster "spare_${column}_${row}"
  set kinds $unit_kinds
  if {[info exists tile_cells($tile)] && [llength $cells] >= $dense_limit} {
    dict for {master count} $dense_kinds {
      dict incr kinds $master $count
    }
    incr dense
  }

  dict for {master count} $kinds {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master "${cluster}_[string map {_ASAP7_75t_L ""} [$master getName]]_$index"]
      foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        $term connect [tie_net $cluster]
      }
      lappend ::spare_insts $inst
    }
  }
  tie_cell $cluster $tie_high 0

  # the cluster in two rows about its centre, for the legalizer to settle
  set members [lsearch -all -inline -glob [lmap inst $::spare_insts { $inst getName }] "${cluster}_*"]
  set width [tcl::mathop::+ {*}[lmap name $members { [[$block findInst $name] getMaster] getWidth }]]
  set height [[[$block findInst [lindex $members 0]] getMaster] getHeight]
  set left [expr {$x - $width / 4}]
  set offset 0
  set row_y [expr {$y - $height}]
  foreach name $members {
    set inst [$block findInst $name]
    if {$offset > $width / 2 && $row_y < $y} {
      set offset 0
      set row_y $y
    }
    $inst setLocation [expr {$left + $offset}] $row_y
    $inst setPlacementStatus PLACED
    incr offset [[$inst getMaster] getWidth]
  }
  incr clusters
}
# the supply pins of the new cells, by the grid's connection rules
global_connect

# kept from every repair and sizing step
foreach object [concat $::spare_insts $::spare_nets] {
  $object setDoNotTouch 1
}
puts "spares: [llength $::spare_insts] cells in $clusters clusters on a grid of $::env(SPARE_PITCH) um, [array size free_tiles] in tiles without cells yet, $dense (at least $dense_limit cells, $::env(SPARE_DENSE_RATIO) times the median tile)"
