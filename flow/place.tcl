source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

# FIRST PLACEMENT
# A wire-length placement gives the flops the locations that the chains are stitched by.
global_placement -density $place_density

# SCAN CHAINS
stitch_scan_chains

# PORT BUFFERS
# The scan ports are buffered only now that the chains reach them. Ports under case analysis get no buffer
# from buffer_ports, so the scan and test controls get theirs here.
buffer_ports
foreach port {scan_en test_mode} {
  set net [[$block findBTerm $port] getNet]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -buffer_name ${port}_port -net_name ${port}_buffered
}

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -skip_initial_place -density $place_density

# REPAIR
# Setup repair already here, because the wide broadcasts of the row decoder's control registers leave
# long buffer trees that repair_design alone does not size for timing.
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set reports $layout_dir/reports
file mkdir $reports
report_design_area
report_worst_slack -max
report_tns -max
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout input_pin} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay max -corner slow -format end -group_path_count 200 -sort_by_slack > $reports/setup_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# SAVE
write_db $layout_dir/$level.odb
write_def $layout_dir/$level.def
write_verilog $layout_dir/$level.v
