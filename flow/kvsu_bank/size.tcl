set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# synthesized cells and srams
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / ($units * $units)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_width [expr {[$master getWidth] / $units}]
    set macro_height [expr {[$master getHeight] / $units}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# width from the sram row, height from a logic band that gives the target utilization
set halo $::env(MACRO_ROWS_HALO_Y)
set channel $::env(CHANNEL_WIDTH)
set core_width [expr {$macro_count * $macro_width + $macro_count / 2 * $channel}]
set free_area [expr {$cell_area / $::env(CORE_UTILIZATION_TARGET)}]
set channel_area [expr {$macro_count / 2 * $channel * ($macro_height + $halo)}]
set band [expr {max($::env(BAND_HEIGHT_MIN), ($free_area - $channel_area) / $core_width)}]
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
puts [format "partition size: cells %.1f um2, srams %.1f um2, band %.2f um, die %s, utilization %.1f%%" \
  $cell_area $macro_area $band $::env(DIE_AREA) [expr {100 * $cell_area / ($core_area - $macro_area)}]]
