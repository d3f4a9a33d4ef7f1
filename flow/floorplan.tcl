# Eldfell-CE floorplan

source flow/settings.tcl
source flow/common.tcl

# Read the synthesized netlist
read_kit
read_verilog $build/synth/synth.v
link_design $top
read_constraints $func_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the netlist
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2" $cell_area $sram_area]

# Lay out the outline of the RTL freeze, and report the utilization that this netlist gives in it
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Find the SRAMs and the pass-through stages
set srams [find_srams]
set lanes [expr {[llength $srams] / 2}]
if {$lanes < 1 || [llength $srams] != 2 * $lanes} {
  flow_error "found [llength $srams] SRAMs, expected two in each lane"
}
set sram_width [expr {double([[[lindex $srams 0 2] getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[[lindex $srams 0 2] getMaster] getHeight]) / $dbu}]
set stage_in [pass_through_flops in]
set stage_out [pass_through_flops out]
puts "floorplan: $lanes lanes, [llength $stage_in] flops in the first pass-through stage, [llength $stage_out] in the second"

# Size the pass-through strips from their flops and port buffers
# A strip row also holds a tap at each end and the halo on the SRAM side.
set buffer_master [[ord::get_db] findMaster $port_buffer]
set tap [[ord::get_db] findMaster $tap_master]
set buffer_width [expr {double([$buffer_master getWidth]) / $dbu}]
set tap_width [expr {double([$tap getWidth]) / $dbu}]
set strip_rows [expr {floor($sram_height / $row_height)}]
set strip_cells [expr {max([llength $stage_in], [llength $stage_out])}]
set strip_width [expr {$strip_cells * ($scan_flop_width + $buffer_width) / $strip_rows / $strip_density + $sram_halo_x + 2 * $tap_width}]
set strip_width [expr {max($strip_min_width, ceil($strip_width / $site_width) * $site_width)}]

# Share the rest of the width out to the lane gaps
set gap_width [expr {($core_width - 2 * $strip_width - 2 * $lanes * $sram_width) / $lanes}]
set gap_width [expr {floor($gap_width / $site_width) * $site_width}]
set strip_east [expr {$core_width - $strip_width - 2 * $lanes * $sram_width - $lanes * $gap_width}]
if {$gap_width < $gap_min_width} {
  flow_error [format "lane gaps of %.2f um are under %.2f um" $gap_width $gap_min_width]
}
puts [format "floorplan: strips %.3f and %.3f um, lane gaps %.3f um" $strip_width $strip_east $gap_width]

# Place the SRAM row flush south, residual mirrored to face east, tap facing west
set x [expr {$core_margin + $strip_width}]
set y $core_margin
foreach sram $srams {
  lassign $sram lane role inst
  if {$role eq "residual"} {
    set orientation MY
  } else {
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: lane %d %s SRAM at %.3f %.3f %s" $lane $role $x $y $orientation]
  set x [expr {$x + $sram_width}]
  if {$role eq "residual"} {
    set x [expr {$x + $gap_width}]
  }
}

# Fence the pass-through stages in their strips
set row_top [expr {$core_margin + $sram_height}]
set strip_boxes [list \
  pass_in [list $core_margin $core_margin [expr {$core_margin + $strip_width}] $row_top] $stage_in \
  pass_out [list [expr {$core_margin + $core_width - $strip_east}] $core_margin [expr {$core_margin + $core_width}] $row_top] $stage_out]
foreach {name box flops} $strip_boxes {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
  set group [odb::dbGroup_create $region $name]
  foreach flop $flops {
    $group addInst $flop
  }
  puts "floorplan: fence $name holds [llength $flops] flops"
}

# Place a row of pins evenly on the tracks of one layer
proc place_pin_row {ports side layer low high} {
  global die_width die_height pin_length
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set routing [$tech findLayer $layer]
  set width [expr {double([$routing getWidth]) / $dbu}]
  set grid [$block findTrackGrid $routing]
  if {$side in {west east}} {
    set tracks [lmap coordinate [$grid getGridY] { expr {double($coordinate) / $dbu} }]
  } else {
    set tracks [lmap coordinate [$grid getGridX] { expr {double($coordinate) / $dbu} }]
  }
  set free {}
  foreach track $tracks {
    if {$track >= $low && $track <= $high} {
      lappend free $track
    }
  }
  set count [llength $ports]
  if {$count > [llength $free]} {
    flow_error "$count pins do not fit $side between $low and $high on $layer"
  }
  set step [expr {double([llength $free]) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set track [lindex $free [expr {int(($i + 0.5) * $step)}]]
    switch $side {
      west {
        set location [list [expr {$pin_length / 2}] $track]
        set size [list $pin_length $width]
      }
      east {
        set location [list [expr {$die_width - $pin_length / 2}] $track]
        set size [list $pin_length $width]
      }
      north {
        set location [list $track [expr {$die_height - $pin_length / 2}]]
        set size [list $width $pin_length]
      }
    }
    place_pin -pin_name [lindex $ports $i] -layer $layer -location $location -pin_size $size
  }
  puts [format "floorplan: %d pins on the %s edge, %s, %.2f to %.2f um" [llength $ports] $side $layer $low $high]
}

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc port_width {name} {
  return [llength [get_ports -quiet "$name\[*\]"]]
}

# Pass-through bus on the lower west and east edges, bit for bit level
set bus_low [expr {$core_margin + $pin_end_clearance}]
set bus_high [expr {$row_top - $pin_end_clearance}]
place_pin_row [concat pt_in_valid [bus_bits pt_in_data [port_width pt_in_data]]] west $pin_layer_bus $bus_low $bus_high
place_pin_row [concat pt_out_valid [bus_bits pt_out_data [port_width pt_out_data]]] east $pin_layer_bus $bus_low $bus_high

# Pilot stream on the upper west edge, estimates on the upper east edge
set side_low [expr {$row_top + $pin_end_clearance}]
set side_high [expr {$core_margin + $core_height - $pin_end_clearance}]
set pilot_ports [concat pilot_valid pilot_ready pilot_last [bus_bits pilot_chunk 5] pilot_bank [bus_bits pilot_tag 4] \
  [bus_bits pilot_data [port_width pilot_data]]]
set estimate_ports [concat est_valid est_ready est_last est_error [bus_bits est_chunk 5] [bus_bits est_tag 4] \
  [bus_bits est_lane 3] [bus_bits est_n 6] est_identity est_comb [bus_bits est_data 128]]
place_pin_row $pilot_ports west $pin_layer_side $side_low $side_high
place_pin_row $estimate_ports east $pin_layer_side $side_low $side_high

# APB, clocks, resets and scan on the north edge, west to east
set north_ports [concat apb_sel apb_enable apb_write [bus_bits apb_addr 12] [bus_bits apb_wdata 32] \
  [bus_bits apb_rdata 32] apb_ready apb_slverr apb_rst_n apb_clk]
set north_west [expr {$core_margin + 0.15 * $core_width}]
set north_middle [expr {$core_margin + 0.45 * $core_width}]
place_pin_row $north_ports north $pin_layer_north $north_west $north_middle
place_pin_row {clk} north $pin_layer_north [expr {$core_margin + 0.49 * $core_width}] [expr {$core_margin + 0.51 * $core_width}]
place_pin_row {rst_n} north $pin_layer_north [expr {$core_margin + 0.52 * $core_width}] [expr {$core_margin + 0.54 * $core_width}]
place_pin_row [concat scan_en [bus_bits scan_in 8] [bus_bits scan_out 8]] north $pin_layer_north \
  [expr {$core_margin + 0.6 * $core_width}] [expr {$core_margin + 0.8 * $core_width}]

# Check that every port has its pin
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  flow_error "ports without a pin: [lrange $unplaced 0 20]"
}

save_stage 2_1_floorplan
