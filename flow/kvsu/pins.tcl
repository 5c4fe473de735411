set block [ord::get_db_block]
set db [ord::get_db]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set partition [$db findMaster kvsu_bank]
set partition_width [expr {[$partition getWidth] / $units}]
set partition_height [expr {[$partition getHeight] / $units}]
set die_left [expr {[$die xMin] / $units}]
set die_right [expr {[$die xMax] / $units}]
set die_bottom [expr {[$die yMin] / $units}]
set die_top [expr {[$die yMax] / $units}]
set spine_bottom [expr {[$core yMin] / $units + $partition_height}]
set spine_top [expr {[$core yMax] / $units - $partition_height}]
set channel_left [expr {[$core xMin] / $units + $partition_width}]
set channel_right [expr {$channel_left + $::env(CHANNEL_WIDTH)}]

# bits of a bus, lowest first
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

# pins spread evenly over a stretch of an edge, alternately on two layers
proc spread {names edge at from to layers} {
  set count [llength $names]
  set pitch [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $pitch}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    if {$edge in {west east}} {
      set location [list $at $along]
    } else {
      set location [list $along $at]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# west: appends and commands on the spine's end
set corner 2.0
set west [concat app_valid [bus app_data 256] cmd_valid [bus cmd_data 16]]
spread [lreverse $west] west $die_left [expr {$spine_bottom + $corner}] [expr {$spine_top - $corner}] {M4 M6}

# east: slice 0 in the north half, slice 1 in the south half, each valid ahead of its data
set middle [expr {($die_bottom + $die_top) / 2}]
set north_half [concat st_key0_valid [bus st_key0_data 256] st_val0_valid [bus st_val0_data 256]]
set south_half [concat st_key1_valid [bus st_key1_data 256] st_val1_valid [bus st_val1_data 256]]
spread [lreverse $north_half] east $die_right [expr {$middle + $corner}] [expr {$die_top - $corner}] {M4 M6}
spread [lreverse $south_half] east $die_right [expr {$die_bottom + $corner}] [expr {$middle - $corner}] {M4 M6}

# north, over the channel: clocks, resets, the AXI slave and the interrupt
set north [concat clk rst_n axi_clk axi_rst_n \
  s_axi_awvalid s_axi_awready [bus s_axi_awaddr 16] [bus s_axi_awprot 3] \
  s_axi_wvalid s_axi_wready [bus s_axi_wdata 32] [bus s_axi_wstrb 4] \
  s_axi_bvalid s_axi_bready [bus s_axi_bresp 2] \
  s_axi_arvalid s_axi_arready [bus s_axi_araddr 16] [bus s_axi_arprot 3] \
  s_axi_rvalid s_axi_rready [bus s_axi_rdata 32] [bus s_axi_rresp 2] irq]
set edge_margin 0.5
spread $north north $die_top [expr {$channel_left + $edge_margin}] [expr {$channel_right - $edge_margin}] {M5 M7}

# south, under the channel: scan
set south [concat scan_en [bus scan_in 40] [bus scan_out 40]]
spread $south south $die_bottom [expr {$channel_left + $edge_margin}] [expr {$channel_right - $edge_margin}] {M5 M7}

# every port has its place
set placed [concat $west $north_half $south_half $north $south]
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed} { error "port [$bterm getName] has no pin place" }
}
puts "placed [llength $placed] pins"
