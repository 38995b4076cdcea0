# A routed block is timed with its built tree and its extracted parasitics.
if {[info exists ::env(VIEW_SPEF)]} {
  set ::clock_tree_built 1
}
source [file join [file dirname [info script]] setup.tcl]

# Each corner's view is written in a session of its own, because with several corners loaded every view
# takes the slow clock-to-output.
set corner [lindex $corners 0]
if {[info exists ::env(VIEW_SPEF)]} {
  set_propagated_clock [all_clocks]
  read_spef -corner $corner $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
write_timing_model -corner $corner -library_name ${level}_$corner $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
