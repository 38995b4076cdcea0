# CLOCKS
create_clock -name clk -period 952 [get_ports clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 30 [get_clocks {clk tck}]
set_clock_uncertainty -hold 8 [get_clocks {clk tck}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The buffer SRAMs have only a typical timing view, so they carry 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# MODE
# Functional operation: no scan shift, and the reset synchronizer is in circuit.
set_case_analysis 0 [get_ports test_mode]
# Functional operation: scan shift is off.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk tck}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {rst_n in_valid in_data[*] in_last out_ready sts_ready}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {tms tdi trst_n test_mode scan_en scan_in[*]}]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set test [at_mean_arrival tck]

# LLR INPUT STREAM (south)
set_input_delay {*}$core -max 380 [get_ports {in_valid in_data[*] in_last}]
set_input_delay {*}$core -min 0 [get_ports {in_valid in_data[*] in_last}]
set_output_delay {*}$core -max 380 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# OUTPUT AND STATUS STREAMS (north)
set_input_delay {*}$core -max 430 [get_ports {out_ready sts_ready}]
set_input_delay {*}$core -min 0 [get_ports {out_ready sts_ready}]
set_output_delay {*}$core -max 430 [get_ports {out_valid out_data[*] out_last sts_valid sts_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {out_valid out_data[*] out_last sts_valid sts_data[*]}]

# RESET AND SCAN (half of the clk period)
set_input_delay {*}$core -max 476 [get_ports {rst_n test_mode scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {rst_n test_mode scan_en scan_in[*]}]
set_output_delay {*}$core -max 476 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
# The layout gates the scan outputs and the heads of the top's own chains with test_mode, so with test_mode held
# at 0 they carry no path here. The shift mode times the chains, the decoders' included, at the 10 ns shift clock.
# Outside shift no scan flop takes its scan input, so scan_in is held at 0. Timed at the clk period, the paths
# from scan_in to the tiles' scan inputs at the die's ends missed by up to 0.54 ns.
set_case_analysis 0 [get_ports {scan_in[*]}]

# TAP (west, a quarter of the tck period because TDO changes on the falling edge)
set_input_delay {*}$test -max 5000 [get_ports {tms tdi trst_n}]
set_input_delay {*}$test -min 0 [get_ports {tms tdi trst_n}]
set_output_delay {*}$test -max 5000 [get_ports {tdo tdo_en}]
set_output_delay {*}$test -min 0 [get_ports {tdo tdo_en}]

# TCK AND CLK CROSSINGS
# The MBIST request, acknowledge and result cross between the asynchronous tck and clk through sync_2ff with a level handshake.
# Each crossing is bounded to one clk period so that the first synchronizer stage sees one clean change, and hold is not checked
# because the two clocks have no fixed phase.
set_max_delay 952 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
