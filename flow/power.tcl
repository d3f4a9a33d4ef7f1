# Eldfell-CE power from simulated activity

set platform $::env(FLOW_HOME)/platforms/asap7
set report $::env(POWER_REPORT)
file mkdir [file dirname $report]

# Read the typical corner in three thresholds, the SRAM last
foreach threshold {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach library [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${threshold}_TT_nldm_*.lib.gz] {
      read_liberty $library
    }
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${threshold}_TT_nldm_*.lib]
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# Read the technology and the cell views that the database needs
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach threshold {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

# Read the netlist and the functional constraints
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
read_sdc $::env(POWER_SDC)
puts "power: [llength [get_cells *]] instances of $::env(POWER_TOP)"

# List the pass-through bus by kind of cell
# Only its flops keep the module's name. The buffers are found as the fan-in of
# the flops' data pins and of the pt_out ports, and are told apart by the names
# that the repairs gave them.
set bus_flops [get_cells -quiet {u_pass_through.* u_core.u_pass_through.*}]
if {![llength $bus_flops]} {
  error "power: no pass-through flops in $::env(POWER_NETLIST)"
}
set data_pins [lmap pin [get_pins -of_objects $bus_flops] {
  if {[get_property $pin lib_pin_name] ne "D"} continue
  set pin
}]
set bus_cells [concat $bus_flops \
  [get_fanin -to $data_pins -flat -only_cells] \
  [get_fanin -to [get_ports {pt_out_valid pt_out_data[*]}] -flat -only_cells]]
set flops {}
foreach cell $bus_flops {
  dict set flops [get_full_name $cell] 1
}
set listed {}
set counts {}
set channel [open $report.pass_through w]
foreach cell $bus_cells {
  set view [$cell liberty_cell]
  set name [string map {\\ {}} [get_full_name $cell]]
  if {$view eq "NULL" || [dict exists $listed $name]} continue
  dict set listed $name 1
  if {[dict exists $flops [get_full_name $cell]]} {
    set kind flop
  } elseif {[regexp {^hold\d+$} $name]} {
    set kind hold
  } elseif {[regexp {^(input|output|port_buffer)\d*$} $name]} {
    set kind port
  } elseif {[$view is_buffer] || [$view is_inverter]} {
    set kind repeater
  } else {
    set kind logic
  }
  dict incr counts $kind
  puts $channel "$kind\t$name\t[$view name]"
}
close $channel
puts "power: pass-through cells [join [lmap {kind count} $counts { string cat "$kind $count" }] {, }]"

# Read the signed-off parasitics where a routed design gives them
# Without them, wires carry no capacitance and only pin loads switch.
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "power: parasitics from $::env(POWER_SPEF)"
} else {
  puts "power: no parasitics, pin loads only"
}

# Annotate the simulated activity
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation > $report.annotation
report_activity_annotation

# Report by group and by instance
report_power -digits 6 > $report.groups
report_power -digits 6
report_power -instances [get_cells *] -digits 8 > $report.instances
puts "power: reports in $report.*"
