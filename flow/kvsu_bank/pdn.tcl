# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid: rails on M1 and M2, straps on M5 and M6; the M6 straps are the
# partition's supply pins, which the top's M7 straps cross
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Channel rows beside an sram start up to 5 um from the nearest M5 strap over them, and a clock
# buffer at a row end drew its current along the thin rails, 0.8% down. Each channel edge gets a
# strap pair of its own where the regular ones leave more than 1.2 um of row. Offsets count to
# the strap's centre; the regular pairs' centres lie at 0.3 (VSS) and 0.492 um (VDD) + 5.4 n.
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core_left [expr {[[$block getCoreArea] xMin] / $units}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set row_start [expr {[$box xMax] / $units + 1.08 - $core_left}]
    set regular [expr {0.3 + 5.4 * ceil(($row_start - 0.3) / 5.4)}]
    if {$regular - $row_start <= 1.2} continue
    set vss [expr {$row_start + 0.2}]
    set vdd [expr {$vss + 0.192}]
  } else {
    set row_end [expr {[$box xMin] / $units - 1.08 - $core_left}]
    set regular [expr {0.492 + 5.4 * floor(($row_end - 0.492) / 5.4)}]
    if {$row_end - $regular <= 1.2} continue
    set vdd [expr {$row_end - 0.2}]
    set vss [expr {$vdd - 0.192}]
  }
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $vss -number_of_straps 1
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# srams: the M5 straps that cross them join their M4 rails
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -orient {R0 MY} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}
