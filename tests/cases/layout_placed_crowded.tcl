# adds buffers to the placed partition worth five points of its core, past the 52% target's tolerance
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
if {$master eq "NULL"} { error "no BUFx24_ASAP7_75t_R in the LEFs read" }
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $units * [$core dy] / $units}]
set size [expr {[$master getWidth] / $units * [$master getHeight] / $units}]
set count [expr {int(ceil(0.05 * $core_area / $size))}]
for {set index 0} {$index < $count} {incr index} {
  set inst [odb::dbInst_create $block $master crowding_buffer_$index]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
puts "added $count buffers"
write_def $::env(BROKEN)
