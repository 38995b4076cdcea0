set out $::env(POWER_OUT)
file mkdir $out
set results [open $out/results.tsv w]

proc record {args} {
  puts $::results [join $args \t]
  flush $::results
}

# LIBERTY AND NETLISTS
# Both levels are linked as one hierarchy, so the row decoders' cells are powered from their own netlist.
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
if {![link_design $::env(POWER_TOP)]} {
  error "cannot link $::env(POWER_TOP)"
}
# Cells without a Liberty view become empty boxes and draw nothing. Only the physical cells may be among them.
set boxes 0
foreach box [get_cells -hierarchical -filter "is_hierarchical == false && liberty_cell == NULL" *] {
  set master [get_property $box ref_name]
  if {![string match $::env(POWER_PHYSICAL_CELLS) $master]} {
    incr boxes
    puts "box [get_full_name $box] $master"
  }
}
record boxes $boxes

set decoders [get_cells -filter "ref_name == $::env(POWER_DECODER)" *]
if {[llength $decoders] == 0} {
  error "no $::env(POWER_DECODER) instance in $::env(POWER_TOP)"
}
record decoders [llength $decoders]

# PARASITICS
read_spef $::env(POWER_TOP_SPEF)
foreach decoder $decoders {
  read_spef -path [get_full_name $decoder] $::env(POWER_DECODER_SPEF)
}
# A driver without parasitics is accepted only where its net has no load.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unloaded 0
set loaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr loaded
    puts "no parasitics on [get_full_name $net], driven by $name"
  } else {
    incr unloaded
  }
}
record unannotated_drivers $unloaded $loaded

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# ACTIVITY
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
with_output_to_variable annotation {report_activity_annotation}
puts $annotation
foreach line [split $annotation \n] {
  if {[regexp {^\s*(saif|unannotated)\s+(\d+)\s*$} $line -> source count]} {
    record [expr {$source eq "saif" ? "annotated" : "unannotated"}] $count
  }
}
set activity [open $::env(POWER_ACTIVITY)]
while {[gets $activity line] >= 0} {
  if {[regexp {^\(DURATION (\d+)\)} $line -> duration]} {
    record duration_ps $duration
    break
  }
}
close $activity

# POWER
report_power
report_power -digits 6 -format json > $out/groups.json
set srams {}
foreach macro $::env(POWER_SRAMS) {
  set srams [concat $srams [get_cells -hierarchical -filter "ref_name == $macro" *]]
}
record srams [llength $srams]
report_power -instances $srams -digits 6 -format json > $out/srams.json
if {$::env(POWER_INSTANCES)} {
  report_power -instances [get_cells -hierarchical -filter "is_hierarchical == false" *] -digits 6 -format json \
    > $out/instances.json
}
close $results
