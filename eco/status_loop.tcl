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
    NOR3x1 {A B C} AND3x1 {A B C} NAND3x1 {A B C} OR5x1 {A B C D E}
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
set sync_stage1 {}
set sync_stage2 {}
foreach bit {0 1 2 3} {
  lappend sync_stage1 [find_inst "u_apb_regs.g_status_sync\[$bit\].u_sync.stage1\$_DFF_P_"]
  lappend sync_stage2 [find_inst "u_apb_regs.g_status_sync\[$bit\].u_sync.q\$_DFF_P_"]
}
set apb_rst [pin_net [find_inst {u_apb_reset_sync.q$_DFF_P_}] QN]
set core_in_reset [pin_net [find_inst {u_core_reset_to_apb.q$_DFF_P_}] QN]
set apb_in_reset [pin_net [find_inst {u_apb_reset_to_core.q$_DFF_P_}] QN]
set status_flops [lmap bit {0 1 2 3} { find_inst "u_seq_ctrl.core_status\[$bit\]\$_DFF_P_" }]
set apb_clock [pin_net [lindex $sync_stage2 0] CLK]
set core_clock [pin_net [lindex $status_flops 0] CLK]
check_free_clock $apb_clock
check_free_clock $core_clock
lassign [centre [lindex $sync_stage2 0]] apb_x apb_y
lassign [centre [lindex $status_flops 0]] core_x core_y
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

# Loads that a net's forward cone carries to a register matching pattern
proc reaches_register {iterm pattern} {
  set queue [list [$iterm getInst]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      if {[string match $pattern [$inst getName]]} {
        return 1
      }
      continue
    }
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      foreach load [[$out getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend queue [$load getInst]
        }
      }
    }
  }
  return 0
}

# Split the release logic's loads off the BANKb_SEEN synchronizers
# Release 1.1 ends a release on the synchronized level, which the read of
# CORE_STATUS also takes. The renamed flops keep the read and their chain
# links, and the release moves to the loaded word.
set release_loads {}
foreach bit {2 3} {
  set flop [lindex $sync_stage2 $bit]
  set link [successor_si [$flop getName]]
  set net [pin_net $flop QN]
  set chain_loads [link_loads $net $link]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || $iterm in $chain_loads} continue
    if {[reaches_register $iterm {*g_bank*releasing*}]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    eco_error "no release load on [$net getName]"
  }
  lappend release_loads $loads
}
puts "eco: [llength [concat {*}$release_loads]] release loads found on BANK0_SEEN and BANK1_SEEN"

# Note the layout before the edit, and track the edit in the global route
set_wires
keep_bus_layer
lassign [note_layout] cells_before pins_before
global_route -start_incremental
set chain_edits {}

# Rename the release 1.1 flops that the loop takes over
# The eight CORE_STATUS synchronizer flops become the APB side's registers in
# their places and chain positions.
set old_inputs [lmap flop [concat $sync_stage1 $sync_stage2] { pin_net $flop D }]
set apb_link [successor_si [[lindex $sync_stage2 0] getName]]
set renames [list \
  [lindex $sync_stage1 0] {u_apb_regs.u_status_toggle_sync.stage1$_DFF_P_} \
  [lindex $sync_stage1 1] {u_apb_regs.u_status_toggle_sync.q$_DFF_P_} \
  [lindex $sync_stage1 2] {u_apb_regs.status_taken$_DFF_P_} \
  [lindex $sync_stage1 3] {u_apb_regs.status_loaded$_DFFE_PP_} \
  [lindex $sync_stage2 0] {u_apb_regs.status_word[0]$_DFFE_PP_} \
  [lindex $sync_stage2 1] {u_apb_regs.status_word[1]$_DFFE_PP_} \
  [lindex $sync_stage2 2] {u_apb_regs.status_word[2]$_DFFE_PP_} \
  [lindex $sync_stage2 3] {u_apb_regs.status_word[3]$_DFFE_PP_}]
foreach {inst name} $renames {
  lappend chain_edits rename [$inst getName] [db_name $name]
  $inst rename [db_name $name]
}
lassign $sync_stage1 toggle_stage1 toggle_stage2 taken loaded
set word $sync_stage2
puts "eco: [expr {[llength $renames] / 2}] flops renamed to the loop's registers"

# New flops of the loop, beside the flops that they join
proc new_flop {name clock x y} {
  global block
  set inst [new_cell $name SDFHx1_ASAP7_75t_R $x $y]
  attach $inst CLK $clock
  set net [new_net [string map {$ _} "eco_status_[regsub -all {[^A-Za-z0-9_]} $name _]"]]
  attach $inst QN $net
  return $inst
}

set cleared [new_flop {u_apb_regs.status_cleared$_DFF_P_} $apb_clock $apb_x [expr {$apb_y + 0.54}]]
set refresh [new_flop {u_apb_regs.status_refresh$_DFFE_PP_} $apb_clock $apb_x [expr {$apb_y + 0.81}]]
set step 0.27
set core_new {
  late0 {u_seq_ctrl.commit_seen_late[0]$_DFF_P_}
  late1 {u_seq_ctrl.commit_seen_late[1]$_DFF_P_}
  toggle {u_seq_ctrl.status_toggle$_DFFE_PP_}
  held0 {u_seq_ctrl.status_held[0]$_DFFE_PP_}
  held1 {u_seq_ctrl.status_held[1]$_DFFE_PP_}
  held2 {u_seq_ctrl.status_held[2]$_DFFE_PP_}
  held3 {u_seq_ctrl.status_held[3]$_DFFE_PP_}
  refreshed {u_seq_ctrl.status_refreshed$_DFFE_PP_}
  taken_stage1 {u_seq_ctrl.u_status_taken_sync.stage1$_DFF_P_}
  taken_stage2 {u_seq_ctrl.u_status_taken_sync.q$_DFF_P_}
  refresh_stage1 {u_seq_ctrl.u_status_refresh_sync.stage1$_DFF_P_}
  refresh_stage2 {u_seq_ctrl.u_status_refresh_sync.q$_DFF_P_}
}
set index 0
set core_flops {}
foreach {key name} $core_new {
  set offset [expr {(($index % 2) ? -1 : 1) * (2 + $index / 2) * $step}]
  set core($key) [new_flop $name $core_clock $core_x [expr {$core_y + $offset}]]
  lappend core_flops $core($key)
  incr index
}
set status $status_flops
set seen_late [list $core(late0) $core(late1)]
set held [list $core(held0) $core(held1) $core(held2) $core(held3)]

# Complements of the loop's registers
set n_toggle_stage1 [pin_net $toggle_stage1 QN]
set n_toggle_seen [pin_net $toggle_stage2 QN]
set n_taken [pin_net $taken QN]
set n_loaded [pin_net $loaded QN]
set n_word [lmap flop $word { pin_net $flop QN }]
set n_cleared [pin_net $cleared QN]
set n_refresh [pin_net $refresh QN]
set n_toggle [pin_net $core(toggle) QN]
set n_held [lmap flop $held { pin_net $flop QN }]
set n_status [lmap flop $status { pin_net $flop QN }]
set n_refreshed [pin_net $core(refreshed) QN]
set n_taken_seen [pin_net $core(taken_stage2) QN]
set n_refresh_seen [pin_net $core(refresh_stage2) QN]

# APB side: toggle synchronizer, taken level, load, clear and refresh
set ax $apb_x
set ay $apb_y
set apb_rst_near [nearest_copy $apb_rst $ax $ay]
set clear_n [gate apb_clear_n NOR2x1_ASAP7_75t_R $ax $ay [list $apb_rst_near [nearest_copy $core_in_reset $ax $ay]]]
set clear [gate apb_clear INVx1_ASAP7_75t_R $ax $ay [list $clear_n]]
attach $toggle_stage1 D [gate toggle_in INVx1_ASAP7_75t_R $ax $ay [list $n_toggle]]
attach $toggle_stage2 D [gate toggle_stage INVx1_ASAP7_75t_R $ax $ay [list $n_toggle_stage1]]
attach $taken D [gate taken_next INVx1_ASAP7_75t_R $ax $ay [list $n_toggle_seen]]
set load [gate load XOR2x1_ASAP7_75t_R $ax $ay [list $n_toggle_seen $n_taken]]
set keep [gate keep XNOR2x1_ASAP7_75t_R $ax $ay [list $n_toggle_seen $n_taken]]
foreach bit {0 1 2 3} {
  set chosen [gate word_choice$bit AOI22x1_ASAP7_75t_R $ax $ay [list $load [lindex $n_held $bit] $keep [lindex $n_word $bit]]]
  attach [lindex $word $bit] D [gate word_next$bit AND2x2_ASAP7_75t_R $ax $ay [list $clear_n $chosen]]
}
set loaded_or_load [gate loaded_or_load NAND2x1_ASAP7_75t_R $ax $ay [list $keep $n_loaded]]
attach $loaded D [gate loaded_next AND2x2_ASAP7_75t_R $ax $ay [list $clear_n $loaded_or_load]]
attach $cleared D $clear
set clear_ended [gate clear_ended NOR2x1_ASAP7_75t_R $ax $ay [list $n_cleared $clear]]
set refresh_change [gate refresh_change XOR2x1_ASAP7_75t_R $ax $ay [list $n_refresh $clear_ended]]
attach $refresh D [gate refresh_next NOR2x1_ASAP7_75t_R $ax $ay [list $apb_rst_near $refresh_change]]

# Move the release loads to the loaded word
set is_loaded [gate is_loaded INVx1_ASAP7_75t_R $ax $ay [list $n_loaded]]
foreach bit {2 3} loads $release_loads {
  set free [gate release_free$bit AND2x2_ASAP7_75t_R $ax $ay [list [lindex $n_word $bit] $is_loaded]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $free
  }
}

# Core side: aligned word, synchronizers, send and clear in the APB reset
set cx $core_x
set cy $core_y
# BANKb_SEEN's flops keep their places and take commit_seen one cycle late
foreach bit {2 3} late $seen_late {
  attach $late D [pin_net [lindex $status $bit] D]
  attach [lindex $status $bit] D [gate status_in$bit INVx1_ASAP7_75t_R $cx $cy [list [pin_net $late QN]]]
}
attach $core(taken_stage1) D [gate taken_in INVx1_ASAP7_75t_R $cx $cy [list $n_taken]]
attach $core(taken_stage2) D [gate taken_stage INVx1_ASAP7_75t_R $cx $cy [list [pin_net $core(taken_stage1) QN]]]
attach $core(refresh_stage1) D [gate refresh_in INVx1_ASAP7_75t_R $cx $cy [list $n_refresh]]
attach $core(refresh_stage2) D [gate refresh_stage INVx1_ASAP7_75t_R $cx $cy [list [pin_net $core(refresh_stage1) QN]]]
set apb_running [gate apb_running INVx1_ASAP7_75t_R $cx $cy [list [nearest_copy $apb_in_reset $cx $cy]]]
set differs {}
foreach bit {0 1 2 3} {
  lappend differs [gate differs$bit XOR2x1_ASAP7_75t_R $cx $cy [list [lindex $n_status $bit] [lindex $n_held $bit]]]
}
lappend differs [gate refresh_due XOR2x1_ASAP7_75t_R $cx $cy [list $n_refresh_seen $n_refreshed]]
set wanted [gate wanted OR5x1_ASAP7_75t_R $cx $cy $differs]
set free_to_send [gate free_to_send XNOR2x1_ASAP7_75t_R $cx $cy [list $n_taken_seen $n_toggle]]
set send [gate send AND3x1_ASAP7_75t_R $cx $cy [list $free_to_send $wanted $apb_running]]
set hold_word [gate hold_word NAND3x1_ASAP7_75t_R $cx $cy [list $free_to_send $wanted $apb_running]]
set toggle_change [gate toggle_change XNOR2x1_ASAP7_75t_R $cx $cy [list $n_toggle $send]]
attach $core(toggle) D [gate toggle_next AND2x2_ASAP7_75t_R $cx $cy [list $apb_running $toggle_change]]
foreach bit {0 1 2 3} {
  set chosen [gate held_choice$bit AOI22x1_ASAP7_75t_R $cx $cy [list $send [lindex $n_status $bit] $hold_word [lindex $n_held $bit]]]
  attach [lindex $held $bit] D [gate held_next$bit AND2x2_ASAP7_75t_R $cx $cy [list $apb_running $chosen]]
}
set chosen [gate refreshed_choice AOI22x1_ASAP7_75t_R $cx $cy [list $send $n_refresh_seen $hold_word $n_refreshed]]
attach $core(refreshed) D [gate refreshed_next AND2x2_ASAP7_75t_R $cx $cy [list $apb_running $chosen]]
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

set apb_flops [list $cleared $refresh]
foreach flop $apb_flops {
  lassign [centre $flop] x y
  attach $flop SE [scan_enable_near $x $y]
}
insert_in_link $apb_link $apb_flops
lappend chain_edits insert [[lindex $word 0] getName] [lmap flop $apb_flops { $flop getName }]

# Core flops go into the nearest link between two core flops, away from
# synchronizers, whose first stage may feed only its second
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

# Spare cells in clusters across the core
# The count, mix and places are derived in the flow document. Every input is
# tied low but the flop's clock, which hangs from the leaf that the cluster
# list names, so that a metal fix finds the flop on a balanced tree.
set spare_mix {
  NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 AOI22x1_ASAP7_75t_R 1 OAI22x1_ASAP7_75t_R 1
  INVx2_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 1
}
set spare_cells {}
set spare_flops {}
set channel [open $::env(ECO_SPARE_CLUSTERS)]
gets $channel cluster_header
set clusters 0
while {[gets $channel line] >= 0} {
  lassign [split $line \t] prefix x y domain leaf
  set leaf_net [$block findNet $leaf]
  if {$leaf_net eq "NULL"} {
    eco_error "no clock leaf $leaf for $prefix"
  }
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
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getName] eq "CLK"} {
          $iterm connect $leaf_net
          lappend spare_flops $inst
        } else {
          $iterm connect $low
        }
      }
      lappend spare_cells $inst
    }
  }
  incr clusters
}
close $channel
puts "eco: [llength $spare_cells] spare cells in $clusters clusters, [llength $spare_flops] flops clocked"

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
set apb_end_flops [list {*}$sync_stage1 {*}$word {*}$apb_flops]
set core_end_flops [list {*}$core_flops {*}[lrange $status 2 3] [$apb_link getInst] [$core_link getInst]]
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
