set db [ord::get_db]
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# synthesized cells, each plain flop counted as the scan flop that replaces it, and srams
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / ($units * $units)}]
    set macro_width [expr {[$master getWidth] / $units}]
    set macro_height [expr {[$master getHeight] / $units}]
    incr macro_count
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$scan ne "NULL"} { set master $scan }
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / ($units * $units)}]
}

# the placed design, as sign-off counts it: cells after placement repair, taps and srams over the core
set placed_area [expr {$cell_area * $::env(PLACED_AREA_GROWTH) + $macro_area}]
set core_target [expr {$placed_area / ($::env(CORE_UTILIZATION_TARGET) - $::env(TAP_AREA_SHARE))}]

# width from the sram row, height from the target, with the logic band at least its minimum
set halo $::env(MACRO_ROWS_HALO_Y)
set channel $::env(CHANNEL_WIDTH)
set core_width [expr {$macro_count * $macro_width + $macro_count / 2 * $channel}]
set band [expr {max($::env(BAND_HEIGHT_MIN), $core_target / $core_width - $macro_height - $halo)}]
set core_height [expr {$macro_height + $halo + $band}]

# die edges lie on the 1.728 um grid in x and the two-row grid in y, so the abstract lands on
# the top's tracks in every placement; the core keeps one grid step in x and eight rows in y
set grid_x 1.728
set grid_y 0.54
set margin_x 1.728
set margin_y 2.16
set die_width [expr {ceil(($core_width + 2 * $margin_x) / $grid_x - 1e-6) * $grid_x}]
set die_height [expr {ceil(($core_height + 2 * $margin_y) / $grid_y - 1e-6) * $grid_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

set core_area [expr {($die_width - 2 * $margin_x) * ($die_height - 2 * $margin_y)}]
puts [format "partition size: scan cells %.1f um2, srams %.1f um2, band %.2f um, die %s, placed utilization %.1f%% (estimate)" \
  $cell_area $macro_area $band $::env(DIE_AREA) \
  [expr {100 * ($placed_area / $core_area + $::env(TAP_AREA_SHARE))}]]
