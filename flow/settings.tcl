# Eldfell-CE layout settings

# Kit
set top eldfell_ce
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap threshold {R L SL} { string cat $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef }]
set sram_master fakeram_256x128
set sram_lef $platform/lef/$sram_master.lef
set sram_lib $platform/lib/NLDM/$sram_master.lib
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set threads 4

# Cells that no step may add
set dont_use_cells {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}

# Slow corner libraries
set slow_libs {}
foreach threshold {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${threshold}_SS_nldm_*.lib.gz]
  }
  lappend slow_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${threshold}_SS_nldm_*.lib]
}
lappend slow_libs $sram_lib

# Constraints
set func_sdc constraints/func.sdc
set shift_sdc constraints/shift.sdc

# Floorplan
set start_utilization 0.54
set aspect_ratio 1.5
set core_width 256.068
set core_height 170.910
set core_margin 2.16
set sram_halo_x 1.08
set sram_halo_y 0.54
set strip_density 0.55
set strip_min_width 3.24
set gap_min_width 12.0
set scan_flop_width 1.35
set port_buffer BUFx2_ASAP7_75t_R

# Pins
set pin_layer_side M4
set pin_layer_bus M6
set pin_layer_north M5
set pin_length 0.5
set pin_end_clearance 4.0

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
set rail_width 0.018
set strap_width 0.8
set strap_spacing 0.8
set strap_pitch_limit 40.0
set split_gap_width 24.0
set m8_pitch 7.2
set m8_offset 4.32
set stack_cut_pitch 0.114
set stack_max_cuts 6
set sram_stack_max_rows 5
set sram_m5_width 0.408
set sram_m5_spacing 0.408
set sram_m5_pitch 3.6
set sram_m5_offset 2.7
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Placement
set place_density 0.55

# Scan
set scan_enable_port scan_en
set scan_enable_leaf_pins 24
set scan_flop_pattern {^DFF([HL])QN(x[0-9]+_ASAP7_75t_[A-Z]+)$}

# Settings of a derivative, over these
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}
