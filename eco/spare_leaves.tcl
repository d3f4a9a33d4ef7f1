# Eldfell-CE spare cluster places and clock leaves

source flow/settings.tcl
source flow/common.tcl
source flow/stages.tcl
set out $::env(SPARE_CLUSTERS)

# Open release 1.1's final layout with its parasitics
set ::clock_tree_built 1
read_corners
read_db $::env(STAGE_INPUT)
read_constraints $func_sdc
set_mode shift
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
read_shift_constraints
set_mode func
read_spef $::env(STAGE_SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cluster places: a grid over the core, moved sideways off the SRAMs
# The pitch is derived in the flow document (section Spare cells).
set spare_pitch_x 42.0
set spare_pitch_y 42.0
set core_box [$block getCoreArea]
set core_x0 [expr {[$core_box xMin] / double($dbu)}]
set core_y0 [expr {[$core_box yMin] / double($dbu)}]
set core_x1 [expr {[$core_box xMax] / double($dbu)}]
set core_y1 [expr {[$core_box yMax] / double($dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

proc off_macros {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - 3 && $x < $x1 + 3 && $y > $y0 - 3 && $y < $y1 + 3} {
      set x [expr {($x - $x0 < $x1 - $x) ? $x0 - 4 : $x1 + 4}]
    }
  }
  list $x $y
}

set clusters {}
set columns [expr {int(($core_x1 - $core_x0) / $spare_pitch_x)}]
set rows [expr {int(($core_y1 - $core_y0) / $spare_pitch_y)}]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$core_x0 + ($column + 0.5) * ($core_x1 - $core_x0) / $columns}]
    set y [expr {$core_y0 + ($row + 0.5) * ($core_y1 - $core_y0) / $rows}]
    lassign [off_macros $x $y] x y
    if {$x < $core_x0 + 3 || $x > $core_x1 - 3} continue
    lappend clusters [list spare_${column}_${row} $x $y]
  }
}
puts "spares: [llength $clusters] cluster places"

# Leaves of both trees whose every sink is a flop, with their clock domain
# A leaf that drives a clock gate, an SRAM or a lockup latch is left alone,
# since its delay reaches further than its own flops.
proc clock_domain {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? [[lindex $ports 0] getName] : ""}]
    }
    set clock_pin [$driver findITerm CLK]
    set net [[expr {$clock_pin ne "NULL" ? $clock_pin : [input_iterm $driver]}] getNet]
  }
}

set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} continue
  set pins {}
  set points {}
  set only_flops 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match SDF* [[$inst getMaster] getName]]} {
      set only_flops 0
      break
    }
    lappend points [centre $inst]
    lappend pins $iterm
  }
  if {!$only_flops || ![llength $pins]} continue
  set domain [clock_domain $net]
  if {$domain ni {clk apb_clk}} continue
  lappend leaves [list $net $domain [llength $pins] $pins $points]
}
puts "spares: [llength $leaves] leaves that drive flops alone"

# Worst slack of the paths that the leaf's flops launch, or that end on their D pins
proc leaf_slack {pins scene kind} {
  set_mode [expr {[string match shift* $scene] ? "shift" : "func"}]
  set sta_pins [lmap iterm $pins { get_pins [get_full_name [sta::db_to_sta_pin $iterm]] }]
  if {$kind eq "max"} {
    set ends_found [catch {find_timing_paths -from $sta_pins -path_delay max -corner $scene -group_path_count 1} ends]
  } else {
    set d_pins [lmap iterm $pins { get_pins [get_full_name [sta::db_to_sta_pin [[$iterm getInst] findITerm D]]] }]
    set ends_found [catch {find_timing_paths -to $d_pins -path_delay min -corner $scene -group_path_count 1} ends]
  }
  set_mode func
  if {$ends_found || ![llength $ends]} {
    return 1e9
  }
  get_property [lindex $ends 0] slack
}

# Distance from a point to the nearest sink of a leaf
proc leaf_distance {points x y} {
  set best 1e9
  foreach point $points {
    lassign $point px py
    set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
  }
  return $best
}

# Choose each cluster's leaf
# A cluster with an APB register within its 30 um reach stands beside the APB
# registers and takes apb_clk, the others clk. The leaf is the nearest of
# that domain with room for one more pin, with its flops at least 28 ps from
# setup as launch and 10 ps from hold as capture in all four scenes, and with
# no other spare. One more pin and a short wire delay a leaf by a few
# picoseconds, which leaves such a leaf above release 1.1's sign-off margins.
set leaf_pin_limit 24
set apb_reach 30.0
set setup_floor 28.0
set hold_floor 10.0
set taken_leaves {}
set channel [open $out w]
puts $channel "cluster\tx\ty\tdomain\tleaf\tdistance\tsetup\thold"
foreach cluster $clusters {
  lassign $cluster prefix x y
  set ranked [lsort -real -index 0 [lmap leaf $leaves { list [leaf_distance [lindex $leaf 4] $x $y] {*}$leaf }]]
  set domain clk
  foreach entry $ranked {
    if {[lindex $entry 2] eq "apb_clk"} {
      if {[lindex $entry 0] <= $apb_reach} {
        set domain apb_clk
      }
      break
    }
  }
  set chosen ""
  foreach entry $ranked {
    lassign $entry distance net leaf_domain pin_count pins
    if {$leaf_domain ne $domain || $pin_count >= $leaf_pin_limit || [$net getName] in $taken_leaves} continue
    set setup [tcl::mathfunc::min [leaf_slack $pins slow max] [leaf_slack $pins shift_slow max]]
    set hold [tcl::mathfunc::min [leaf_slack $pins fast min] [leaf_slack $pins shift_fast min]]
    if {$setup < $setup_floor || $hold < $hold_floor} {
      puts [format "spares: %s passes over %s, setup %.1f ps, hold %.1f ps" $prefix [$net getName] $setup $hold]
      continue
    }
    set chosen [list $net $distance $setup $hold]
    break
  }
  if {$chosen eq ""} {
    flow_error "spares: no $domain leaf with room and slack for $prefix"
  }
  lassign $chosen net distance setup hold
  lappend taken_leaves [$net getName]
  puts [format "spares: %s at (%.1f, %.1f) on %s, %.1f um, setup %.1f ps, hold %.1f ps" \
    $prefix $x $y [$net getName] $distance $setup $hold]
  puts $channel [join [list $prefix [format %.3f $x] [format %.3f $y] $domain [$net getName] \
    [format %.1f $distance] [format %.1f $setup] [format %.1f $hold]] \t]
}
close $channel
puts "spares: [llength $clusters] clusters written to $out"
