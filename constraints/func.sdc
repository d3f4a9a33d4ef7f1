# Eldfell-CE functional mode

# Core clock
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
set_clock_uncertainty -setup 150 [get_clocks apb_clk]
set_clock_uncertainty -hold 150 [get_clocks apb_clk]

# Scan held off
# The tester drives scan_en only in shift, so functional timing sees it low.
set_case_analysis 0 [get_ports scan_en]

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

# Pilot stream, west edge
set pilot_inputs [get_ports {pilot_valid pilot_data[*] pilot_last pilot_chunk[*] pilot_bank pilot_tag[*]}]
set_input_delay {*}$core_clock -max 355 $pilot_inputs
set_input_delay {*}$core_clock -min 0 $pilot_inputs
set_output_delay {*}$core_clock -max 355 [get_ports pilot_ready]
set_output_delay {*}$core_clock -min 0 [get_ports pilot_ready]

# Estimate stream, east edge
set estimate_outputs [get_ports {est_valid est_data[*] est_last est_error est_chunk[*] est_tag[*] est_lane[*] est_n[*] est_identity est_comb}]
set_output_delay {*}$core_clock -max 400 $estimate_outputs
set_output_delay {*}$core_clock -min 0 $estimate_outputs
set_input_delay {*}$core_clock -max 400 [get_ports est_ready]
set_input_delay {*}$core_clock -min 0 [get_ports est_ready]

# Pass-through bus
set_input_delay {*}$core_clock -max 400 [get_ports {pt_in_valid pt_in_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {pt_in_valid pt_in_data[*]}]
set_output_delay {*}$core_clock -max 400 [get_ports {pt_out_valid pt_out_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {pt_out_valid pt_out_data[*]}]

# Scan ports
set_input_delay {*}$core_clock -max 400 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_clock -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# APB, north edge
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb_clock -max 2000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 2000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Resets
set_input_delay {*}$core_clock -max 400 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay {*}$apb_clock -max 400 [get_ports apb_rst_n]
set_input_delay {*}$apb_clock -min 0 [get_ports apb_rst_n]

# Each reset reaches its logic through a two-stage synchronizer in each
# domain, and the core's view of the APB reset also asserts at the pin through
# its stages' asynchronous clear. The raw paths get a one-period bound and no
# hold check, as the stages release the reset.
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# Clock domain crossings
# The core and APB clocks are asynchronous. Every crossing is a synchronized
# level, so it is bounded by one core period and has no hold relation.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
