read_db $::env(ODB)
write_def $::env(DEF)
if {$::env(NETLIST) ne ""} {
  write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
}
