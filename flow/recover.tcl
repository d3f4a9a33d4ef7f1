# Eldfell-CE area and power recovery

source flow/settings.tcl
source flow/common.tcl
source flow/stages.tcl
open_corners $::env(STAGE_INPUT) 1
keep_bus_layer
set db [ord::get_db]
set block [ord::get_db_block]
file mkdir $build/reports
set scenes {slow fast shift_slow shift_fast}

# Guard bands, derived in the flow document
set recover_setup_guard 20.0
set recover_hold_guard 6.0

# Fill allowance on setup
# The decap and filler cells go in after this stage, and their M1 shapes add
# about 0.5% to the extracted net capacitance. On the first build of this
# stage the worst setup path read 20.0 ps here and 18.9 ps on the final
# layout, so the swaps keep 1.5 ps above the guard.
set recover_fill_allowance 1.5
set recover_setup_floor [expr {$recover_setup_guard + $recover_fill_allowance}]

# Hold guard of the pass-through inputs
# Their input delay is set from the register nearest the mean clock arrival.
# With both corners loaded, this session takes a register near the mean at
# both; sign-off, which times one corner at a time, takes one nearer the fast
# corner's mean, 4.9 ps earlier on the first build of this stage. With the
# extraction's share, sign-off read the first-stage hold up to 13.2 ps below
# this session there, so these ends are padded to 14 ps unless the settings
# size the guard otherwise.
set recover_pass_hold_guard 14.0
if {[info exists pass_hold_guard]} {
  set recover_pass_hold_guard $pass_hold_guard
}

# Time the routed layout on extracted wires
extract_and_read 5_3_before
report_figures 5_3_before
report_power -corner slow > $build/reports/5_3_before_power.txt

proc worst_setup {} {
  global scenes
  tcl::mathfunc::min {*}[lmap scene $scenes { worst_slack -max -corner $scene }]
}

proc worst_hold {} {
  global scenes
  tcl::mathfunc::min {*}[lmap scene $scenes { worst_slack -min -corner $scene }]
}

# Keep the cells on SRAM paths as they are
# The SRAM has a typical view only, so the slack of its paths is an estimate
# and their cells stay as routing left them.
set sram_pins {}
foreach sram [find_srams] {
  lappend sram_pins {*}[get_pins -of_objects [sta::db_to_sta_inst [lindex $sram 2]]]
}
set kept [dict create]
foreach cell [concat [get_fanin -to [get_pins $sram_pins -filter "direction == input"] -only_cells] \
    [get_fanout -from [get_pins $sram_pins -filter "direction == output"] -only_cells]] {
  dict set kept [get_full_name $cell] 1
}
puts "recover: [dict size $kept] cells on SRAM paths kept"

# Cells that recovery may change: logic off the clock network and the strips
proc may_change {inst} {
  global kept
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch] || [$inst getGroup] ne "NULL"} {
    return 0
  }
  if {[$master getType] ne "CORE" || [string match ICG* [$master getName]] || [regexp {^hold[0-9]+$} [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  expr {![dict exists $kept [get_full_name [sta::db_to_sta_inst $inst]]]}
}

set candidates [lmap inst [$block getInsts] { if {![may_change $inst]} continue; set inst }]
puts "recover: [llength $candidates] cells may change"

proc output_slack {inst} {
  set slack 1e9
  foreach pin [get_pins -of_objects [sta::db_to_sta_inst $inst] -filter "direction == output"] {
    set value [get_property $pin slack_max]
    if {$value ne "" && $value ne "INF"} {
      set slack [expr {min($slack, $value)}]
    }
  }
  return $slack
}

# Take back the changes on every path that falls under a guard
# Each round reads the failing paths of every scene and restores the changed
# cells on them, until no path fails or none of its cells was changed.
proc restore_failing {changed kind guard} {
  global scenes db
  set restored 0
  for {set round 0} {$round < 30} {incr round} {
    set insts [dict create]
    foreach scene $scenes {
      foreach path [find_timing_paths -path_delay $kind -corner $scene -slack_max [expr {$guard - 0.001}] \
          -group_path_count 2000 -endpoint_path_count 4] {
        foreach point [get_property $path points] {
          set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
          if {[dict exists $changed $name]} {
            dict set insts $name 1
          }
        }
      }
    }
    if {![dict size $insts]} break
    foreach name [dict keys $insts] {
      replace_cell [get_cells $name] [get_lib_cells */[dict get $changed $name]]
      dict unset changed $name
      incr restored
    }
  }
  list $changed $restored
}

# Raise thresholds on paths with setup slack above the guard
# Each pass raises one step (SLVT to LVT, LVT to RVT) where the slack exceeds
# the guard by the pass's allowance, then restores the cells of paths that fell
# under it. A swap keeps the cell's footprint and wires, so it runs outside an
# incremental route, which would take the wires off every net of a swapped cell.
set raised [dict create]
foreach allowance {80 40 20} {
  set changed [dict create]
  foreach inst $candidates {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $name -> base threshold]} continue
    if {[output_slack $inst] < $recover_setup_floor + $allowance} continue
    set twin [$db findMaster $base[dict get {SL L L R} $threshold]]
    if {$twin eq "NULL"} continue
    set cell [sta::db_to_sta_inst $inst]
    dict set changed [get_full_name $cell] $name
    replace_cell $cell [get_lib_cells */[$twin getName]]
  }
  lassign [restore_failing $changed max $recover_setup_floor] changed restored
  dict for {name master} $changed {
    if {![dict exists $raised $name]} {
      dict set raised $name $master
    }
  }
  puts [format "recover: threshold pass at %d ps over the guard, %d raised, %d restored, setup %.1f ps" \
    $allowance [dict size $changed] $restored [worst_setup]]
}

# Restore changed cells on hold paths under the guard
lassign [restore_failing $raised min $recover_hold_guard] left restored
puts [format "recover: %d cells restored for hold, hold %.1f ps" $restored [worst_hold]]

# Count the nets that lost their wires
set open_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open_nets
  }
}
puts "recover: $open_nets nets without wires after the swaps"

# Take the hold buffers off the pass-through inputs
# They were sized at the clock tree stage, on estimated wires and a clock that
# came out earlier once routed. Hold is then padded again on the extracted
# layout at every end under the guard, so each bit gets only the delay that it
# needs, and the little hold that a raised threshold took from a neighbouring
# path comes back too.
set pass_buffers {}
foreach port [get_ports {pt_in_valid pt_in_data[*]}] {
  set queue [list [[sta::sta_to_db_port $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_buffer $load]} continue
      if {[regexp {^hold[0-9]+$} [$load getName]]} {
        lappend pass_buffers [$load getName]
      }
      lappend queue [[output_iterm $load] getNet]
    }
  }
}
if {![llength $pass_buffers]} {
  flow_error "no hold buffers found behind the pass-through inputs"
}

# Raise the first stage's hold uncertainty for the repair, by the difference
# of the two guards. A pin's uncertainty takes the place of its clock's, and it
# is taken off again before the stage's figures.
set pass_clock_pins [lmap flop [pass_through_flops in] { $flop findITerm CLK }]
set pass_clock_pins [get_pins [lmap iterm $pass_clock_pins { get_full_name [sta::db_to_sta_pin $iterm] }]]
set clock_hold_uncertainty 8.0
set pass_uncertainty [expr {$clock_hold_uncertainty + $recover_pass_hold_guard - $recover_hold_guard}]
foreach mode {shift func} {
  set_mode $mode
  set_clock_uncertainty -hold $pass_uncertainty $pass_clock_pins
}
puts [format "recover: hold uncertainty %.1f ps at the %d first-stage flops for the repair" \
  $pass_uncertainty [llength $pass_clock_pins]]

lassign [note_layout] cells_before pins_before
global_route -start_incremental
remove_buffers {*}$pass_buffers
repair_missed_hold $recover_hold_guard
puts [format "recover: %d hold buffers off the pass-through inputs, hold then repaired to %.1f ps, %.1f ps at the first stage" \
  [llength $pass_buffers] $recover_hold_guard $recover_pass_hold_guard]

# Legalize the new hold buffers and route the changed nets
legalize_changes $cells_before
set touched [touched_nets $cells_before $pins_before]
take_wires_off $touched
puts "recover: [llength $touched] nets routed again"
global_route -end_incremental
lassign [route_changes recover 5_3_recover] markers faults
extract_and_read 5_3_routed

# Pad the hold that routing took below the guard, and route again
for {set round 0} {$round < 2 && [worst_hold] < $recover_hold_guard} {incr round} {
  set routed_hold [worst_hold]
  lassign [note_layout] cells_before pins_before
  global_route -start_incremental
  repair_missed_hold $recover_hold_guard
  legalize_changes $cells_before
  set touched [touched_nets $cells_before $pins_before]
  take_wires_off $touched
  puts [format "recover: hold %.1f ps after routing, padded to %.1f ps, %d nets routed again" \
    $routed_hold [worst_hold] [llength $touched]]
  global_route -end_incremental
  lassign [route_changes recover 5_3_recover] markers faults
  extract_and_read 5_3_routed
}
foreach mode {shift func} {
  set_mode $mode
  unset_clock_uncertainty -hold $pass_clock_pins
}
check_supplies
save_stage 5_3_recover

# Time the recovered layout
extract_and_read 5_3_after
report_figures 5_3_after
report_paths 5_3_after
report_power -corner slow > $build/reports/5_3_after_power.txt
set pass_hold 1e9
foreach scene {fast shift_fast} {
  foreach path [find_timing_paths -path_delay min -corner $scene -from [get_ports {pt_in_valid pt_in_data[*]}]] {
    set pass_hold [expr {min($pass_hold, [get_property $path slack])}]
  }
}
puts [format "recover: setup %.1f ps against a guard of %.1f ps and the fill allowance, hold %.1f ps against %.1f ps, %.1f ps at the first stage against %.1f ps" \
  [worst_setup] $recover_setup_floor [worst_hold] $recover_hold_guard $pass_hold $recover_pass_hold_guard]
