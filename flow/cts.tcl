# Eldfell-CE clock trees

source flow/settings.tcl
source flow/common.tcl
source flow/stages.tcl
open_corners $::env(STAGE_INPUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffer the ports that placement's repair left on logic
# Sign-off wants a buffer between every port that switches and the logic, and
# the repairs after this one must keep it, so every port buffer is held.
set port_buffers 0
foreach bterm [unbuffered_ports] {
  if {[$bterm getName] in {clk apb_clk}} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
  set cell [insert_buffer -net [sta::db_net_to_sta [$bterm getNet]] -buffer_cell $port_buffer \
    -buffer_name port_buffer -net_name port_net -location [list $x $y]]
  set_dont_touch $cell
  incr port_buffers
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in {clk apb_clk}} continue
  foreach iterm [$net getITerms] {
    set_dont_touch [sta::db_to_sta_inst [$iterm getInst]]
  }
}
puts "cts: buffered $port_buffers ports that met logic"

# Take the SRAM clock pins off the tree
# The tree builder would put them on a macro tree of their own, far ahead of
# the registers. They join the register tree again once it is built.
set sram_clocks {}
foreach sram [find_srams] {
  set inst [lindex $sram 2]
  set iterm [$inst findITerm clk]
  lappend sram_clocks $inst [$iterm getNet]
  $iterm disconnect
}
puts "cts: took [expr {[llength $sram_clocks] / 2}] SRAM clock pins off the tree"

# Build both trees without skew on purpose
# A skew bound of 0 keeps the builder and the repairs from spending skew on
# setup, which the port budgets and the SRAM branch cannot follow. A bound in
# picoseconds must also hold the builder's own reserve for routing (about
# 49 ps). At 20 ps that left no room, and the builder split the leaves and
# padded the branches into 1,309 buffers on clk where 830 do.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
build_clock_trees $clock_buffers BUFx16f_ASAP7_75t_L 0 50

# Hang each clock gate's test enable on the nearest leaf of the scan enable tree
# The tree builder moves clock gates next to the registers that they clock,
# far from the leaf that stitching gave them. A leaf takes a further gate only
# while it drives fewer pins than stitching allows, so its slew stays as built.
set enable_leaves {}
set leaf_pins [dict create]
foreach inst [$block getInsts] {
  if {[string match scan_enable_buffer_0_* [$inst getName]]} {
    set net [[output_iterm $inst] getNet]
    lappend enable_leaves [concat [list $net] [centre $inst]]
    dict set leaf_pins [$net getName] [llength [$net getITerms]]
  }
}
set moved_enables 0
set full_leaves 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set current [$enable getNet]
  lassign [centre $inst] x y
  set best ""
  set best_distance 1e9
  foreach leaf $enable_leaves {
    lassign $leaf net leaf_x leaf_y
    if {$net ne $current && [dict get $leaf_pins [$net getName]] > $scan_enable_leaf_pins} {
      continue
    }
    set gap [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$gap < $best_distance} {
      set best_distance $gap
      set best $net
    }
  }
  if {$best ne "" && $best ne $current} {
    $enable disconnect
    $enable connect $best
    if {$current ne "NULL" && [dict exists $leaf_pins [$current getName]]} {
      dict incr leaf_pins [$current getName] -1
    }
    dict incr leaf_pins [$best getName]
    incr moved_enables
  }
}
dict for {name pins} $leaf_pins {
  if {$pins > $scan_enable_leaf_pins + 1} {
    incr full_leaves
  }
}
if {$full_leaves} {
  flow_error "$full_leaves scan enable leaves drive more than $scan_enable_leaf_pins pins"
}
puts "cts: $moved_enables clock gates moved to a nearer scan enable leaf"

# Count the port budgets of both modes from the built tree
set ::clock_tree_built 1
read_constraints $func_sdc
read_shift_constraints
set_mode func
estimate_parasitics -placement

# Mean rising arrival at a pin, halfway between early and late
proc arrival {iterm scene} {
  set pin [sta::db_to_sta_pin $iterm]
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    flow_error "no rising clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  expr {($early + $late) / 2.0}
}

proc distance {inst x y} {
  global dbu
  set box [$inst getBBox]
  expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)) / $dbu}
}

# Give each SRAM a branch of its own, ahead of the registers that write it
# The SRAM's inputs need more hold than a scan flop's clock-to-output at the
# fast corner, so the SRAM is clocked early by sram_lead. A buffer beside its
# clock pin hangs on the buffer of the SRAM's own gated clock whose arrival
# fits, never behind a further gate. Each choice is timed, and up to four
# rounds correct it by the delay that the branch itself adds.
set sram_lead 20.0
set branch_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set branch 0
foreach {inst gated_net} $sram_clocks {
  set cell [sta::db_to_sta_inst $inst]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set launch_pins {}
  foreach start [get_fanin -to $inputs -startpoints_only -only_cells] {
    set start_inst [sta::sta_to_db_inst $start]
    if {$start_inst eq "NULL" || [[$start_inst getMaster] isBlock] || ![[$start_inst getMaster] isSequential]} continue
    lappend launch_pins [$start_inst findITerm CLK]
  }
  if {![llength $launch_pins]} {
    flow_error "no register writes SRAM [$inst getName]"
  }
  set launch [expr {[tcl::mathop::+ {*}[lmap pin $launch_pins { arrival $pin fast }]] / [llength $launch_pins]}]
  set target [expr {$launch - $sram_lead}]

  # List the buffered nets of the gated clock with their arrival
  set candidates {}
  set queue [list $gated_net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend candidates [list $net [arrival $iterm fast] [$iterm getInst]]
      } elseif {[is_buffer [$iterm getInst]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }

  # Place the branch buffer in the lane gap beside the clock pin
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set side [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? -1 : 1}]
  set edge [expr {$side < 0 ? [$box xMin] : [$box xMax]}]
  set buffer [odb::dbInst_create $block $branch_master "sram_clock_buffer_$branch"]
  $buffer setLocation [expr {$edge + $side * round(($sram_halo_x + 1.0) * $dbu)}] $pin_y
  $buffer setPlacementStatus PLACED
  set branch_net [odb::dbNet_create $block "sram_clock_$branch"]
  $branch_net setSigType CLOCK
  [$buffer findITerm Y] connect $branch_net
  [$inst findITerm clk] connect $branch_net
  incr branch

  # Hang the branch where the SRAM lands closest to its aim
  set offset 15.0
  set tried {}
  set closest {}
  for {set round 0} {$round < 4} {incr round} {
    set best ""
    set best_cost 1e9
    foreach candidate $candidates {
      lassign $candidate net time driver
      set cost [expr {abs($time + $offset - $target) + 0.05 * [distance $driver $pin_x $pin_y]}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $candidate
      }
    }
    lassign $best net time driver
    if {[[$buffer findITerm A] getNet] ne "NULL"} {
      [$buffer findITerm A] disconnect
    }
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set landed [arrival [$inst findITerm clk] fast]
    set offset [expr {$landed - $time}]
    if {![llength $closest] || abs($landed - $target) < abs([lindex $closest 1] - $target)} {
      set closest [list $net $landed]
    }
    if {abs($landed - $target) <= 2.0 || $net in $tried} break
    lappend tried $net
  }
  lassign $closest net landed
  if {[[$buffer findITerm A] getNet] ne $net} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
  }
  puts [format "cts: %s hangs on %s, registers that write it at %.1f ps, the SRAM at %.1f ps (fast)" \
    [$inst getName] [$net getName] $launch $landed]
}

# Time the SRAM branches as built
foreach {inst gated_net} $sram_clocks {
  puts [format "cts: %s clock at %.1f ps (fast) %.1f ps (slow)" [$inst getName] \
    [arrival [$inst findITerm clk] fast] [arrival [$inst findITerm clk] slow]]
}

# Arrival at every register by its clock port and the clock gates in front of it
proc register_arrivals {scene {only ""}} {
  set levels [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set iterm [$inst findITerm CLK]
    set gates 0
    set net [$iterm getNet]
    while {1} {
      set driver NULL
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "NULL"} break
      if {[string match ICG* [[$driver getMaster] getName]]} {
        incr gates
        set net [[$driver findITerm CLK] getNet]
      } elseif {[is_buffer $driver]} {
        set net [[input_iterm $driver] getNet]
      } else {
        break
      }
    }
    set root [expr {[llength [$net getBTerms]] ? [[lindex [$net getBTerms] 0] getName] : "none"}]
    if {$only ne "" && $root ne $only} continue
    dict lappend levels [list $root $gates] [arrival $iterm $scene]
  }
  return $levels
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc mean_arrival {scene root} {
  mean [concat {*}[dict values [register_arrivals $scene $root]]]
}

# Delay the APB tree to the core tree's latency
# In shift both clocks come from one tester edge and the paths between the
# domains are timed together, so level trees keep the hold that they need
# small. In the functional mode the clocks are asynchronous and the APB port
# budgets follow the tree.
set core_arrival [mean_arrival slow clk]
set apb_arrival [mean_arrival slow apb_clk]
set apb_net [[$block findBTerm apb_clk] getNet]
set box [[lindex [[$block findBTerm apb_clk] getBPins] 0] getBBox]
set delay_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set delay_y [expr {[[$block getCoreArea] yMax] / double($dbu) - 1.0}]
set step 15.0
set delays 0
while {$core_arrival - $apb_arrival > $step / 2 && $delays < 40} {
  set cell [insert_buffer -net [sta::db_net_to_sta $apb_net] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name apb_clock_delay -net_name apb_clock_delay -location [list $delay_x $delay_y]]
  set_dont_touch $cell
  estimate_parasitics -placement
  set before $apb_arrival
  set apb_arrival [mean_arrival slow apb_clk]
  set step [expr {max(1.0, $apb_arrival - $before)}]
  incr delays
}
puts [format "cts: %d delay buffers bring apb_clk to %.1f ps against %.1f ps for clk (slow)" $delays $apb_arrival $core_arrival]

# Stitch the chains again along the built trees
source flow/scan_restitch.tcl

# Summarize the registers' arrival by the clock gates in front of them
dict for {key times} [register_arrivals slow] {
  lassign $key root gates
  puts [format "cts: %s, %d gates, %d registers, slow arrival %.1f to %.1f ps, mean %.1f" $root $gates [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
}
report_clock_skew
report_clock_latency
report_figures 4_1_tree
report_paths 4_1_tree

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 8
detailed_placement
check_placement
connect_supplies
check_supplies

estimate_parasitics -placement
report_clock_skew
report_figures 4_1_cts
report_paths 4_1_cts
save_stage 4_1_cts
