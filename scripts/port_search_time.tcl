# Port search time

# Read the layout as the timing audit reads it
foreach library [split $::env(PROBE_LIBS)] {
  read_liberty $library
}
read_db $::env(PROBE_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(PROBE_SPEF)] 1]
read_spef $::env(PROBE_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)

# Time the whole design once
set start [clock milliseconds]
report_checks -path_delay max -format end > /dev/null
puts "probe: full timing [expr {[clock milliseconds] - $start}] ms"

# Time one path search from or to each sampled port
proc search_ports {label ports} {
  foreach name $ports {
    set port [get_ports $name]
    set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set start [clock milliseconds]
    set ends [llength [sta::find_timing_paths -path_delay min_max $option $port]]
    puts "probe: $label $name [get_property $port direction] $ends ends [expr {[clock milliseconds] - $start}] ms"
  }
}
search_ports with_exceptions $::env(PROBE_PORTS)

# Search again without the clock-crossing exceptions, as the audit's second visit does
unset_path_exceptions -from [get_clocks clk] -to [get_clocks apb_clk]
unset_path_exceptions -from [get_clocks apb_clk] -to [get_clocks clk]
search_ports without_exceptions $::env(PROBE_PORTS)
