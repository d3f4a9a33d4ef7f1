# Eldfell-CE hand-off views

source flow/settings.tcl
source flow/common.tcl

set corner $::env(HANDOFF_CORNER)
set final $::env(HANDOFF_FINAL)
set out $::env(HANDOFF_OUT)
set shared [expr {[info exists ::env(HANDOFF_SHARED)] && $::env(HANDOFF_SHARED)}]
file mkdir $out

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Read the kit at this corner alone
# With several corners loaded, every model gets the slow corner's
# clock-to-output. The SRAM has a typical view only, which every corner reads.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
set corner_libs [lmap lib $slow_libs { string map [list _SS_ _[string toupper $corner]_] $lib }]
foreach lib $corner_libs {
  read_liberty $lib
}
read_db $final/6_final.odb
set_wires
set block [ord::get_db_block]
puts "handoff: read $final/6_final.odb at the [string toupper $corner] corner"

# Time the layout on the hand-off parasitics, which OpenROAD extracted from the
# final DEF as sign-off extracts it
read_spef $out/$top.spef

# Read the model constraints behind the built tree
# The port budgets need the parasitics to find the mean clock arrival, and a
# load set after the parasitics is timed wrongly until they are read again.
set ::clock_tree_built 1
read_constraints constraints/handoff.sdc
read_spef $out/$top.spef

# Write the timing model of this corner
set lib_path $out/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $lib_path

# Give the model the die's area
# The writer counts only the area of the cells, not the footprint that the
# top places.
set model [read_text $lib_path]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set die_area [format %.3f [expr {$die_width * $die_height}]]
if {![regsub {(\n\s*cell \("?[A-Za-z_0-9]+"?\) \{\s*\n\s*area : )[0-9.]+;} $model "\\1$die_area;" model]} {
  flow_error "the model has no cell area"
}
write_text $lib_path $model
if {![regexp {nom_voltage : ([0-9.]+);} $model -> voltage] || ![regexp {nom_temperature : ([0-9.]+);} $model -> temperature]} {
  flow_error "the model states no voltage or temperature"
}
puts "handoff: wrote [file tail $lib_path] at $voltage V and $temperature C, area $die_area um2"

if {!$shared} {
  exit
}

# Write the abstract with the routing layers up to M7 closed
# The writer closes every layer in use, the strap layers and the threshold
# implants too. The top routes over the block on M8 and M9, so only M1 to M7
# stay closed, and the supply pins also get the block's own M8 straps.
write_abstract_lef -bloat_occupied_layers $out/$top.lef.raw
set tech [ord::get_db_tech]
set top_level [[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]
set obstructions [list "  OBS"]
for {set level 1} {$level <= $top_level} {incr level} {
  lappend obstructions "    LAYER [[$tech findRoutingLayer $level] getName] ;" \
    [format "     RECT  0 0 %.3f %.3f ;" $die_width $die_height]
}
lappend obstructions "  END"

set straps {}
foreach name {VDD VSS} {
  set rects {}
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
      lappend rects [format "        RECT  %.3f %.3f %.3f %.3f ;" \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  if {![llength $rects]} {
    flow_error "$name has no straps on M8"
  }
  dict set straps $name [list "      LAYER M8 ;" {*}[lsort -unique $rects]]
}

set lines {}
set pin ""
set skip 0
foreach line [split [string trimright [read_text $out/$top.lef.raw] \n] \n] {
  if {$skip} {
    set skip [expr {$line ne "  END"}]
    continue
  }
  if {$line eq "  OBS"} {
    lappend lines {*}$obstructions
    set skip 1
    continue
  }
  regexp {^  PIN (\S+)$} $line -> pin
  if {$line eq "    END" && [dict exists $straps $pin]} {
    lappend lines {*}[dict get $straps $pin]
    dict unset straps $pin
  }
  lappend lines $line
}
if {[dict size $straps]} {
  flow_error "the abstract has no port for [dict keys $straps]"
}
write_text $out/$top.lef "[join $lines \n]\n"
file delete $out/$top.lef.raw
puts "handoff: wrote $top.lef, [format %.3f $die_width] x [format %.3f $die_height] um, obstructions M1 to [[$tech findRoutingLayer $top_level] getName]"

# Write the netlist without the cells that have no logic
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $out/$top.v
puts "handoff: wrote $top.v"

# Write each mode's constraints with the port budgets resolved
# The committed files count the budgets from the register nearest the mean
# clock arrival, which sign-off's SDC procedures find when the files are read.
# The hand-off files name that register of the final layout at this corner, and
# propagate the clocks as those procedures do.
foreach mode {func shift} {
  set sdc $::env(HANDOFF_CONSTRAINTS)/$mode.sdc
  read_sdc -mode $mode $sdc
  set lines {}
  foreach line [split [string trimright [read_text $sdc] \n] \n] {
    if {[regexp {^source\s+\S+/sdc\.tcl$} $line]} {
      lappend lines "set_propagated_clock \[all_clocks\]"
      continue
    }
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
      set words [set ::$name]
      set at [lsearch -exact $words -reference_pin]
      if {$at < 0} {
        flow_error "$sdc: the budgets of $clock have no reference register"
      }
      set pin [get_full_name [lindex $words $at+1]]
      lappend lines "set $name \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
      puts "handoff: $mode budgets of $clock count from $pin"
      continue
    }
    lappend lines $line
  }
  set text "[join $lines \n]\n"
  if {[string match *at_mean_arrival* $text] || [string match */opt/signoff* $text]} {
    flow_error "$sdc still needs sign-off's SDC procedures"
  }
  write_text $out/${top}_$mode.sdc $text
  puts "handoff: wrote ${top}_$mode.sdc"
}
