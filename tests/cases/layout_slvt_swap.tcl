# swaps every cell of the partition that has an SLVT twin to it, far past the 32% share
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin]} continue
  set master [$db findMaster $twin]
  if {$master ne "NULL"} { $inst swapMaster $master }
}
write_def $::env(BROKEN)
