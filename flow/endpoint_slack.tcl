# Eldfell-CE endpoint slack of a routed stage

source flow/settings.tcl
source flow/common.tcl
source flow/stages.tcl
open_corners $::env(SLACK_STAGE) 1
read_spef $::env(SLACK_SPEF)
set out $::env(SLACK_OUT)
file mkdir $out

# Write the worst slack of every endpoint, setup at the slow corner and hold at the fast one
foreach {scene kind} {slow max fast min shift_slow max shift_fast min} {
  report_checks -path_delay $kind -corner $scene -group_path_count 1000000 -endpoint_path_count 1 \
    -format end -digits 2 > $out/$scene.$kind.txt
  puts "slack: $out/$scene.$kind.txt"
}
