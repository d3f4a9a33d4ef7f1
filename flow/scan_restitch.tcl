# Eldfell-CE scan chains along the clock tree

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

# Clock gates from the port down to a register, and the port
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  set gates {}
  while {1} {
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} break
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set gates [linsert $gates 0 [$driver getName]]
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_buffer $driver]} {
      set net [[input_iterm $driver] getNet]
    } else {
      break
    }
  }
  set root [expr {[llength [$net getBTerms]] ? [[lindex [$net getBTerms] 0] getName] : "none"}]
  list $root $gates
}

# The next element of a chain on a net: a scan input or a lockup latch
proc chain_load {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {($pin eq "SI" && [string match SDF* [[$inst getMaster] getName]]) ||
        ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
      lappend found $inst
    }
  }
  if {[llength $found] > 1} {
    flow_error "scan net [$net getName] feeds [llength $found] chain elements"
  }
  return [lindex $found 0]
}

proc gap {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Trace every chain from its scan input
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [$block findNet "scan_in_buffered_$chain"]
  if {$net eq "NULL"} {
    flow_error "scan_in\[$chain\] has no buffered net"
  }
  set elements {}
  while {[set inst [chain_load $net]] ne ""} {
    if {[string match scan_lockup_* [$inst getName]]} {
      lappend elements [list lockup $inst]
      set net [[$inst findITerm Q] getNet]
    } else {
      lappend elements [list flop $inst]
      set net [[$inst findITerm QN] getNet]
    }
  }
  lappend chains $elements
}

# Take out the old lockup latches and free every scan input
set old_lockups 0
foreach elements $chains {
  foreach element $elements {
    lassign $element kind inst
    if {$kind eq "lockup"} {
      set out [[$inst findITerm Q] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr old_lockups
    } else {
      [$inst findITerm SI] disconnect
    }
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  [[$block findInst "scan_out_gate_$chain"] findITerm A] disconnect
}

# Make the units: a flop, or a synchronizer's two stages, with its clock branch
# The second stage of a synchronizer follows its first stage, as stitching left it.
set domain_of [dict create]
set chain_units {}
foreach elements $chains {
  set units {}
  set pending {}
  foreach element $elements {
    lassign $element kind inst
    if {$kind ne "flop"} continue
    lappend pending $inst
    if {[string match {*.stage1$*} [$inst getName]] && [llength $pending] == 1} continue
    lassign [clock_branch [lindex $pending 0]] root gates
    if {$root ni {clk apb_clk}} {
      flow_error "scan flop [[lindex $pending 0] getName] is clocked from $root"
    }
    foreach member $pending {
      dict set domain_of [$member getName] [lindex [clock_branch $member] 0]
    }
    lappend units [list $pending [centre [lindex $pending 0]] $root [join [concat $root $gates] /]]
    set pending {}
  }
  if {[llength $pending]} {
    flow_error "a chain ends on synchronizer stage [[lindex $pending 0] getName]"
  }
  lappend chain_units $units
}

# Order each chain by place and clock gate
# Neighbours behind one gate share the clock path down to it, so the derates
# on that path cancel in the hold check, and the leaf buffers below add only a
# few picoseconds. Neighbours behind different gates need a third of a hold
# buffer on average. Each next unit is the nearest one left, and one behind
# another gate counts gate_penalty further away. On the placement of release
# 1.0, 10 um gave 618 changes of gate and 54 mm of links, against 10,841 and
# 31 mm in placement order. The first and the last core flop stay at the
# ends, near the scan pins.
set port_clock clk
set gate_penalty 10.0
set gate_changes 0
set orders {}
foreach units $chain_units {
  set core [lmap unit $units { expr {[lindex $unit 2] eq $port_clock ? $unit : [continue]} }]
  set others [lmap unit $units { expr {[lindex $unit 2] ne $port_clock ? $unit : [continue]} }]
  if {[llength $core] < 2} {
    flow_error "a scan chain has fewer than two $port_clock units to start and end on"
  }
  set left [lrange $core 1 end-1]
  set xs [lmap unit $left { lindex $unit 1 0 }]
  set ys [lmap unit $left { lindex $unit 1 1 }]
  set keys [lmap unit $left { lindex $unit 3 }]
  set current [lindex $core 0]
  set order [list $current]
  lassign [centre [lindex $current 0 end]] from_x from_y
  set from_key [lindex $current 3]
  while {[llength $left]} {
    set best 0
    set best_cost 1e12
    set index 0
    foreach x $xs y $ys key $keys {
      set cost [expr {abs($x - $from_x) + abs($y - $from_y) + ($key eq $from_key ? 0.0 : $gate_penalty)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $index
      }
      incr index
    }
    set current [lindex $left $best]
    if {[lindex $current 3] ne $from_key} {
      incr gate_changes
    }
    lappend order $current
    set left [lreplace $left $best $best]
    set xs [lreplace $xs $best $best]
    set ys [lreplace $ys $best $best]
    set keys [lreplace $keys $best $best]
    lassign [centre [lindex $current 0 end]] from_x from_y
    set from_key [lindex $current 3]
  }
  lappend order [lindex $core end]
  lappend orders [list $order $others]
}
puts "scan: $gate_changes changes of clock gate between neighbouring core flops"

# Stitch the chains, each unit of another clock behind its own lockup latch
# Shift gives the APB flops 150 ps of hold uncertainty, about eight hold
# buffers a link. A latch on the core clock, open while it is low, passes the
# data half a shift cycle late instead, and its own input sees the core
# clock's 8 ps. Each such unit hangs behind the nearest core unit, and the
# next core unit reads it through the scan multiplexer only.
set chain_file [open $build/scan_chains.tsv w]
puts $chain_file "chain\tposition\tkind\tinstance\tclock"
set lockups 0
set link_length 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lindex $orders $chain] core others
  set behind [dict create]
  set free [lrange $core 0 end-1]
  foreach unit $others {
    set best 0
    set best_gap 1e12
    set index 0
    foreach host $free {
      set distance [gap [lindex $host 1] [lindex $unit 1]]
      if {$distance < $best_gap} {
        set best_gap $distance
        set best $index
      }
      incr index
    }
    dict set behind [[lindex $free $best 0 end] getName] $unit
    set free [lreplace $free $best $best]
  }

  set net [$block findNet "scan_in_buffered_$chain"]
  set position 0
  set flops 0
  set last_point ""
  foreach unit $core {
    set sequence [list [lindex $unit 0]]
    set host [lindex $unit 0 end]
    if {[dict exists $behind [$host getName]]} {
      lappend sequence lockup [lindex [dict get $behind [$host getName]] 0]
    }
    foreach item $sequence {
      if {$item eq "lockup"} {
        set other [lindex $sequence 2 0]
        lassign [centre $host] x0 y0
        lassign [centre $other] x1 y1
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
        $latch setLocation [expr {round(($x0 + $x1) / 2 * $dbu)}] [expr {round(($y0 + $y1) / 2 * $dbu)}]
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [[$host findITerm CLK] getNet]
        set net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
        [$latch findITerm Q] connect $net
        puts $chain_file "$chain\t$position\tlockup\t[$latch getName]\t[dict get $domain_of [$host getName]]"
        incr position
        incr lockups
        continue
      }
      foreach inst $item {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        set point [centre $inst]
        if {$last_point ne ""} {
          set link_length [expr {$link_length + [gap $point $last_point]}]
        }
        set last_point $point
        puts $chain_file "$chain\t$position\tflop\t[$inst getName]\t[dict get $domain_of [$inst getName]]"
        incr position
        incr flops
      }
    }
  }
  [[$block findInst "scan_out_gate_$chain"] findITerm A] connect $net
  puts "scan: chain $chain restitched with $flops flops along its clock branches"
}
close $chain_file
puts [format "scan: %d lockup latches in place of %d, %.0f um between neighbouring flops" $lockups $old_lockups $link_length]

# Legalize the latches
connect_supplies
detailed_placement
check_placement
estimate_parasitics -placement
