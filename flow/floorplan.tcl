source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

# CORE SIZE
# Flops are counted at the size of their scan twins, which replace them once the floorplan stands.
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Taps and end caps, 0.108 um wide, take about 0.5% of the core at either level.
set tap_share 0.005
set core_area [expr {($cell_area + $macro_area) / ($core_utilization - $tap_share)}]

if {[info exists core_size]} {
  lassign $core_size core_width core_height
} elseif {[info exists die_aspect]} {
  # Die of aspect w:h with the core margin inside: (a h - 2 m)(h - 2 m) = core area
  set a $die_aspect
  set m $core_margin
  set b [expr {-2.0 * $m * ($a + 1)}]
  set c [expr {4.0 * $m * $m - $core_area}]
  set die_height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
  set core_height [expr {$die_height - 2 * $m}]
  set core_width [expr {$die_aspect * $die_height - 2 * $m}]
} else {
  set core_height [expr {sqrt($core_area * $core_aspect)}]
  set core_width [expr {$core_area / $core_height}]
}

# The tiles and the channel above them set the least core height at the top.
if {[info exists block_master]} {
  set tile [[ord::get_db] findMaster $block_master]
  set tile_height [expr {[$tile getHeight] / double($dbu)}]
  set least_height [expr {$tile_height + $channel_height + $macro_halo}]
  if {$core_height < $least_height} {
    puts "Floorplan: core height $core_height um raised to $least_height um for the tiles"
    set core_width [expr {$core_width * $core_height / $least_height}]
    set core_height $least_height
  }
}

set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

puts [format "Floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, utilization %.1f%%" $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# MACROS
source $flow_dir/macros.tcl

# TAPS
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# POWER GRID
source $flow_dir/pdn.tcl

# PINS
source $flow_dir/pins.tcl

# SCAN FLOPS
swap_scan_flops

# BUS REGISTERS
if {[info exists bus_register_regions] && $bus_register_regions} {
  source $flow_dir/bus_registers.tcl
  hold_bus_registers
}

# SAVE
report_design_area
write_db $layout_dir/$level.odb
write_def $layout_dir/$level.def
