set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]
set reports $layout_dir/reports
file mkdir $reports

# FAST THRESHOLD
# Only this stage may use the SLVT cells, so that they go where a path still misses and nowhere else.
unset_dont_use $::env(FAST_VT_CELLS)
set_dont_use [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) $::env(FAST_VT_CELLS)]
set_dont_use {ICG* DFFASRHQN*}

# PARASITICS
# The routed wires are extracted, so that the repair starts from the slack that sign-off will see.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/routed.spef
foreach corner $corners {
  read_spef -corner $corner $layout_dir/routed.spef
}
# The constraints are read again, so that the port budgets count from the register nearest the mean clock arrival
# with the extracted wires, as in sign-off. Picked on the estimated wires, that register left the top's hold at
# in_data[46] 8 ps better here than in sign-off (R20).
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "ECO: before repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min

# SNAPSHOT
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lsort $pins
}

set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set connected [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set connected [$net getName] [net_pins $net]
}

# INCREMENTAL ROUTING
# Every net whose pins change or move from here on is routed again.
global_route -start_incremental

# PORT BUFFERS
# A scan output behind its test_mode gate is constant under case analysis, so buffer_ports left it to the gate,
# and sign-off's port check found logic at the port (scan_out[10] and [11] of R19). Such a port gets its buffer
# here, where only the nets around it are routed again.
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} continue
  set port_net [$bterm getNet]
  set buffered 1
  foreach iterm [$port_net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {$buffered} continue
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$port_net getName] -buffer_name scan_out_${index}_port \
    -net_name scan_out_${index}_driven
  puts "ECO: port buffer on [$bterm getName]"
}

# A scan input under case analysis gets no buffer from buffer_ports either. Where no later repair gave it one, a
# level with eco_scan_in_buffers buffers it here (scan_in[3] to [6] of the derivative's first pass met a gate or
# a tile pin at the port).
if {[info exists eco_scan_in_buffers] && $eco_scan_in_buffers} {
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set port_net [$bterm getNet]
    set buffered 1
    foreach iterm [$port_net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffered 0 }
    }
    if {$buffered} continue
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [$port_net getName] -buffer_name scan_in_${index}_port \
      -net_name scan_in_${index}_buffered
    puts "ECO: port buffer on [$bterm getName]"
  }
  # The buffer stands at the port, and its wire to the scan port gate broke the slew limit (404 ps).
  repair_design
}

# CLOCK SINKS FAR FROM THEIR LEAF
# Repair at global routing can move a register well away from the leaf buffer that the tree gave it. Four bus
# pipeline registers of R24 ended 17 to 33 um from their buffer, and sign-off read 112.5 ps of clock slew at their
# pins at the typical corner, against 60. Such a pin moves to the nearest leaf buffer that hangs on the same parent
# net, so its latency stays that of a leaf. This session has the slow and fast corners alone; on these leaf wires
# the slow corner's slew is about 1.37 times the typical one (78.1 against 57.3 ps on R24's net), so a pin is taken
# as over the typical limit above 80 ps at the slow corner.
set clock_sink_slew_limit 80.0
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} continue
  set driver [leaf_driver $net]
  if {$driver eq "NULL"} continue
  set parent [[[$driver getInst] findITerm A] getNet]
  if {$parent eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slew [get_property [get_pins $pin_name] slew_max]
    if {$slew <= $clock_sink_slew_limit} continue
    lassign [iterm_xy $iterm] x y
    set best $net
    lassign [iterm_xy $driver] dx dy
    set best_distance [expr {abs($dx - $x) + abs($dy - $y)}]
    foreach sibling [$parent getITerms] {
      if {[$sibling isOutputSignal]} continue
      set output [[$sibling getInst] findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set leaf [$output getNet]
      if {![string match clknet_leaf_* [$leaf getName]] || $leaf eq $net} continue
      lassign [iterm_xy $output] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq $net} {
      puts "ECO: clock pin $pin_name at [format %.1f $slew] ps has no nearer leaf"
      continue
    }
    $iterm disconnect
    $iterm connect $best
    puts "ECO: clock pin $pin_name at [format %.1f $slew] ps moved from [$net getName] to [$best getName]"
  }
}

# REPAIR
# Only endpoints that miss, or stand within the margins, are touched. Cells that repair adds or resizes are
# legalized next to where they stand.
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
# Hold is repaired only where it misses, because the earlier stages kept their margin.
if {[sta::worst_slack_cmd min] < 0} {
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5
}

# SHIFT HOLD
# Outside shift the tiles' scan inputs are held at 0, so their paths from the top's scan ports are timed in the shift
# mode alone, where the tile's view asked up to 70 ps more hold than the wire gave (R22, flat timing of the top
# against the view). Those paths are repaired with the shift constraints, and the functional ones are read back.
if {[info exists eco_shift_hold] && $eco_shift_hold} {
  read_sdc $::env(SHIFT_SDC)
  unset_case_analysis [get_ports {scan_en scan_in[*]}]
  set_propagated_clock [all_clocks]
  puts "ECO: shift hold before repair"
  report_worst_slack -min
  if {[sta::worst_slack_cmd min] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5
  }
  puts "ECO: shift hold after repair"
  report_worst_slack -min
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

detailed_placement
check_placement -verbose

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $connected $name] || [dict get $connected $name] ne [net_pins $net]} {
    dict set changed $name $net
  }
}
foreach {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $changed] nets to route again"
global_route -end_incremental

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
regexp {(M\d+)-(M\d+)} $signal_layers -> bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -save_guide_updates \
  -output_drc $reports/drc.rpt -verbose 1
if {[check_antennas -report_file $reports/antenna.rpt] > 0} {
  repair_antennas -iterations 5 -ratio_margin 20
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -save_guide_updates \
    -output_drc $reports/drc.rpt -verbose 1
  check_antennas -report_file $reports/antenna.rpt
}

# REPORTS
puts "Route: [detailed_route_num_drvs] violations, [check_antennas] antenna nets"
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/routed.spef
foreach corner $corners {
  read_spef -corner $corner $layout_dir/routed.spef
}
puts "ECO: after repair"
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
