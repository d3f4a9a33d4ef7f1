# Eldfell-CE unclocked register pins

source flow/settings.tcl
source flow/common.tcl
source flow/stages.tcl
set shift_sdc $::env(UNCLOCKED_SHIFT_SDC)

# Open the layout in both modes
set ::clock_tree_built 1
read_corners
read_db $::env(UNCLOCKED_INPUT)
read_constraints $func_sdc
set_mode shift
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
read_shift_constraints
set_mode func

# Count the register clock pins that no clock reaches, in each mode
set total 0
foreach mode {func shift} {
  set_mode $mode
  tee -variable report -quiet {check_setup -verbose -no_clock}
  set pins [regexp -all -inline -line {^\s+(\S+/CLK)\s*$} $report]
  set count [expr {[llength $pins] / 2}]
  if {$count == 0 && [regexp {unclocked} $report]} {
    puts $report
    flow_error "unclocked: the report names unclocked pins in a form that this script does not read"
  }
  foreach {line pin} $pins {
    puts "unclocked: $mode $pin"
  }
  puts "unclocked: $count register clock pins without a clock in $mode"
  incr total $count
}
set_mode func
if {$total > 0} {
  flow_error "unclocked: $total register clock pins without a clock"
}
puts "unclocked: PASS"
