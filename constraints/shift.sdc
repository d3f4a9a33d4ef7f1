# Eldfell-CE scan shift mode

# Tester clocks
# Both clocks come from the tester at the same 100 MHz edge in shift, so
# chain paths across the two domains are timed as one clock.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 150 [get_clocks apb_clk]
set_clock_uncertainty -hold 150 [get_clocks apb_clk]

# Scan enable held on
# Shift is the only operation of this mode, so every scan flop takes SI.
set_case_analysis 1 [get_ports scan_en]

# Resets held released
# The tester keeps both resets inactive while it shifts the chains.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports apb_rst_n]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM has a typical view only, so its arcs get 10% each way and its
# setup and hold checks grow by 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x128]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival apb_clk]

# Core ports
set core_inputs [get_ports {pilot_valid pilot_data[*] pilot_last pilot_chunk[*] pilot_bank pilot_tag[*] est_ready pt_in_valid pt_in_data[*] scan_en scan_in[*] rst_n}]
set core_outputs [get_ports {pilot_ready est_valid est_data[*] est_last est_error est_chunk[*] est_tag[*] est_lane[*] est_n[*] est_identity est_comb pt_out_valid pt_out_data[*] scan_out[*]}]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# APB ports
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*] apb_rst_n}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Synchronizer inputs in shift
# Every scan flop captures SI while scan_en is held, so the D pins of the
# first synchronizer stages that read the other clock take nothing in this
# mode. Their paths keep the setup check and drop the hold check, which the
# two clock trees' different insertion delays would otherwise fail.
set synchronizer_inputs [get_pins {u_seq_ctrl.g_commit_sync*.u_commit_sync.stage1*/D u_apb_regs.u_status_toggle_sync.stage1*/D}]
set_false_path -hold -to $synchronizer_inputs

# Status loop inputs in shift
# The core side's synchronizers of the taken level and the refresh read the
# APB clock at D, and the status word and the answered echo take the core's
# held word and echo only as a qualified crossing. They capture SI in this
# mode like every scan flop, so their D paths drop the hold check for the same
# reason.
set status_loop_inputs [get_pins {u_seq_ctrl.u_status_taken_sync.stage1*/D u_seq_ctrl.u_status_refresh_sync.stage1*/D u_apb_regs.status_word*/D u_apb_regs.status_answered*/D}]
set_false_path -hold -to $status_loop_inputs
