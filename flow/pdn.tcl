# Eldfell-CE power grid

source flow/settings.tcl
source flow/common.tcl
open_stage 2_3_tapcell

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]

# Connect supply pins
connect_supplies
set_voltage_domain -power VDD -ground VSS

# Place a pair of north-south straps over each SRAM, lane gap and strip
# Rails in a strip or a gap end at the SRAMs on both sides, so each of these
# row segments needs a pair of its own. A rail fed from one pair only hangs
# free towards the SRAM, and hanging ends drop four times as much as a rail
# between two pairs, so a wide gap gets two pairs, a quarter of its width in
# from each end.
set boxes {}
foreach sram [find_srams] {
  set box [[lindex $sram 2] getBBox]
  lappend boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}
set boxes [lsort -real -index 0 $boxes]
set centres {}
set east $core_x0
foreach box [concat $boxes [list [list $core_x1 $core_x1]]] {
  lassign $box west next_east
  if {$west - $east > $split_gap_width} {
    lappend centres [expr {$east + ($west - $east) / 4}] [expr {$west - ($west - $east) / 4}]
  } elseif {$west > $east} {
    lappend centres [expr {($east + $west) / 2}]
  }
  if {$next_east > $west} {
    lappend centres [expr {($west + $next_east) / 2}]
  }
  set east $next_east
}
set centres [lsort -real -unique $centres]
for {set i 1} {$i < [llength $centres]} {incr i} {
  set spacing [expr {[lindex $centres $i] - [lindex $centres [expr {$i - 1}]]}]
  if {$spacing > $strap_pitch_limit} {
    flow_error [format "straps %.2f um apart, over the %.2f um that the drop allows" $spacing $strap_pitch_limit]
  }
}
puts "pdn: strap pairs at [lmap centre $centres { format %.2f $centre }]"

# Rails and straps of the core
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
set pair_width [expr {2 * $strap_width + $strap_spacing}]
foreach centre $centres {
  add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
    -offset [expr {$centre - $core_x0 - $pair_width / 2}] -pitch [expr {$core_x1 - $core_x0}] -number_of_straps 1
}
add_pdn_connect -grid core -layers {M1 M2}

# Keep each stack narrow, since its M7 pad takes the width of the via arrays and
# M7 may be at most 640 nm wide across its direction. Six cuts give pads that are
# no even multiple of a layer's minimum width, which five (an M5 pad of 480 nm)
# are.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_max_cuts

# Take each SRAM's M4 stripes up on north-south M5 straps, and cross those with
# east-west M8 straps
# The SRAM's stripes run parallel to M8, so a stack straight from M4 to M8 would
# leave M7 pads as wide as the SRAM. The M5 straps keep every pad of the stacks
# as narrow as a strap, and only the crossings under an M8 strap get a stack, so
# the M6 tracks between the M8 straps stay free for the pass-through bus. The M8
# straps stay off the rows, whose rails would be cut off under them.
define_pdn_grid -name sram -voltage_domains Core -macro -cells $sram_master \
  -halo [list $sram_halo_x $sram_halo_y $sram_halo_x $sram_halo_y]
add_pdn_stripe -grid sram -layer M5 -width $sram_m5_width -spacing $sram_m5_spacing \
  -pitch $sram_m5_pitch -offset $sram_m5_offset
add_pdn_stripe -grid sram -layer M8 -width $strap_width -spacing $strap_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $sram_stack_max_rows
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch $stack_cut_pitch

pdngen

# Check both supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_supplies

save_stage 2_4_pdn
