set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]
set reports $layout_dir/reports
file mkdir $reports

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
regexp {(M\d+)-(M\d+)} $signal_layers -> bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -save_guide_updates \
  -output_drc $reports/drc.rpt -output_maze $reports/maze.log -verbose 1

# ANTENNAS
# A net that still breaks the antenna rule gets a diode and is routed again.
if {[check_antennas -report_file $reports/antenna.rpt] > 0} {
  repair_antennas -iterations 5 -ratio_margin 20
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -save_guide_updates \
    -output_drc $reports/drc.rpt -verbose 1
  check_antennas -report_file $reports/antenna.rpt
}

# REPORTS
puts "Route: [detailed_route_num_drvs] violations, [check_antennas] antenna nets"
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_tns -max
foreach corner $corners {
  puts "hold at $corner"
  report_checks -path_delay min -corner $corner -format end -group_path_count 1
}

# SAVE
write_db $layout_dir/$level.odb
write_def $layout_dir/$level.def
