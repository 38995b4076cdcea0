set flow_dir [file dirname [info script]]
set level $::env(LEVEL)
set layout_dir $::env(LAYOUT_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $layout_dir

# LEVEL SETTINGS
source $flow_dir/$level.tcl

# LIBERTY
# The macros have one typical view, which is read at both corners.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}

# DESIGN
if {[info exists ::env(DESIGN_DB)]} {
  read_db $::env(DESIGN_DB)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $level
}
read_sdc $::env(SDC)

# PARASITICS
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
# Give M8 and M9 the extraction rules' resistance, because the platform has none, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# DONT USE
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use {ICG* DFFASRHQN*}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
