# Eldfell-CE lane path groups

source flow/settings.tcl
source flow/common.tcl
set stage $::env(REPORT_STAGE)
open_stage $stage
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}

# Count the lanes by their tap-word registers, which take the name drain_data
set lanes 0
while {[llength [get_cells -quiet "*g_lane\\\[$lanes\\\].u_lane.drain_data*"]]} {
  incr lanes
}
if {$lanes == 0} {
  flow_error "no lane tap-word registers found"
}
set est_out [get_cells -quiet -hierarchical *u_est_out.*]
set sequencer [get_cells -quiet -hierarchical *u_seq_ctrl.*]
if {![llength $est_out] || ![llength $sequencer]} {
  flow_error "est_out or the sequencer has no cells"
}

# Group the long wires of each lane
# Tap reads run from a lane's tap word to est_out, drain reads from est_out
# back into the lane, and enables from the sequencer into the lane.
for {set lane 0} {$lane < $lanes} {incr lane} {
  set lane_cells [get_cells -hierarchical "*g_lane\\\[$lane\\\].u_lane.*"]
  group_path -name tap_read_$lane -from [get_cells "*g_lane\\\[$lane\\\].u_lane.drain_data*"] -to $est_out
  group_path -name drain_read_$lane -from $est_out -to $lane_cells
  group_path -name enable_$lane -from $sequencer -to $lane_cells
}

# Report the worst path of each group
set report $build/reports/lane_paths_$stage.txt
file delete $report
foreach kind {tap_read drain_read enable} {
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set group ${kind}_$lane
    set paths [find_timing_paths -path_group $group -path_delay max -group_path_count 1]
    if {![llength $paths]} {
      flow_error "path group $group has no path"
    }
    set path [lindex $paths 0]
    puts [format "lanes: %-13s slack %7.1f ps, %s to %s" $group [expr {1e12 * [$path slack]}] \
      [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    tee -file $report -append -quiet [list report_checks -path_group $group -path_delay max -fields {cap fanout} -digits 1]
  }
}
