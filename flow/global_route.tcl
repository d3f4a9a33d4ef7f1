# Eldfell-CE global route

source flow/settings.tcl
source flow/common.tcl
source flow/stages.tcl
open_corners $::env(STAGE_INPUT) 1

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the lane gaps of the SRAM row
set srams [lsort -integer -index 0 [lmap sram [find_srams] {
  set box [[lindex $sram 2] getBBox]
  list [$box xMin] [$box xMax] [$box yMax]
}]]
set row_top [expr {double([lindex $srams 0 2]) / $dbu}]
set gaps {}
for {set i 1} {$i < [llength $srams]} {incr i} {
  set west [expr {double([lindex $srams [expr {$i - 1}] 1]) / $dbu}]
  set east [expr {double([lindex $srams $i 0]) / $dbu}]
  if {$east - $west > 2 * $sram_halo_x} {
    lappend gaps [list [expr {$west + $sram_halo_x}] [expr {$east - $sram_halo_x}]]
  }
}

# Trace each pass-through bit from its first stage to its second
# Placement buffered these nets through the lane logic north of the SRAM row.
# Their repeaters are rebuilt in the lane gaps, level with the bit, so that the
# bus runs straight east over the SRAMs.
set first_group [$block findGroup pass_in]
set second_group [$block findGroup pass_out]
set bits {}
foreach first [$first_group getInsts] {
  if {![[$first getMaster] isSequential]} continue
  set second ""
  set inverted 0
  set queue [list [list [[$first findITerm QN] getNet] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_buffer $load]} {
        set odd [is_inverter $load]
        lappend queue [list [[$load findITerm Y] getNet] [expr {$parity ^ $odd}]]
      } elseif {[[$iterm getMTerm] getName] eq "D" && [$load getGroup] ne "NULL" && [[$load getGroup] getName] eq "pass_out"} {
        if {$second ne ""} {
          flow_error "[$first getName] reaches two second stages"
        }
        set second $load
        set inverted $parity
      }
    }
  }
  if {$second eq ""} {
    flow_error "[$first getName] reaches no second stage"
  }
  lappend bits [list $first $second $inverted]
}

# Cut the second stages off the old repeaters, and remove those left idle
# A repeater that also feeds a scan input stays for that load.
foreach bit $bits {
  [[lindex $bit 1] findITerm D] disconnect
}
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![is_buffer $inst]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set again 1
  }
}

# Choose the fewest lane gaps that leave no stretch of M6 over repeater_spacing
# The first stage drives the first stretch itself, since its strip has no
# room for a driver beside the port buffers and hold buffers.
set repeater_spacing 130.0
set west_x [lindex [centre [lindex $bits 0 0]] 0]
set east_x [lindex [centre [lindex $bits 0 1]] 0]
proc longest_stretch {west east gaps} {
  set points [concat $west [lmap gap $gaps { expr {([lindex $gap 0] + [lindex $gap 1]) / 2} }] $east]
  set longest 0
  for {set i 1} {$i < [llength $points]} {incr i} {
    set longest [expr {max($longest, [lindex $points $i] - [lindex $points [expr {$i - 1}]])}]
  }
  return $longest
}
proc choices {gaps count} {
  if {$count == 0} {
    return [list {}]
  }
  set found {}
  for {set i 0} {$i <= [llength $gaps] - $count} {incr i} {
    foreach rest [choices [lrange $gaps [expr {$i + 1}] end] [expr {$count - 1}]] {
      lappend found [concat [list [lindex $gaps $i]] $rest]
    }
  }
  return $found
}
set chosen ""
for {set count 1} {$count <= [llength $gaps] && $chosen eq ""} {incr count} {
  set best_length 1e9
  foreach choice [choices $gaps $count] {
    set length [longest_stretch $west_x $east_x $choice]
    if {$length < $best_length} {
      set best_length $length
      set best $choice
    }
  }
  if {$best_length <= $repeater_spacing || $count == [llength $gaps]} {
    set chosen $best
  }
}

# Place a repeater in each chosen gap, level with the bit
# The first repeater inverts where the old path did. The repeaters of
# neighbouring bits stand in different columns of the gap to spread their
# pin stacks.
set repeater [$db findMaster BUFx3_ASAP7_75t_R]
set inverter [$db findMaster INVx3_ASAP7_75t_R]
set columns 8
set index 0
set added 0
foreach keyed [lsort -real -index 0 [lmap bit $bits { list [lindex [centre [lindex $bit 0]] 1] $bit }]] {
  set bit [lindex $keyed 1]
  lassign $bit first second inverted
  lassign [centre $first] x0 y0
  lassign [centre $second] x1 y1
  set y [expr {min(($y0 + $y1) / 2, $row_top - 1.0)}]
  set net [[$first findITerm QN] getNet]
  $net rename "pass_bus_${index}_0"
  set stage 1
  foreach gap $chosen {
    lassign $gap low high
    set x [expr {$low + ($high - $low) * (($index % $columns) + 0.5) / $columns}]
    set master [expr {$stage == 1 && $inverted ? $inverter : $repeater}]
    set cell [odb::dbInst_create $block $master "pass_bus_repeater_${index}_$stage"]
    $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block "pass_bus_${index}_$stage"]
    [$cell findITerm Y] connect $net
    incr stage
    incr added
  }
  [$second findITerm D] connect $net
  incr index
}
puts [format "route: %d pass-through bits, %d old repeaters out, %d new in, gaps at %s um" $index $removed $added \
  [join [lmap gap $chosen { format %.1f [expr {([lindex $gap 0] + [lindex $gap 1]) / 2}] }] ", "]]

# Keep every buffer and inverter between a strip's ports and its flops inside the strip
# Placement left the inverters behind the second stages outside its fence, by
# the facing SRAM, so each output bit crossed that SRAM twice on the upper
# layers beside the bus.
proc buffers_behind {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $load] && $load ni $found} {
        lappend found $load
        lappend queue [[output_iterm $load] getNet]
      }
    }
  }
  return $found
}
set moved 0
foreach bit $bits {
  set second [lindex $bit 1]
  foreach cell [buffers_behind [[$second findITerm QN] getNet]] {
    if {[$cell getGroup] ne "NULL"} continue
    $second_group addInst $cell
    $cell setLocation {*}[$second getLocation]
    incr moved
  }
}
foreach port [get_ports {pt_in_valid pt_in_data[*]}] {
  set first_cells [buffers_behind [[sta::sta_to_db_port $port] getNet]]
  foreach cell $first_cells {
    if {[$cell getGroup] ne "NULL"} continue
    $first_group addInst $cell
    incr moved
  }
}
puts "route: $moved strip buffers and inverters brought into their strips"

# Legalize
connect_supplies
detailed_placement
check_placement
check_supplies

# Route on M2 to M7 with the bus held to its layer
keep_bus_layer
file mkdir $build/reports
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose

# Repair on the global routes and route the changes again
estimate_parasitics -global_routing
report_figures 5_1_route
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
connect_supplies
global_route -end_incremental

# Route everything once more for the final overflow and congestion figures
global_route -congestion_report_file $build/reports/5_1_congestion_final.rpt -verbose
estimate_parasitics -global_routing

# Pad hold again where the new routes took it below zero in any scene
set hold_missed 0
foreach scene {slow fast shift_slow shift_fast} {
  if {[worst_slack -min -corner $scene] < 0} {
    set hold_missed 1
  }
}
if {$hold_missed} {
  global_route -start_incremental
  repair_timing -hold -hold_margin 5
  detailed_placement
  connect_supplies
  global_route -end_incremental
  estimate_parasitics -global_routing
}
check_supplies
report_figures 5_1_grt
report_paths 5_1_grt
report_wire_length -summary -global_route
write_guides $build/5_1_grt.guide
save_stage 5_1_grt
