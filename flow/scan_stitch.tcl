# Eldfell-CE scan chains

source flow/settings.tcl
source flow/common.tcl
source flow/stages.tcl
read_kit
read_db $::env(STAGE_INPUT)
read_constraints $func_sdc
set_wires

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set band_height 2.16
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set port_buffer_master [$db findMaster $port_buffer]

proc pin_centre {port} {
  global block dbu
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    flow_error "net $name already exists"
  }
  return $net
}

proc new_cell {master name x y} {
  global block dbu
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    flow_error "instance $name already exists"
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# The net that an output pin drives, made if the pin is open
proc driven_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [new_net "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Find the clock domain of every register by the clock ports that reach it
# Buffers, inverters and clock gates pass the clock on. An inverted clock
# would make a falling-edge domain, which the chains do not expect.
set domain_of [dict create]
foreach port {clk apb_clk} {
  set queue [list [list [[$block findBTerm $port] getNet] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match ICG* [$master getName]]} {
        if {$pin eq "CLK"} {
          lappend queue [list [[$inst findITerm GCLK] getNet] $inverted]
        }
      } elseif {[is_buffer $inst]} {
        set out [[output_iterm $inst] getNet]
        if {$out ne "NULL"} {
          lappend queue [list $out [expr {$inverted ^ [is_inverter $inst]}]]
        }
      } elseif {[$master isSequential] && ![$master isBlock] && $pin eq "CLK"} {
        if {$inverted} {
          flow_error "[$inst getName] is clocked by an inverted $port"
        }
        dict set domain_of [$inst getName] $port
      }
    }
  }
}

# Collect the scan flops
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {![dict exists $domain_of $name]} {
    flow_error "scan flop $name is reached by no clock port"
  }
  lappend flops $inst
}
set flop_count [llength $flops]
puts "scan: $flop_count scan flops, [llength [lsearch -all [dict values $domain_of] apb_clk]] of them clocked by apb_clk"

# Pair each synchronizer's first stage with its second
# The second stage follows the first in its chain, so the first stage feeds
# nothing but the next flop, and no chain ends on it.
# Synthesis may name the second stage after the port that it drives, so the
# partner is found by connection: the one flop that the first stage feeds,
# through the inverter that a flop with only an inverted output needs.
set flop_names [dict create]
foreach inst $flops {
  dict set flop_names [$inst getName] 1
}
set second_of [dict create]
set paired [dict create]
foreach inst $flops {
  set name [$inst getName]
  if {![string match {*.stage1$*} $name]} continue
  set partners {}
  set nets [list [[output_iterm $inst] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach sink [$net getITerms] {
      set reader [$sink getInst]
      if {$reader eq $inst || ![$sink isInputSignal]} continue
      if {[dict exists $flop_names [$reader getName]]} {
        lappend partners $reader
      } elseif {[is_buffer $reader] || [is_inverter $reader]} {
        lappend nets [[output_iterm $reader] getNet]
      }
    }
  }
  if {[llength $partners] != 1} {
    flow_error "synchronizer stage $name feeds [llength $partners] flops, not one second stage"
  }
  set partner [lindex $partners 0]
  dict set second_of $name $partner
  dict set paired [$partner getName] 1
}
puts "scan: [dict size $second_of] synchronizers keep their two stages together"

# Make the units of the chains: a flop, or a synchronizer's two stages
set units {}
foreach inst $flops {
  set name [$inst getName]
  if {[dict exists $paired $name]} continue
  set members [list $inst]
  if {[dict exists $second_of $name]} {
    lappend members [dict get $second_of $name]
  }
  lassign [centre $inst] x y
  lappend units [list $x $y [dict get $domain_of $name] $members]
}

# Cut the core into vertical slices of equal flop count, one for each chain
set units [lsort -real -index 0 $units]
set slices [dict create]
set taken 0
foreach unit $units {
  dict lappend slices [expr {min($chain_count - 1, $taken * $chain_count / $flop_count)}] $unit
  incr taken [llength [lindex $unit 3]]
}

# Order a set of units in bands that alternate in direction
proc snake {units from_north} {
  global band_height
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    if {$from_north} {
      set band [expr {int(floor(-$y / $band_height))}]
    } else {
      set band [expr {int(floor($y / $band_height))}]
    }
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $unit]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed { lindex $item 2 }]
}

# Run each chain south down the west half of its slice and back north up the
# east half, so that it starts and ends near the scan pins on the north edge
# The scan ports are timed on the core clock, so every chain starts and ends
# on core flops. The flops of other domains go in one block where the first
# of them comes along.
set port_clock clk
set chains {}
dict for {index slice} $slices {
  set xs [lsort -real [lmap unit $slice { lindex $unit 0 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach unit $slice {
    if {[lindex $unit 0] < $middle} {
      lappend west $unit
    } else {
      lappend east $unit
    }
  }
  set core {}
  set others [dict create]
  set split -1
  foreach unit [concat [snake $west 1] [snake $east 0]] {
    set domain [lindex $unit 2]
    if {$domain eq $port_clock} {
      lappend core $unit
    } else {
      if {$split < 0} {
        set split [llength $core]
      }
      dict lappend others $domain $unit
    }
  }
  if {[llength $core] < 2} {
    flow_error "scan chain $index has fewer than two $port_clock flops to start and end on"
  }
  set split [expr {min(max($split, 1), [llength $core] - 1)}]
  set segments [list [list $port_clock [lrange $core 0 [expr {$split - 1}]]]]
  dict for {domain domain_units} $others {
    lappend segments [list $domain $domain_units]
  }
  lappend segments [list $port_clock [lrange $core $split end]]
  lappend chains $segments
}

# Free every scan input from the placeholder loop on its own flop
foreach inst $flops {
  set si [$inst findITerm SI]
  if {[$si getNet] ne "NULL"} {
    $si disconnect
  }
}

# Buffer each scan input at its pin
set chain_inputs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  lassign [pin_centre "scan_in\[$chain\]"] x y
  set buffer [new_cell $port_buffer_master "scan_in_buffer_$chain" $x [expr {$y - 2.0}]]
  [input_iterm $buffer] connect $port_net
  set net [new_net "scan_in_buffered_$chain"]
  [output_iterm $buffer] connect $net
  lappend chain_inputs $net
}

# Stitch the chains and put a lockup latch at each change of domain
# The latch is open while the launching clock is low, so data that crosses to
# the other domain waits half a shift cycle and the capture edge may come late.
set chain_file [open $build/scan_chains.tsv w]
puts $chain_file "chain\tposition\tkind\tinstance\tclock"
set lockups 0
set link_length 0.0
set chain_outputs {}
set chain_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [lindex $chain_inputs $chain]
  set position 0
  set length 0
  set last_flop ""
  foreach segment [lindex $chains $chain] {
    lassign $segment domain domain_units
    if {$last_flop ne "" && [dict get $domain_of [$last_flop getName]] ne $domain} {
      lassign [centre $last_flop] x0 y0
      lassign [centre [lindex $domain_units 0 3 0]] x1 y1
      set latch [new_cell $lockup_master "scan_lockup_${chain}_$lockups" [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
      set net [new_net "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $net
      puts $chain_file "$chain\t$position\tlockup\t[$latch getName]\t[dict get $domain_of [$last_flop getName]]"
      incr position
      incr lockups
    }
    foreach unit $domain_units {
      foreach inst [lindex $unit 3] {
        [$inst findITerm SI] connect $net
        set net [driven_net [$inst findITerm QN]]
        lassign [centre $inst] x y
        if {$position > 0} {
          set link_length [expr {$link_length + abs($x - $last_x) + abs($y - $last_y)}]
        }
        set last_x $x
        set last_y $y
        puts $chain_file "$chain\t$position\tflop\t[$inst getName]\t$domain"
        incr position
        incr length
        set last_flop $inst
      }
    }
  }
  lappend chain_outputs $net
  lappend chain_lengths $length
}
close $chain_file

# Drive each scan output from its chain through the port buffer
# Until now the port buffer read a tie cell.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port "scan_out\[$chain\]"
  set port_net [[$block findBTerm $port] getNet]
  set driver NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![is_buffer $driver] || [is_inverter $driver]} {
    lassign [pin_centre $port] x y
    set driver [new_cell $port_buffer_master "scan_out_buffer_$chain" $x [expr {$y - 2.0}]]
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
    }
    [output_iterm $driver] connect $port_net
  }
  set input [input_iterm $driver]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect [lindex $chain_outputs $chain]
  puts "scan: chain $chain has [lindex $chain_lengths $chain] flops from scan_in\[$chain\] to $port"
}
puts [format "scan: %d lockup latches, %.0f um between neighbours in the chains" $lockups $link_length]

# Collect the scan enable pins behind the port and the buffers that feed them
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set enable_pins {}
set enable_buffers {}
set queue [list [list $enable_net 0]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend enable_buffers $inst
      lappend queue [list [[output_iterm $inst] getNet] [expr {$inverted ^ [is_inverter $inst]}]]
      continue
    }
    if {[[$iterm getMTerm] getName] ni {SE}} {
      flow_error "$scan_enable_port reaches [$inst getName]/[[$iterm getMTerm] getName], which is no scan or test enable"
    }
    if {$inverted} {
      flow_error "$scan_enable_port reaches [$inst getName] inverted"
    }
    lappend enable_pins $iterm
  }
}
puts "scan: $scan_enable_port reaches [llength $enable_pins] enable pins through [llength $enable_buffers] buffers"

# Take the old enable buffers out
foreach iterm $enable_pins {
  $iterm disconnect
}
foreach inst $enable_buffers {
  set out [[output_iterm $inst] getNet]
  odb::dbInst_destroy $inst
  if {$out ne "NULL" && [llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
    odb::dbNet_destroy $out
  }
}

# Split a set of {pin x y} across its longer side into groups of at most size
proc split_groups {sinks size} {
  set count [llength $sinks]
  set groups [expr {($count + $size - 1) / $size}]
  if {$groups <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $sinks]
  set cut [expr {$count * ($groups / 2) / $groups}]
  concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $size] [split_groups [lrange $sorted $cut end] $size]
}

# Build the scan enable tree by location, level by level, up to the port
# Leaves drive at most 24 pins and each level above at most 12 buffers. The
# enable is a constant in both modes, so the repairs see no slew on it and
# would shrink its buffers: they are held.
set sinks [lmap iterm $enable_pins { concat [list $iterm] [centre [$iterm getInst]] }]
set level 0
set group_size $scan_enable_leaf_pins
set tree_cells 0
set enable_tree {}
while {[llength $sinks] > 1} {
  set master [$db findMaster [expr {$level == 0 ? "BUFx4_ASAP7_75t_R" : "BUFx8_ASAP7_75t_R"}]]
  set groups [split_groups $sinks $group_size]
  if {[llength $groups] == 1} {
    lassign [pin_centre $scan_enable_port] x y
    set groups [list [lindex $groups 0]]
    set at [list [list $x [expr {$y - 2.0}]]]
  } else {
    set at [lmap group $groups {
      list [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}] \
        [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / [llength $group]}]
    }]
  }
  set next {}
  foreach group $groups place $at {
    lassign $place x y
    set buffer [new_cell $master "scan_enable_buffer_${level}_$tree_cells" $x $y]
    lappend enable_tree $buffer
    set net [new_net "scan_enable_${level}_$tree_cells"]
    [output_iterm $buffer] connect $net
    foreach sink $group {
      [lindex $sink 0] connect $net
    }
    lappend next [list [input_iterm $buffer] $x $y]
    incr tree_cells
  }
  set sinks $next
  set group_size 12
  incr level
}
[lindex $sinks 0 0] connect $enable_net
foreach buffer $enable_tree {
  set_dont_touch [sta::db_to_sta_inst $buffer]
}
puts "scan: $scan_enable_port tree of $tree_cells buffers in $level levels"

# Hold each scan output low in functional use
# Each chain ends on a functional flop, so without a gate its scan_out would
# follow that flop's data with scan_en low, where the interface gives 0.
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set buffer NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "NULL"} {
    flow_error "scan_out\[$chain\] has no driver"
  }
  set buffer_input [input_iterm $buffer]
  set chain_net [$buffer_input getNet]
  lassign [centre $buffer] x y
  set gate [new_cell $gate_master "scan_out_gate_$chain" $x [expr {$y - 1.0}]]
  set gated_net [new_net "scan_out_gated_$chain"]
  $buffer_input disconnect
  $buffer_input connect $gated_net
  [output_iterm $gate] connect $gated_net
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect $enable_net
}
puts "scan: $chain_count scan outputs gated by $scan_enable_port"

# Remove buffers and tie cells that drive nothing any more
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![is_buffer $inst] && ![string match TIE* $master_name]} continue
    set out [output_iterm $inst]
    set net [$out getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set again 1
  }
}
puts "scan: removed $removed cells left without a load"

# Legalize the new cells
connect_supplies
detailed_placement
check_placement
check_supplies

save_stage 3_1_stitch
