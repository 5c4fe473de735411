set block [ord::get_db_block]
set db [ord::get_db]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $units}]
set core_bottom [expr {[$core yMin] / $units}]
set core_top [expr {[$core yMax] / $units}]
set partition [$db findMaster kvsu_bank]
set partition_width [expr {[$partition getWidth] / $units}]
set partition_height [expr {[$partition getHeight] / $units}]
set channel $::env(CHANNEL_WIDTH)

# partitions; the north ones mirrored so that their pins face the spine
set west $core_left
set east [expr {$core_left + $partition_width + $channel}]
set south $core_bottom
set north [expr {$core_top - $partition_height}]
set plan [list u_bank0 [list $west $north MX] u_bank1 [list $east $north MX] \
  u_bank2 [list $west $south R0] u_bank3 [list $east $south R0]]
# origins on the 1.728 um grid in x and the two-row grid in y keep the one abstract's pins on the
# top's tracks in all four places
set grid_x 1.728
set grid_y 0.54
dict for {name place} $plan {
  lassign $place x y orient
  if {abs($x / $grid_x - round($x / $grid_x)) > 1e-6 || abs($y / $grid_y - round($y / $grid_y)) > 1e-6} {
    error "$name at ($x, $y) is off the placement grid"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# descriptor srams, a facing pair on the spine's north side
set spine_top $north
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} { lappend srams [$inst getName] }
}
set srams [lsort -dictionary $srams]
set sram [$db findMaster fakeram_256x64]
set sram_width [expr {[$sram getWidth] / $units}]
set sram_height [expr {[$sram getHeight] / $units}]
set gap 10.8
set halo 1.08
set middle [expr {$core_left + $partition_width + $channel / 2}]
set y [expr {$spine_top - $halo - 2.16 - $sram_height}]
place_macro -macro_name [lindex $srams 0] -location [list [expr {$middle - $gap / 2 - $sram_width}] $y] -orientation MY
place_macro -macro_name [lindex $srams 1] -location [list [expr {$middle + $gap / 2}] $y] -orientation R0

# keep-outs
set keep [expr {round($halo * $units)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst -$keep -$keep $keep $keep
  }
}

# plain channels: no rows and a blockage, as a channel row has no room for taps
set channel_left [expr {round(($core_left + $partition_width) * $units)}]
set channel_right [expr {round(($core_left + $partition_width + $channel) * $units)}]
set spine_bottom_dbu [expr {round(($south + $partition_height) * $units)}]
set spine_top_dbu [expr {round($north * $units)}]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  if {$y >= $spine_bottom_dbu && $y < $spine_top_dbu} continue
  set site [$row getSite]
  set pitch [$row getSpacing]
  set count [$row getSiteCount]
  set name [$row getName]
  set orient [$row getOrient]
  set right [expr {$x + $count * $pitch}]
  odb::dbRow_destroy $row
  set west_sites [expr {($channel_left - $x) / $pitch}]
  set east_start [expr {$x + int(ceil(double($channel_right - $x) / $pitch)) * $pitch}]
  set east_sites [expr {($right - $east_start) / $pitch}]
  odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $pitch
  odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $pitch
}
foreach {bottom top} [list [expr {round($south * $units)}] $spine_bottom_dbu $spine_top_dbu [expr {round($core_top * $units)}]] {
  odb::dbBlockage_create $block $channel_left $bottom $channel_right $top
}
