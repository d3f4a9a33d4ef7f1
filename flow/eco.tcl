# Eldfell-CE routed repair

source flow/settings.tcl
source flow/common.tcl
source flow/stages.tcl
open_corners $::env(STAGE_INPUT) 1
keep_bus_layer
set block [ord::get_db_block]
file mkdir $build/reports

proc extract_and_read {name} {
  global build platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$name.spef
  read_spef $build/$name.spef
}

# The nets that a report of the router names
proc marked_nets {report} {
  set block [ord::get_db_block]
  set channel [open $report]
  set text [read $channel]
  close $channel
  set nets [dict create]
  foreach {match name} [regexp -all -inline -line {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets $name $net
    }
  }
  return [dict values $nets]
}

proc take_wires_off {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Count what the router left
lassign [count_route_faults $build/reports/5_3_eco_start.rpt] markers faults
puts "eco: $markers router violations, $faults wiring faults at the start"

# Time the routed layout on extracted wires
extract_and_read 5_3_before
set before [report_figures 5_3_before]
tee -variable limits -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set repair_limits [expr {[string length [string trim $limits]] > 0}]
set repair_setup 0
set repair_hold 0
# Decide on the timer's own slack, not on the figures rounded to 0.1 ps
foreach scene {slow fast shift_slow shift_fast} {
  if {[worst_slack -max -corner $scene] < 0} {
    set repair_setup 1
  }
  if {[worst_slack -min -corner $scene] < 0} {
    set repair_hold 1
  }
}
if {!$repair_limits && !$repair_setup && !$repair_hold && !$markers && !$faults} {
  puts "eco: nothing to repair"
  save_stage 5_3_eco
  exit
}

# Note every cell's master and place, and every net's pins
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}

# Repair only what misses on the extracted wires
# Hold that is met gets no further padding, which cost 866 buffers for one
# end 0.1 ps short on the three-lane layout.
global_route -start_incremental
if {$repair_limits} {
  repair_design
}
if {$repair_setup} {
  repair_timing -setup -setup_margin 0
}
if {$repair_hold} {
  repair_missed_hold 0
}

# Legalize the new and resized cells around the locked others
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
connect_supplies
check_placement

# Take the wires off the nets of new, resized or moved cells, the nets whose
# pins changed, and those that the router marked
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]])} {
    dict set touched $name $net
  }
}
foreach net [marked_nets $build/reports/5_3_eco_start.rpt] {
  dict set touched [$net getName] $net
}
take_wires_off [dict values $touched]
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

# Route the changes, with new seeds while markers stay
# The router's choices are fixed by its seed, so a marker that it cannot open
# comes back in the same place unless the seed changes.
set_thread_count 8
for {set seed 0} {$seed < 4} {incr seed} {
  detailed_route -or_seed $seed -output_drc $build/reports/5_3_eco_drc.rpt -verbose 1
  lassign [count_route_faults $build/reports/5_3_eco_check.rpt] markers faults
  puts "eco: $markers violations, $faults wiring faults after routing with seed $seed"
  if {!$markers || $seed == 3} break
  take_wires_off [marked_nets $build/reports/5_3_eco_check.rpt]
}
check_supplies

# Time the repaired layout
save_stage 5_3_eco
extract_and_read 5_3_after
report_figures 5_3_after
report_paths 5_3_after
