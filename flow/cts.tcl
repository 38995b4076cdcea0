source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

proc clock_pin_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} { return $iterm }
  }
  return NULL
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set x [expr {[$box xMin] + ([$geometry xMin] + [$geometry xMax]) / 2}]
      set y [expr {[$box yMin] + ([$geometry yMin] + [$geometry yMax]) / 2}]
      return [list $x $y]
    }
  }
  return [list [$box xMin] [$box yMin]]
}

# SRAM CLOCK PINS
# Each SRAM shares its gated clock net with the flops of its BIST collar. The tree builder would put the SRAM
# on a macro tree of its own that arrives well before the flops, so its clock pin is taken off the net here
# and hung on the nearest leaf of the register tree afterwards. The row decoder tiles at the top are taken
# off as well and go back on below.
set detached {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set iterm [clock_pin_of $inst]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
  lappend detached [list $iterm [$iterm getNet]]
  $iterm disconnect
}
puts "Clock tree: [llength $detached] macro clock pins detached"

# CLOCK TREE
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40
set_propagated_clock [all_clocks]

set sram_buffers 0

# An SRAM goes on the leaf net whose driver stands nearest its pin. A row decoder tile goes on the port's
# net ahead of the root buffer, because its own tree is longer than the top's.
foreach pair $detached {
  lassign $pair iterm root_net
  if {[info exists block_master] && [[[$iterm getInst] getMaster] getName] eq $block_master} {
    $iterm connect $root_net
    puts "Clock tree: [[$iterm getInst] getName] on [$root_net getName]"
    continue
  }
  lassign [iterm_location $iterm] pin_x pin_y
  set best $root_net
  set best_distance inf
  set pending [list $root_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set buffers 0
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[[$load getMTerm] getIoType] ne "INPUT"} { continue }
      if {![string match clkbuf* [$inst getName]] && ![string match clkload* [$inst getName]]} { continue }
      foreach output [$inst getITerms] {
        if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
          incr buffers
        }
      }
    }
    if {$buffers == 0 && $net ne $root_net} {
      foreach load [$net getITerms] {
        if {[[$load getMTerm] getIoType] eq "OUTPUT"} {
          lassign [iterm_location $load] x y
          set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
          if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
          }
        }
      }
    }
  }
  $iterm connect $best

  # Each SRAM clock pin gets a buffer of its own on that leaf. The pin's load on the leaf slowed its flops' clock
  # edges past the slew limit, and the SRAM itself came about 65 ps after them.
  set name [[$iterm getInst] getName]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins "$name/[[$iterm getMTerm] getName]"] \
    -buffer_name clkbuf_sram_$sram_buffers -net_name clknet_sram_$sram_buffers
  incr sram_buffers
  puts "Clock tree: $name on [$best getName] behind clkbuf_sram_[expr {$sram_buffers - 1}]"
}

# The port budgets count from the mean arrival at the registers once the tree is built, so the constraints
# are read again now.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TILE CLOCK BALANCE
# The top's tree starts behind a chain of buffers that grows until the paths into the tiles meet hold, so that
# the top's registers are clocked about when the tiles' boundary registers are. The long net from the port to
# the tiles is buffered before the first count.
if {[info exists block_master]} {
  set tile_inputs [get_pins -of_objects [get_cells -filter "ref_name == $block_master" *] -filter "direction == input"]
  set root_buffer ""
  foreach load [[$block findNet clk] getITerms] {
    if {[string match clkbuf* [[$load getInst] getName]]} { set root_buffer [[$load getInst] getName] }
  }
  repair_clock_nets
  estimate_parasitics -placement
  for {set stage 0} {$stage < 16} {incr stage} {
    set path [lindex [find_timing_paths -path_delay min -to $tile_inputs -group_path_count 1] 0]
    set worst [$path slack]
    puts "Clock tree: $stage delay buffers, worst hold into the tiles [format %.1f [expr {$worst * 1e12}]] ps\
      at [get_full_name [$path pin]]"
    if {$worst >= 0} { break }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $root_buffer/A] \
      -buffer_name clk_delay_$stage -net_name clk_delay_$stage
    estimate_parasitics -placement
  }
}

repair_clock_nets
estimate_parasitics -placement

report_clock_skew
report_clock_latency -include_internal_latency

# REPAIR
repair_design
repair_timing -setup -repair_tns 100
# Hold is repaired with both corners loaded and a margin, because flat timing at the top reads hold inside the
# tile a few picoseconds worse than the tile alone.
repair_timing -hold -hold_margin 10 -max_buffer_percent 20

# The functional constraints hold scan_en at 0, but in scan shift it is free and its port budget counts from
# the mean arrival, so its hold is repaired once more with the case analysis lifted.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set reports $layout_dir/reports
file mkdir $reports
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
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
write_verilog $layout_dir/$level.v
