# Eldfell-CE status loop ECO, fill and final checks

source flow/settings.tcl
source flow/common.tcl
source flow/stages.tcl
set shift_sdc $::env(ECO_SHIFT_SDC)
open_corners $::env(STAGE_INPUT) 1

# Fill the gaps that the ECO left with decap and filler cells
set fill_masters {}
foreach threshold {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$threshold
  }
}
filler_placement $fill_masters
connect_supplies
check_placement
check_supplies
save_stage 7_2_fill

# Check the routed design
file mkdir $build/reports
lassign [count_route_faults $build/reports/6_final_drc.rpt] markers faults
puts "final: $markers router violations, $faults wiring faults"
if {$markers || $faults} {
  flow_error "the routed layout has $markers router violations and $faults wiring faults"
}
check_macros
set open_ports [unbuffered_ports]
if {[llength $open_ports]} {
  flow_error "ports meet logic without a buffer: [lmap bterm [lrange $open_ports 0 9] { $bterm getName }]"
}
puts "final: every port has its buffer"

# Write the final database, DEF and netlist ahead of extraction
save_stage 6_final
write_verilog -remove_cells [list $tap_master {*}$fill_masters] $build/6_final.v

# Time the extracted layout in both modes at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
report_figures 6_final
report_paths 6_final
