set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]
set reports $layout_dir/reports
file mkdir $reports

# FILL
# The SLVT cells that the ECO placed need fill of their own threshold beside them.
set fill_cells {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# EXTRACTION
# The kit has one set of extraction rules, so both corners read the same parasitics.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/$level.spef
foreach corner $corners {
  read_spef -corner $corner $layout_dir/$level.spef
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# REPORTS
report_design_area
report_worst_slack -max
report_tns -max
foreach corner $corners {
  puts "hold at $corner"
  report_checks -path_delay min -corner $corner -format end -group_path_count 1
}
report_clock_skew > $reports/clock_skew.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout input_pin} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout input_pin} -digits 1 > $reports/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# SAVE
write_db $layout_dir/$level.odb
write_def $layout_dir/$level.def
# Fill and decap cells carry no logic, so the netlist leaves them out for equivalence and simulation.
write_verilog -remove_cells {FILLER* DECAP*} $layout_dir/$level.v
