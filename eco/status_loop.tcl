# Eldfell-CE status loop ECO

source flow/settings.tcl
source flow/common.tcl
source flow/stages.tcl
set shift_sdc $::env(ECO_SHIFT_SDC)
set chains_in $::env(ECO_CHAINS_IN)
set chains_out $::env(ECO_CHAINS_OUT)
file mkdir $build/reports

# Open release 1.1's final layout, constraints after the edit
set ::clock_tree_built 1
read_corners
read_db $::env(STAGE_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "eco: opened $::env(STAGE_INPUT)"

proc eco_error {message} {
  flow_error "eco: $message"
}

# Find an instance by the name that the netlist gives it
proc find_inst {name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  eco_error "no instance $name"
}

# Names as the database keeps them, brackets escaped
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_error "[$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    eco_error "net $name exists"
  }
  return $net
}

# Place a new cell at a point, to be legalized with the others
set new_cells {}
proc new_cell {name master x y} {
  global db block dbu new_cells
  set cell_master [$db findMaster $master]
  if {$cell_master eq "NULL"} {
    eco_error "no master $master"
  }
  set inst [odb::dbInst_create $block $cell_master [db_name $name]]
  if {$inst eq "NULL"} {
    eco_error "instance $name exists"
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
  return $inst
}

# A gate with its inputs in order and a new output net
proc gate {name master x y inputs} {
  set inst [new_cell eco_status_$name $master $x $y]
  set pins [dict get {
    NOR2x1 {A B} NAND2x1 {A B} AND2x2 {A B} XOR2x1 {A B} XNOR2x1 {A B} INVx1 {A} AOI22x1 {A1 A2 B1 B2}
  } [lindex [split $master _] 0]]
  foreach pin $pins net $inputs {
    attach $inst $pin $net
  }
  set net [new_net eco_status_${name}_out]
  attach $inst Y $net
  return $net
}

# Copies of a net through its buffer tree, inverter pairs included, so that
# a new load can take the nearest one and leave the tree's root alone
proc buffered_copies {net} {
  set copies [list $net]
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current inverted
    foreach iterm [$current getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal]} continue
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        set parity $inverted
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        set parity [expr {!$inverted}]
      } else {
        continue
      }
      set out [[output_iterm $load] getNet]
      if {$out eq "NULL"} continue
      if {!$parity} {
        lappend copies $out
      }
      lappend queue [list $out $parity]
    }
  }
  return $copies
}

proc driver_centre {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  eco_error "[$net getName] has no driver"
}

# The copy with a pin nearest the point, the root last, since its load slows
# every copy
proc nearest_copy {net x y} {
  set best $net
  set best_distance 1e9
  foreach copy [buffered_copies $net] {
    set distance 1e9
    foreach iterm [$copy getITerms] {
      lassign [centre [$iterm getInst]] px py
      set distance [expr {min($distance, abs($px - $x) + abs($py - $y))}]
    }
    if {$copy eq $net} {
      set distance [expr {$distance + 40.0}]
    }
    if {$distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  puts [format "eco: %s taken from %s, a pin %.1f um away" [$net getName] [$best getName] $best_distance]
  return $best
}

# Refuse a clock net that a clock gate drives, up to the port
proc check_free_clock {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      if {[llength [$net getBTerms]]} {
        return
      }
      eco_error "clock net [$net getName] has no driver"
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      eco_error "clock net [$net getName] is behind the clock gate [$driver getName]"
    }
    set net [[input_iterm $driver] getNet]
  }
}

# Flops of release 1.1 that the loop takes over
# Synthesis keeps every register in its own polarity, so each QN pin gives the
# complement of its register and the reset synchronizers' QN the asserted resets.
set busy_stage1 [find_inst {u_apb_regs.g_status_sync[0].u_sync.stage1$_DFF_P_}]
set busy_stage2 [find_inst {u_apb_regs.g_status_sync[0].u_sync.q$_DFF_P_}]
set ready_stage1 [find_inst {u_apb_regs.g_status_sync[1].u_sync.stage1$_DFF_P_}]
set ready_stage2 [find_inst {u_apb_regs.g_status_sync[1].u_sync.q$_DFF_P_}]
set apb_rst [pin_net [find_inst {u_apb_reset_sync.q$_DFF_P_}] QN]
set core_in_reset [pin_net [find_inst {u_core_reset_to_apb.q$_DFF_P_}] QN]
set rst [pin_net [find_inst {u_core_reset_sync.q$_DFF_P_}] QN]
set apb_in_reset [pin_net [find_inst {u_apb_reset_to_core.q$_DFF_P_}] QN]
set busy_flop [find_inst {u_seq_ctrl.core_status[0]$_DFF_P_}]
set ready_flop [find_inst {u_seq_ctrl.core_status[1]$_DFF_P_}]
set status_n [list [pin_net $busy_flop QN] [pin_net $ready_flop QN]]
set apb_clock [pin_net $busy_stage2 CLK]
set core_clock [pin_net $busy_flop CLK]
check_free_clock $apb_clock
check_free_clock $core_clock
lassign [centre $busy_stage2] apb_x apb_y
lassign [centre $busy_flop] core_x core_y
puts [format "eco: APB cells about (%.1f, %.1f), core cells about (%.1f, %.1f) um" $apb_x $apb_y $core_x $core_y]

# Read the chains that release 1.1 stitched
set chain_rows {}
set channel [open $chains_in]
gets $channel header
while {[gets $channel line] >= 0} {
  lappend chain_rows [split $line \t]
}
close $channel

proc chain_successor {name} {
  global chain_rows
  set wanted [string map {\\ {}} $name]
  for {set index 0} {$index < [llength $chain_rows] - 1} {incr index} {
    lassign [lindex $chain_rows $index] chain position kind instance
    if {[string map {\\ {}} $instance] eq $wanted} {
      set next [lindex $chain_rows [expr {$index + 1}]]
      if {[lindex $next 0] ne $chain} {
        return ""
      }
      return [lindex $next 3]
    }
  }
  eco_error "$name is in no chain"
}

# The scan-in pin that a flop's chain link ends on
proc successor_si {name} {
  set next [chain_successor $name]
  if {$next eq ""} {
    eco_error "$name ends its chain"
  }
  set inst [find_inst [string map {\\ {}} $next]]
  set pin [expr {[string match DLL* [[$inst getMaster] getName]] ? "D" : "SI"}]
  return [$inst findITerm $pin]
}

# Loads of a net that lie on its chain link, buffers of the link included
proc link_loads {net si} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {$iterm eq $si} {
      lappend found $iterm
      continue
    }
    set load [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
      set out [[output_iterm $load] getNet]
      if {[llength [link_loads $out $si]]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Note the layout before the edit, and track the edit in the global route
set_wires
keep_bus_layer
lassign [note_layout] cells_before pins_before
global_route -start_incremental
set chain_edits {}

# Rename the four synchronizer flops that the loop replaces
# BUSY and READY's synchronizers become the acknowledge synchronizer and the
# read pair, in the same places and chain positions.
set ready_link [successor_si [$ready_stage2 getName]]
set busy_link [successor_si [$busy_stage2 getName]]
set ready_read_net [pin_net $ready_stage2 QN]
set ready_chain_loads [link_loads $ready_read_net $ready_link]
set ready_read_loads [lmap iterm [$ready_read_net getITerms] {
  if {![$iterm isInputSignal] || $iterm in $ready_chain_loads} continue
  set iterm
}]
foreach {inst name} [list \
    $ready_stage1 {u_apb_regs.u_status_ack_sync.stage1$_DFF_P_} \
    $ready_stage2 {u_apb_regs.u_status_ack_sync.q$_DFF_P_} \
    $busy_stage1 {u_apb_regs.status_pair[1]$_DFFE_PP_} \
    $busy_stage2 {u_apb_regs.status_pair[0]$_DFFE_PP_}] {
  lappend chain_edits rename [$inst getName] [db_name $name]
  $inst rename [db_name $name]
}
set ack_stage1 $ready_stage1
set old_inputs [list [pin_net $busy_stage1 D] [pin_net $busy_stage2 D] [pin_net $ready_stage1 D]]
set ack_stage2 $ready_stage2
set pair [list $busy_stage2 $busy_stage1]
puts "eco: 4 synchronizer flops renamed to the loop's registers"

# Give the read of bit 1 to the pair's flop
set pair1_net [pin_net $busy_stage1 QN]
foreach iterm $ready_read_loads {
  $iterm disconnect
  $iterm connect $pair1_net
}
puts "eco: [llength $ready_read_loads] read loads of READY moved to the pair"

# New flops of the loop, beside the flops that they join
proc new_flop {name clock x y} {
  global block
  set inst [new_cell $name SDFHx1_ASAP7_75t_R $x $y]
  attach $inst CLK $clock
  set net [new_net [string map {$ _} "eco_status_[regsub -all {[^A-Za-z0-9_]} $name _]"]]
  attach $inst QN $net
  return $inst
}

set req [new_flop {u_apb_regs.status_req$_DFFE_PP_} $apb_clock $apb_x [expr {$apb_y + 0.54}]]
set primed [new_flop {u_apb_regs.status_primed$_DFFE_PP_} $apb_clock $apb_x [expr {$apb_y + 0.81}]]
set settle [list \
  [new_flop {u_apb_regs.status_settle[0]$_DFFE_PP_} $apb_clock $apb_x [expr {$apb_y + 1.08}]] \
  [new_flop {u_apb_regs.status_settle[1]$_DFFE_PP_} $apb_clock $apb_x [expr {$apb_y + 1.35}]]]
set req_stage1 [new_flop {u_seq_ctrl.u_status_req_sync.stage1$_DFF_P_} $core_clock $core_x [expr {$core_y + 0.54}]]
set req_stage2 [new_flop {u_seq_ctrl.u_status_req_sync.q$_DFF_P_} $core_clock $core_x [expr {$core_y + 0.81}]]
set ack [new_flop {u_seq_ctrl.status_ack$_DFFE_PP_} $core_clock $core_x [expr {$core_y + 1.08}]]
set held [list \
  [new_flop {u_seq_ctrl.status_held[0]$_DFFE_PP_} $core_clock $core_x [expr {$core_y - 0.54}]] \
  [new_flop {u_seq_ctrl.status_held[1]$_DFFE_PP_} $core_clock $core_x [expr {$core_y - 0.81}]]]

set req_n [pin_net $req QN]
set primed_n [pin_net $primed QN]
set ack_seen_n [pin_net $ack_stage2 QN]
set ack_n [pin_net $ack QN]
set req_seen_n [pin_net $req_stage2 QN]
set held_n [lmap flop $held { pin_net $flop QN }]
set pair_n [lmap flop $pair { pin_net $flop QN }]

# APB side: settling after a clear, request, first round discarded, read pair
set ax $apb_x
set ay $apb_y
set settle_n [lmap flop $settle { pin_net $flop QN }]
set clear_apb_n [gate apb_clear_n NOR2x1_ASAP7_75t_R $ax $ay [list [nearest_copy $apb_rst $ax $ay] [nearest_copy $core_in_reset $ax $ay]]]
set settled [gate settled NOR2x1_ASAP7_75t_R $ax $ay $settle_n]
set settle0 [gate settle0 INVx1_ASAP7_75t_R $ax $ay [list [lindex $settle_n 0]]]
set settle0_step [gate settle0_step NAND2x1_ASAP7_75t_R $ax $ay [list $settle0 [lindex $settle_n 1]]]
attach [lindex $settle 0] D [gate settle0_next AND2x2_ASAP7_75t_R $ax $ay [list $clear_apb_n $settle0_step]]
set settle1_step [gate settle1_step NAND2x1_ASAP7_75t_R $ax $ay $settle_n]
attach [lindex $settle 1] D [gate settle1_next AND2x2_ASAP7_75t_R $ax $ay [list $clear_apb_n $settle1_step]]
set equal [gate equal XNOR2x1_ASAP7_75t_R $ax $ay [list $req_n $ack_seen_n]]
set not_done [gate not_done NAND2x1_ASAP7_75t_R $ax $ay [list $equal $settled]]
set req_toggle [gate req_toggle XOR2x1_ASAP7_75t_R $ax $ay [list $req_n $not_done]]
attach $req D [gate req_next AND2x2_ASAP7_75t_R $ax $ay [list $clear_apb_n $req_toggle]]
set primed_or_done [gate primed_or_done NAND2x1_ASAP7_75t_R $ax $ay [list $primed_n $not_done]]
attach $primed D [gate primed_next AND2x2_ASAP7_75t_R $ax $ay [list $clear_apb_n $primed_or_done]]
set load [gate load NOR2x1_ASAP7_75t_R $ax $ay [list $not_done $primed_n]]
set keep [gate keep INVx1_ASAP7_75t_R $ax $ay [list $load]]
foreach bit {0 1} {
  set chosen [gate pair_choice$bit AOI22x1_ASAP7_75t_R $ax $ay [list $load [lindex $held_n $bit] $keep [lindex $pair_n $bit]]]
  attach [lindex $pair $bit] D [gate pair_next$bit AND2x2_ASAP7_75t_R $ax $ay [list $clear_apb_n $chosen]]
}
attach $ack_stage1 D [gate ack_in INVx1_ASAP7_75t_R $ax $ay [list $ack_n]]

# Core side: answer each request level once, paused through a core reset
set cx $core_x
set cy $core_y
set apb_in_reset_near [nearest_copy $apb_in_reset $cx $cy]
set clear_core_n [gate core_clear_n NOR2x1_ASAP7_75t_R $cx $cy [list [nearest_copy $rst $cx $cy] $apb_in_reset_near]]
set apb_running [gate apb_running INVx1_ASAP7_75t_R $cx $cy [list $apb_in_reset_near]]
attach $req_stage1 D [gate req_in INVx1_ASAP7_75t_R $cx $cy [list $req_n]]
attach $req_stage2 D [gate req_stage INVx1_ASAP7_75t_R $cx $cy [list [pin_net $req_stage1 QN]]]
set serve [gate serve XOR2x1_ASAP7_75t_R $cx $cy [list $req_seen_n $ack_n]]
set take [gate take AND2x2_ASAP7_75t_R $cx $cy [list $serve $clear_core_n]]
set keep_held [gate keep_held NAND2x1_ASAP7_75t_R $cx $cy [list $serve $clear_core_n]]
set ack_toggle [gate ack_toggle XNOR2x1_ASAP7_75t_R $cx $cy [list $ack_n $take]]
attach $ack D [gate ack_next AND2x2_ASAP7_75t_R $cx $cy [list $apb_running $ack_toggle]]
foreach bit {0 1} {
  attach [lindex $held $bit] D [gate held_next$bit AOI22x1_ASAP7_75t_R $cx $cy [list $take [lindex $status_n $bit] $keep_held [lindex $held_n $bit]]]
}
puts "eco: [llength $new_cells] cells of the loop added"

# Scan enable from a nearby leaf with room for another load
proc scan_enable_near {x y} {
  global block scan_enable_leaf_pins
  set best NULL
  set best_distance 1e9
  foreach net [$block getNets] {
    if {![string match scan_enable_* [$net getName]]} continue
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads < 1 || $loads >= $scan_enable_leaf_pins} continue
    lassign [driver_centre $net] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    eco_error "no scan enable leaf with room near ($x, $y)"
  }
  return $best
}

# Put new flops into a chain link, in order, ahead of the pin that ends it
proc insert_in_link {link_end flops} {
  set net [$link_end getNet]
  $link_end disconnect
  foreach flop $flops {
    attach $flop SI $net
    set net [pin_net $flop QN]
  }
  $link_end connect $net
}

set apb_flops [list $req $primed {*}$settle]
foreach flop $apb_flops {
  lassign [centre $flop] x y
  attach $flop SE [scan_enable_near $x $y]
}
insert_in_link $busy_link $apb_flops
lappend chain_edits insert [$busy_stage2 getName] [lmap flop $apb_flops { $flop getName }]

# Core flops go into the nearest link between two core flops, away from
# synchronizers, whose first stage may feed only its second
set core_flops [list $req_stage1 $req_stage2 $ack {*}$held]
set best ""
set best_distance 1e9
for {set index 0} {$index < [llength $chain_rows] - 1} {incr index} {
  lassign [lindex $chain_rows $index] chain position kind instance clock
  lassign [lindex $chain_rows [expr {$index + 1}]] next_chain - next_kind next_instance next_clock
  if {$next_chain ne $chain || $kind ne "flop" || $next_kind ne "flop" || $clock ne "clk" || $next_clock ne "clk"} continue
  if {[regexp {sync|reset} $instance] || [regexp {sync|reset} $next_instance]} continue
  lassign [centre [find_inst [string map {\\ {}} $next_instance]]] x y
  set distance [expr {abs($x - $core_x) + abs($y - $core_y)}]
  if {$distance < $best_distance} {
    set best $instance
    set best_distance $distance
  }
}
puts [format "eco: core flops join the chain after %s, %.1f um away" $best $best_distance]
foreach flop $core_flops {
  lassign [centre $flop] x y
  attach $flop SE [scan_enable_near $x $y]
}
set core_link [successor_si $best]
insert_in_link $core_link $core_flops
lappend chain_edits insert [string map {\\ {}} $best] [lmap flop $core_flops { $flop getName }]

# Sweep the logic that only fed the replaced synchronizers
set removed_cells {}
set queue [lmap net $old_inputs { $net getName }]
while {[llength $queue]} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
  set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  if {[llength $loads]} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL" && ![[$driver getMaster] isSequential] && ![[$driver getMaster] isBlock]} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [[$iterm getNet] getName]
      }
    }
    lappend removed_cells [$driver getName] [[$driver getMaster] getName]
    odb::dbInst_destroy $driver
  }
  if {![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}
puts "eco: [expr {[llength $removed_cells] / 2}] cells that fed only the replaced synchronizers removed"
foreach {name master} $removed_cells {
  puts "eco: removed $name ($master)"
}

# Spare cells in clusters across the core, inputs tied low
# The count, mix and pitch are derived in the flow document.
set spare_mix {
  NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 AOI22x1_ASAP7_75t_R 1 OAI22x1_ASAP7_75t_R 1
  INVx2_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 1
}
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

# Move a point off the macros, sideways to the nearer edge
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

set spare_cells {}
set clusters 0
set columns [expr {int(($core_x1 - $core_x0) / $spare_pitch_x)}]
set rows [expr {int(($core_y1 - $core_y0) / $spare_pitch_y)}]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$core_x0 + ($column + 0.5) * ($core_x1 - $core_x0) / $columns}]
    set y [expr {$core_y0 + ($row + 0.5) * ($core_y1 - $core_y0) / $rows}]
    lassign [off_macros $x $y] x y
    if {$x < $core_x0 + 3 || $x > $core_x1 - 3} continue
    set prefix spare_${column}_${row}
    set tie [new_cell ${prefix}_tie TIELOx1_ASAP7_75t_R $x $y]
    set low [new_net ${prefix}_low]
    attach $tie L $low
    lappend spare_cells $tie
    set index 0
    foreach {master count} $spare_mix {
      for {set copy 0} {$copy < $count} {incr copy} {
        set inst [new_cell ${prefix}_[incr index] $master $x $y]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            $iterm connect $low
          }
        }
        lappend spare_cells $inst
      }
    }
    incr clusters
  }
}
puts "eco: [llength $spare_cells] spare cells in $clusters clusters"

# Take the fill off around every new cell and legalize the new cells alone
proc clear_fill {x y half_width half_height} {
  global block dbu
  set removed 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} continue
    lassign [centre $inst] fx fy
    if {abs($fx - $x) <= $half_width && abs($fy - $y) <= $half_height} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

set fill_removed 0
set windows {}
foreach inst $new_cells {
  lassign [centre $inst] x y
  dict set windows [format "%.0f %.0f" $x $y] [expr {[string match spare_* [$inst getName]] ? 4.0 : 12.0}]
}
dict for {key size} $windows {
  lassign $key x y
  incr fill_removed [clear_fill $x $y $size [expr {$size / 2}]]
}
puts "eco: $fill_removed fill cells taken off in [dict size $windows] windows"

# Legalize the new cells, every other cell locked in place
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
connect_supplies
check_placement

# Read both modes, the shift constraints with the loop's own lines
read_constraints $func_sdc
set_mode shift
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
read_shift_constraints
set_mode func
puts "stage: constraints read on the edited netlist"

# Route the changed nets
set touched [touched_nets $cells_before $pins_before]
take_wires_off $touched
puts "eco: [llength $touched] nets routed again"
global_route -end_incremental
lassign [route_changes eco 7_1_eco] markers faults
extract_and_read 7_1_routed
report_figures 7_1_routed

# Repair the new and changed ends to the recovery stage's guards
set setup_guard 20.0
set hold_guard 6.0
set scenes {slow fast shift_slow shift_fast}
proc worst {kind} {
  global scenes
  tcl::mathfunc::min {*}[lmap scene $scenes { worst_slack -$kind -corner $scene }]
}
set rerouted [lmap net $touched { $net getName }]

# Raise the hold uncertainty of the new and changed ends by 2 ps for the
# repair, so that they are padded to 8 ps. On the first build of this stage the
# new chain link into the core read 6.0 ps here and 4.5 ps at sign-off, under
# release 1.1's 4.9 ps. A pin's uncertainty takes the place of its clock's,
# and it is taken off again before the stage's figures.
set apb_end_flops [list {*}$pair $ack_stage1 $ack_stage2 {*}$apb_flops]
set core_end_flops [list {*}$core_flops [$busy_link getInst] [$core_link getInst]]
set end_flops [concat $apb_end_flops $core_end_flops]
set end_margin 2.0
foreach mode {shift func} {
  set_mode $mode
  foreach flops [list $apb_end_flops $core_end_flops] clock_uncertainty {150.0 8.0} {
    foreach flop $flops {
      set pin [get_pins [get_full_name [sta::db_to_sta_pin [$flop findITerm CLK]]]]
      set_clock_uncertainty -hold [expr {$clock_uncertainty + $end_margin}] $pin
    }
  }
}
set_mode func
puts [format "eco: hold uncertainty raised by %.1f ps at %d new and changed ends for the repair" $end_margin [llength $end_flops]]

for {set round 0} {$round < 3} {incr round} {
  tee -variable limits -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set repair_limits [expr {[string length [string trim $limits]] > 0}]
  set setup [worst max]
  set hold [worst min]
  puts [format "eco: round %d, setup %.1f ps, hold %.1f ps, limits %s" $round $setup $hold [expr {$repair_limits ? "missed" : "met"}]]
  if {$setup >= $setup_guard && $hold >= $hold_guard && !$repair_limits} break
  lassign [note_layout] cells_before pins_before
  global_route -start_incremental
  if {$repair_limits} {
    repair_design
  }
  if {$setup < $setup_guard} {
    repair_timing -setup -setup_margin $setup_guard
  }
  if {$hold < $hold_guard} {
    repair_missed_hold $hold_guard
  }
  set round_cells [lmap inst [$block getInsts] { if {[dict exists $cells_before [$inst getName]]} continue; set inst }]
  legalize_changes $cells_before
  set touched [touched_nets $cells_before $pins_before]
  take_wires_off $touched
  lappend rerouted {*}[lmap net $touched { $net getName }]
  puts "eco: [llength $round_cells] cells added in round $round, [llength $touched] nets routed again"
  global_route -end_incremental
  lassign [route_changes eco 7_1_eco] markers faults
  extract_and_read 7_1_routed
}
foreach mode {shift func} {
  set_mode $mode
  foreach flop $end_flops {
    unset_clock_uncertainty -hold [get_pins [get_full_name [sta::db_to_sta_pin [$flop findITerm CLK]]]]
  }
}
set_mode func
check_supplies
save_stage 7_1_eco
report_figures 7_1_eco
report_paths 7_1_eco
puts "eco: [llength [lsort -unique $rerouted]] nets routed again in all"

# Write the chains with the loop's flops
set rows {}
foreach row $chain_rows {
  lassign $row chain position kind instance clock
  foreach {edit from to} $chain_edits {
    if {$edit eq "rename" && [string map {\\ {}} $from] eq [string map {\\ {}} $instance]} {
      set instance $to
    }
  }
  set name [string map {\\ {}} $instance]
  lappend rows [list $chain $kind $instance $clock]
  foreach {edit from to} $chain_edits {
    if {$edit eq "insert" && [string map {\\ {}} $from] eq $name} {
      foreach flop $to {
        set flop_clock [expr {[string match *u_apb_regs* $flop] ? "apb_clk" : "clk"}]
        lappend rows [list $chain flop $flop $flop_clock]
      }
    }
  }
}
set channel [open $chains_out w]
puts $channel $header
set position 0
set previous ""
foreach row $rows {
  lassign $row chain kind instance clock
  if {$chain ne $previous} {
    set position 0
    set previous $chain
  }
  puts $channel [join [list $chain $position $kind $instance $clock] \t]
  incr position
}
close $channel
puts "eco: [llength $rows] chain entries written to $chains_out"
