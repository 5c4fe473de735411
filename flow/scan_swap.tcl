set block [ord::get_db_block]
set db [ord::get_db]
set exclude $::env(SCAN_EXCLUDE)

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# SI stays open until the chains are stitched after global placement
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $plain -> drive flavor]} continue
  set name [$inst getName]
  if {$exclude ne "" && [regexp $exclude $name]} {
    incr kept
    continue
  }

  set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan eq "NULL"} {
    error "no scan flop for $plain"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $scan_enable
  $flop setDoNotTouch $dont_touch
  incr swapped
}
puts "scan swap: $swapped flops to SDFH, $kept kept plain"
