set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]
set reports $layout_dir/reports
file mkdir $reports

# LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# GLOBAL ROUTE
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max

# REPAIR
# Repair on the routed estimate moves and adds cells, so the changed nets are routed again incrementally.
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 20

# The functional constraints hold scan_en at 0, but in scan shift it is free and its port budget counts from
# the mean arrival, so its hold is repaired once more with the case analysis lifted.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
estimate_parasitics -global_routing

set congested 0
set report [open $reports/congestion_repaired.rpt]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" $line]} { incr congested }
}
close $report
puts "Global route: $congested gcell edges over capacity after repair"

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose

# REPORTS
report_design_area
report_worst_slack -max
report_tns -max
foreach corner $corners {
  puts "hold at $corner"
  report_checks -path_delay min -corner $corner -format end -group_path_count 1
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout input_pin} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout input_pin} -digits 1 > $reports/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# SAVE
write_db $layout_dir/$level.odb
write_def $layout_dir/$level.def
write_verilog $layout_dir/$level.v
