# Eldfell-CE hand-off views read back

source flow/settings.tcl

set out $::env(HANDOFF_OUT)
set top $::env(HANDOFF_TOP)
set corners $::env(HANDOFF_CORNERS)
set mode $::env(HANDOFF_MODE)

# Read the kit at the typical corner
# The kit's clock gate passes its clock only under "(ENA) + (!ENA * SE)", which
# the timer cannot prove with the enable unknown and SE held at 1, so in shift
# the gated registers would lose their clock. The gates' libraries are read
# from copies without that condition. Sign-off drops it from the clock arc
# alone, and these copies also from the gates' power and pulse-width groups,
# which the read-back does not report.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
file mkdir $out/liberty
foreach lib $slow_libs {
  set lib [string map {_SS_ _TT_} $lib]
  if {[string match *_SEQ_* [file tail $lib]]} {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set removed [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $text {} text]
    if {!$removed} {
      error "[file tail $lib] has no clock gate condition to remove"
    }
    set lib $out/liberty/[file tail $lib]
    set channel [open $lib w]
    puts -nonewline $channel $text
    close $channel
    puts "readback: [file tail $lib] read without $removed clock gate conditions"
  }
  read_liberty $lib
}

# Time the hand-off netlist with its own parasitics and one mode's constraints
# The constraints must name nothing that the netlist lacks, and every net must
# carry parasitics.
read_verilog $out/$top.v
link_design $top
puts "readback: netlist $top.v with [llength [get_cells *]] instances and [llength [get_ports *]] ports"
tee -variable log -quiet [list read_sdc $out/${top}_$mode.sdc]
set missing [regexp -all -inline -line {^.*(?:not found|matches nothing|does nothing|rror).*$} $log]
puts "readback: $mode constraints with [llength $missing] faults"
foreach line $missing {
  puts "readback: $line"
}
read_spef $out/$top.spef

# Count the drivers without parasitics that drive a load
# The adders' unused carry outputs have no wire, and need none.
tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts $annotation
  set unannotated unread
}
set loaded 0
foreach {line name} [regexp -all -inline -line {^ +(\S+)$} $annotation] {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr loaded
  }
}
puts "readback: $mode unannotated drivers $unannotated, with a load $loaded"
puts [format "readback: %s setup %.1f hold %.1f" $mode [worst_slack -max] [worst_slack -min]]

# Measure each clock at its registers the way sign-off does
# A register's latency is halfway between the early and late arrival of its
# active edge at its clock pin: the rising edge for a flop, the falling one for
# the low-transparent lockup latches. The SRAMs and the clock gates count as no
# registers.
foreach clock [all_clocks] {
  set latencies {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set master [[$pin instance] liberty_cell]
    if {$master eq "NULL" || [regexp {^(fakeram|ICG)} [$master name]]} continue
    set edge [expr {[regexp {^DLL} [$master name]] ? "fall" : "rise"}]
    set edge_time [sta::time_sta_ui [lindex [$clock waveform] [expr {$edge eq "fall"}]]]
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late]} continue
    if {abs($early) > 1e6 || abs($late) > 1e6} continue
    lappend latencies [expr {($early + $late) / 2.0 - $edge_time}]
  }
  if {![llength $latencies]} {
    puts "readback: $mode clock [get_name $clock] reaches no register"
    continue
  }
  puts [format "readback: %s clock %s registers %d latency %.1f %.1f %.1f" $mode [get_name $clock] [llength $latencies] \
    [tcl::mathfunc::min {*}$latencies] [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] \
    [tcl::mathfunc::max {*}$latencies]]
}
report_clock_latency

# Read the abstract and each timing model as the top would
read_lef $out/$top.lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  puts "readback: lef has no macro $top"
} else {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "readback: lef %s %.3f x %.3f with %d pins" $top \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
    [llength [$master getMTerms]]]
}
foreach corner $corners {
  set library ${top}_$corner
  read_liberty $out/$library.lib
  set cells [get_lib_cells -quiet $library/$top]
  if {![llength $cells]} {
    puts "readback: lib $corner has no cell $top"
    continue
  }
  set bits 0
  foreach pin [get_lib_pins -quiet $library/$top/*] {
    if {![$pin is_bus]} {
      incr bits
    }
  }
  puts "readback: lib $corner $library/$top with $bits pins"
}
