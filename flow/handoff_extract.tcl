# Eldfell-CE hand-off parasitics
#
# Extracts the final layout the way sign-off's timing does: OpenROAD's
# extractor on a database read from the final DEF and the kit's LEFs, with the
# platform's extraction rules and the cut resistances of the platform's RC
# settings. The hand-off SPEF, the timing models written on it and the
# read-back then time the same wires as sign-off. Run in OpenROAD, from the
# project's root.

source flow/settings.tcl

set final $::env(HANDOFF_FINAL)
set spef $::env(HANDOFF_SPEF)

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_def $final/6_final.def
puts "handoff: read $final/6_final.def"

# Give each cut layer its resistance
# Neither the extraction rules nor a DEF read with the kit's LEF carry one. The
# platform's RC settings state them in kilohms, the unit of the kit's
# libraries; the database takes ohms.
set tech [ord::get_db_tech]
set cuts [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} \
  [read_text $platform/setRC.tcl]]
if {![llength $cuts]} {
  puts "handoff: $platform/setRC.tcl states no cut resistance"
  exit 1
}
set stated {}
foreach {line layer kilohms} $cuts {
  set cut [$tech findLayer $layer]
  if {$cut eq "NULL" || [$cut getType] ne "CUT"} {
    puts "handoff: setRC.tcl names $layer, which is no cut layer of the kit"
    exit 1
  }
  set ohms [expr {$kilohms * 1000.0}]
  $cut setResistance $ohms
  lappend stated "$layer [format %.1f $ohms]"
}
# Every via up to the highest signal layer needs one
set top_level [[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]
foreach layer [$tech getLayers] {
  set upper [$layer getUpperLayer]
  if {[$layer getType] eq "CUT" && $upper ne "NULL" && [$upper getType] eq "ROUTING"
      && [$upper getRoutingLevel] <= $top_level && [$upper getRoutingLevel] > 1
      && [$layer getResistance] == 0.0} {
    puts "handoff: cut layer [$layer getName] has no resistance"
    exit 1
  }
}
puts "handoff: cut resistances in ohms: [join $stated {, }]"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
puts "handoff: wrote [file tail $spef] from the DEF"
