# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The tree memory and the two register files have only a typical timing view, so they carry 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]

# MODE
# Scan shift: the clock gates follow scan_en, which is left free so that it is timed.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {rst_n test_mode scan_en scan_in[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {ld_* ctl_start ctl_full res_grant bist_active bist_clear bist_valid bist_write bist_pattern bist_address[*]}]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# ALL PORTS (half of the 10 ns shift period)
set_input_delay {*}$core -max 5000 [get_ports {ld_* ctl_start ctl_full res_grant bist_active bist_clear bist_valid bist_write bist_pattern bist_address[*]}]
set_input_delay {*}$core -min 0 [get_ports {ld_* ctl_start ctl_full res_grant bist_active bist_clear bist_valid bist_write bist_pattern bist_address[*]}]
set_output_delay {*}$core -max 5000 [get_ports {ctl_busy res_request res_valid res_data[*] res_last bist_fail[*]}]
set_output_delay {*}$core -min 0 [get_ports {ctl_busy res_request res_valid res_data[*] res_last bist_fail[*]}]
set_input_delay {*}$core -max 5000 [get_ports {rst_n test_mode scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {rst_n test_mode scan_en scan_in[*]}]
set_output_delay {*}$core -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
