set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out

# LIBRARIES
# The first library sets the units, so the kit's cells come ahead of the macros' views.
read_liberty {*}$env(SYNTH_LIBS)
set_dont_use $env(SYNTH_DONT_USE)
read_lef {*}$env(SYNTH_LEFS)

# DESIGN
set options {}
foreach box $env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $box
}
foreach define [expr {[info exists env(SYNTH_DEFINES)] ? $env(SYNTH_DEFINES) : ""}] {
    lappend options -define $define
}
read_rtl -top $top {*}$options {*}$env(SYNTH_RTL)
set_thread_count $env(SYNTH_THREADS)
set_reset_inputs rst_n

# Registers keep their names and stay even where equal or constant, so that the RTL check can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Clock gates are instantiated through the clock_gate wrapper. Keep every one, also those whose enable is constant.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch $gates

# The reset synchronizers' test bypass is two kit cells. Kept apart, their arcs are cut by the case analysis.
set bypass [get_cells -hierarchical -filter "ref_name =~ AO22x1_ASAP7_75t_L || ref_name =~ INVx1_ASAP7_75t_L"]
set_dont_touch $bypass

# SYNTHESIS
synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

# REPORTS
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
report_worst_slack -max > $out/worst_slack.rpt

# NETLIST AND EQUIVALENCE INPUTS
write_netlist $out/$top.v
write_register_record $out/registers.tsv
write_reference -findings $out/reference.findings $out/reference.v
