read_db $::env(REPAIRED_DB)
set block [ord::get_db_block]

# fill masters that the release placed, decaps among them
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    dict set fillers [$master getName] [$master getWidth]
  }
}
if {[dict size $fillers] == 0} {
  error "the database holds no fill cells to take as a model"
}
set before [llength [$block getInsts]]
filler_placement [dict keys [lsort -stride 2 -index 1 -integer -decreasing $fillers]]
check_placement
puts "fill: [expr {[llength [$block getInsts]] - $before}] fill cells placed"
write_db $::env(FILLED_DB)
