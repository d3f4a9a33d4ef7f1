# Eldfell-CE synthesis

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

# Read the slow corner in three thresholds, the SRAM last
set libraries {}
foreach threshold {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${threshold}_SS_nldm_*.lib.gz]
  }
  lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${threshold}_SS_nldm_*.lib]
}
lappend libraries $platform/lib/NLDM/fakeram_256x128.lib
read_liberty {*}$libraries

# Bar the flop without a scan twin, the congested small gates and the cells
# that the layout swaps in itself
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF* DHL* DLL*}

# Read wires and cell sizes
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach threshold {R L SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
read_lef -library $platform/lef/fakeram_256x128.lef

# Read the design
# Name the bits of unpacked arrays over the whole array, as the sign-off RTL reader does
read_rtl -top $top -arrays bits {*}$::env(SYNTH_RTL)

# Keep registers as written, stored in their own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(SYNTH_THREADS)

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep every instantiated clock gate, enabled or not
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synthesis: [llength $clock_gates] clock gates instantiated"
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# Build
synthesize -stages $out_dir/stages

# Report
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_design_area > $out_dir/synth_area.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
report_self_check > $out_dir/synth_self_check.txt
report_results

# Write
write_netlist $out_dir/synth.v
