# Eldfell-CE back-end stage helpers

source tools/layout_hooks.tcl

# Fast corner libraries, the twins of the slow ones
# The SRAM has a typical view only, so both corners read the same file and the
# constraints derate it.
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]

# Buffers and inverters, by master name
proc is_buffer {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Centre of an instance in microns
proc centre {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc read_corners {} {
  global tech_lef cell_lefs sram_lef slow_libs fast_libs threads dont_use_cells
  set_thread_count $threads
  set_mode func
  define_corners slow fast
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
  set_dont_use $dont_use_cells
}

# Read the shift constraints into their own mode, failing on objects that the design lacks
proc read_shift_constraints {} {
  global shift_sdc
  tee -variable log -quiet [list read_sdc -mode shift $shift_sdc]
  if {[regexp -line {^.*(not found|does nothing|matches nothing).*$} $log]} {
    puts $log
    flow_error "$shift_sdc names objects that the design lacks"
  }
  puts "constraints: read $shift_sdc"
}

# Open a database at both corners, in the functional and the shift mode
# Behind a built tree the constraints count port budgets from the registers'
# mean clock arrival, and the clocks are propagated. Shift runs both clocks
# from one tester edge, so the paths between the domains get a hold check
# there that the functional mode leaves out, and the repairs see both modes.
proc open_corners {path {tree_built 0}} {
  global func_sdc shift_sdc slow_libs fast_libs
  set ::clock_tree_built $tree_built
  read_corners
  read_db $path
  read_constraints $func_sdc
  set_mode shift
  define_scene shift_slow -mode shift -liberty $slow_libs
  define_scene shift_fast -mode shift -liberty $fast_libs
  read_shift_constraints
  set_mode func
  set_wires
  puts "stage: opened $path at the slow and fast corners of both modes"
}

# Print and keep setup and hold at both corners, and the cell count
proc report_figures {stage} {
  global build tap_master
  set block [ord::get_db_block]
  set cells 0
  set buffers 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [$master isBlock] || [$master isFiller]} continue
    if {[string match DECAP* [$master getName]]} continue
    incr cells
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      incr buffers
    }
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set figures [dict create stage $stage cells $cells buffers $buffers slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]]
  foreach scene {slow fast shift_slow shift_fast} {
    dict set figures ${scene}_setup_wns_ps [format %.1f [worst_slack -max -corner $scene]]
    dict set figures ${scene}_setup_tns_ps [format %.1f [total_negative_slack -max -corner $scene]]
    dict set figures ${scene}_hold_wns_ps [format %.1f [worst_slack -min -corner $scene]]
    dict set figures ${scene}_hold_tns_ps [format %.1f [total_negative_slack -min -corner $scene]]
  }
  file mkdir $build/reports
  set channel [open $build/reports/$stage.metrics w]
  dict for {key value} $figures {
    puts $channel "$key $value"
    puts "timing: $key $value"
  }
  close $channel
  return $figures
}

# Keep the worst paths of both kinds at both corners
proc report_paths {stage} {
  global build
  set report $build/reports/$stage.txt
  tee -file $report -quiet {report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1}
  tee -file $report -append -quiet {report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 1}
  tee -file $report -append -quiet {report_checks -path_delay min -corner shift_fast -group_path_count 5 -fields {slew cap fanout} -digits 1}
  tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  tee -file $report -append -quiet {report_clock_skew}
  tee -file $report -append -quiet {report_clock_latency}
}

# Hold the pass-through bus to M6 over the SRAM row
# M6 is the only free east-west layer there, so the bus runs on it and steps
# between its tracks on M5 or M7. Held to M6 alone, the router stepped one
# track with two cuts too close together and could not mend them.
proc keep_bus_layer {} {
  global pin_layer_bus
  set nets [lmap net [[ord::get_db_block] getNets] {
    if {![string match pass_bus_* [$net getName]]} continue
    sta::db_net_to_sta $net
  }]
  if {![llength $nets]} {
    flow_error "no pass-through bus nets to hold to $pin_layer_bus"
  }
  set level [[[ord::get_db_tech] findLayer $pin_layer_bus] getRoutingLevel]
  set below [[[ord::get_db_tech] findRoutingLayer [expr {$level - 1}]] getName]
  set above [[[ord::get_db_tech] findRoutingLayer [expr {$level + 1}]] getName]
  hold_nets_to_layer $nets $below-$above
  puts "route: [llength $nets] pass-through bus nets held to $pin_layer_bus, with steps on $below and $above"
}

# Ports whose net meets logic without a buffer between
# Clock ports count once the tree has put its root buffer on them.
proc unbuffered_ports {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
    lappend found $bterm
  }
  return $found
}

# Extract the routed layout, write its SPEF and time it on that file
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

# Note every cell's master and place, and every net's pin count
proc note_layout {} {
  set cells [dict create]
  set pins [dict create]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  foreach net [$block getNets] {
    dict set pins [$net getName] [llength [$net getITerms]]
  }
  list $cells $pins
}

# Legalize new and resized cells around the others, which stay locked
proc legalize_changes {cells_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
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
}

# Nets of new, resized or moved cells, and nets whose pins changed
# A cell whose master changed within its footprint, such as a swap of threshold,
# keeps its wires.
proc touched_nets {cells_before pins_before} {
  set touched [dict create]
  set db [ord::get_db]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $cells_before $name]} {
      set before [dict get $cells_before $name]
      if {$before eq $now} continue
      if {[lrange $before 1 2] eq [lrange $now 1 2] && [same_footprint [$db findMaster [lindex $before 0]] [$inst getMaster]]} continue
    }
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
  return [dict values $touched]
}

# Two masters of one size whose signal pins have the same shapes
proc same_footprint {first second} {
  if {[$first getWidth] != [$second getWidth] || [$first getHeight] != [$second getHeight]} {
    return 0
  }
  foreach mterm [$first getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set other [$second findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    set shapes [lmap mpin [$mterm getMPins] { lmap box [$mpin getGeometry] { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] } }]
    set other_shapes [lmap mpin [$other getMPins] { lmap box [$mpin getGeometry] { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] } }]
    if {$shapes ne $other_shapes} {
      return 0
    }
  }
  return 1
}

# Route the changed nets, with new seeds while markers stay
# The router's choices are fixed by its seed, so a marker that it cannot open
# comes back in the same place unless the seed changes.
proc route_changes {tag stage} {
  global build
  set_thread_count 8
  for {set seed 0} {$seed < 4} {incr seed} {
    detailed_route -or_seed $seed -output_drc $build/reports/${stage}_drc.rpt -verbose 1
    lassign [count_route_faults $build/reports/${stage}_check.rpt] markers faults
    puts "$tag: $markers violations, $faults wiring faults after routing with seed $seed"
    if {!$markers || $seed == 3} break
    take_wires_off [marked_nets $build/reports/${stage}_check.rpt]
  }
  set_thread_count 4
  list $markers $faults
}
