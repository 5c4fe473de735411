set db [ord::get_db]
set units [expr {double([[$db getTech] getDbUnitsPerMicron])}]
set partition [$db findMaster kvsu_bank]
set partition_width [expr {[$partition getWidth] / $units}]
set partition_height [expr {[$partition getHeight] / $units}]

# the spine grows where the outline would be too wide for its height
set grid_y 0.54
set margin_x 1.728
set margin_y 2.16
set core_width [expr {2 * $partition_width + $::env(CHANNEL_WIDTH) + $::env(EAST_COLUMN_WIDTH)}]
set die_width [expr {$core_width + 2 * $margin_x}]
set spine [expr {max($::env(SPINE_HEIGHT_MIN), $die_width / $::env(OUTLINE_RATIO_MAX) - 2 * $partition_height - 2 * $margin_y)}]
set spine [expr {ceil($spine / $grid_y - 1e-6) * $grid_y}]
set die_height [expr {2 * $partition_height + $spine + 2 * $margin_y}]

set ratio [expr {$die_width / $die_height}]
if {$ratio < $::env(OUTLINE_RATIO_MIN)} {
  error [format "outline %.3f x %.3f um is only %.3f times as wide as high" $die_width $die_height $ratio]
}

set ::env(SPINE_HEIGHT) $spine
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
puts [format "top size: partition %.3f x %.3f um, spine %.2f um, die %s, west-east %.3f of the height" \
  $partition_width $partition_height $spine $::env(DIE_AREA) $ratio]
