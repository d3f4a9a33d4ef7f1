# Eldfell-CE routed repair

source flow/settings.tcl
source flow/common.tcl
source flow/stages.tcl
open_corners $::env(STAGE_INPUT) 1
keep_bus_layer
set block [ord::get_db_block]
file mkdir $build/reports

# Count what the router left
lassign [count_route_faults $build/reports/5_4_eco_start.rpt] markers faults
puts "eco: $markers router violations, $faults wiring faults at the start"

# Time the routed layout on extracted wires
extract_and_read 5_4_before
set before [report_figures 5_4_before]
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
  save_stage 5_4_eco
  exit
}

# Note every cell and net before the repair
lassign [note_layout] cells_before pins_before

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

# Legalize the new and resized cells, and take the wires off their nets, the
# nets whose pins changed, and those that the router marked
legalize_changes $cells_before
set touched [touched_nets $cells_before $pins_before]
lappend touched {*}[marked_nets $build/reports/5_4_eco_start.rpt]
take_wires_off [lsort -unique $touched]
puts "eco: [llength [lsort -unique $touched]] nets routed again"
global_route -end_incremental

lassign [route_changes eco 5_4_eco] markers faults
check_supplies

# Time the repaired layout
save_stage 5_4_eco
extract_and_read 5_4_after
report_figures 5_4_after
report_paths 5_4_after
