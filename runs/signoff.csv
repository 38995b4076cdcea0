name,figure,value
juneberry_ecc,bench_cycles,230878
juneberry_ecc,bench_decode_cycles,116241
juneberry_ecc,bench_idle_end_ns,19438.4
juneberry_ecc,bench_idle_start_ns,398.4
juneberry_ecc,bench_quarter_end_ns,443102
juneberry_ecc,bench_quarter_start_ns,209
juneberry_ecc,bench_row_decoders,2
juneberry_ecc,bench_stage_cycles,28622
juneberry_ecc,bench_steady_end_ns,219263
juneberry_ecc,bench_steady_start_ns,110274
juneberry_ecc,cell_area_um2,5717.04
juneberry_ecc,core_area_um2,78225.6
juneberry_ecc,die_area_um2,79745.8
juneberry_ecc,excepted_endpoints,180
juneberry_ecc,exceptions,19
juneberry_ecc,hold_slack_ns,0.007632
juneberry_ecc,max_delays_ns,0.952
juneberry_ecc,period_ns,0.952
juneberry_ecc,power_mw,54.7678
juneberry_ecc,setup_slack_ns,0.103065
juneberry_ecc,stage_cycles_per_four_decoders,14311
juneberry_ecc,synth_cells,26909
juneberry_ecc,timed_endpoints,50938
juneberry_ecc,wire_length_um,308526
juneberry_ecc_x4,bench_cycles,117726
juneberry_ecc_x4,bench_decode_cycles,59665
juneberry_ecc_x4,bench_idle_end_ns,19438.4
juneberry_ecc_x4,bench_idle_start_ns,398.4
juneberry_ecc_x4,bench_quarter_end_ns,227661
juneberry_ecc_x4,bench_quarter_start_ns,209
juneberry_ecc_x4,bench_row_decoders,4
juneberry_ecc_x4,bench_stage_cycles,14478
juneberry_ecc_x4,bench_steady_end_ns,111542
juneberry_ecc_x4,bench_steady_start_ns,56413.1
juneberry_ecc_x4,cell_area_um2,5953.5
juneberry_ecc_x4,core_area_um2,138024
juneberry_ecc_x4,die_area_um2,140041
juneberry_ecc_x4,excepted_endpoints,180
juneberry_ecc_x4,exceptions,19
juneberry_ecc_x4,hold_slack_ns,0.005854
juneberry_ecc_x4,max_delays_ns,0.952
juneberry_ecc_x4,period_ns,0.952
juneberry_ecc_x4,power_mw,106.533
juneberry_ecc_x4,setup_slack_ns,0.03789
juneberry_ecc_x4,synth_cells,27828
juneberry_ecc_x4,timed_endpoints,54073
juneberry_ecc_x4,wire_length_um,367748
row_decoder,bench_row_cycles_repeat,823
row_decoder,bench_row_cycles_stage1,856
row_decoder,bench_row_cycles_stage2,852
row_decoder,bench_row_cycles_stage3,847
row_decoder,bench_row_cycles_stage4,836
row_decoder,cell_area_um2,10948
row_decoder,core_area_um2,17726.9
row_decoder,die_area_um2,18310.3
row_decoder,excepted_endpoints,0
row_decoder,exceptions,5
row_decoder,hold_slack_ns,0.009345
row_decoder,period_ns,0.952
row_decoder,power_mw,25.5538
row_decoder,setup_slack_ns,0.007894
row_decoder,synth_cells,59506
row_decoder,timed_endpoints,72184
row_decoder,wire_length_um,575424
