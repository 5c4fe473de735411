# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid in the spine and the east column, under an M7 to M9 mesh that spans the die
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps cross the partitions' M6 supply straps every 5.4 um, as the partitions' own analysis
# feeds those straps along their length; at 21.6 um the top's drop at a partition was 5.7%
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 5.4 -offset 2.0

# The bump sites of the integration notes sit between two straps of their net, which puts the
# VDD straps' centres at 2.16 + 8.64 n um and the VSS ones at 6.48 + 8.64 n um, in x on M9 and in y
# on M8. Offsets count from the core's corner (1.728, 2.16) to the centre of the first VSS strap.
add_pdn_stripe -grid core -layer M8 -width 1.728 -spacing [expr {$::env(MESH_M8_PITCH) / 2 - 1.728}] \
  -pitch $::env(MESH_M8_PITCH) -offset 4.32 -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width 1.728 -spacing 2.592 -pitch 8.64 -offset 4.752 -starts_with GROUND
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the deck wants the V6 and V8 cuts further apart than the grid's default arrays
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 supply pins join the M7 straps that cross them
define_pdn_grid -name partition -voltage_domains CORE -macro -cells kvsu_bank -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# descriptor srams: the M5 straps that cross them join their M4 rails
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -orient {R0 MY} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}
