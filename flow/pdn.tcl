# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 follow the rails, and M5 and M6 carry them to the upper straps or to the block pins. A rail is 18 nm wide
# and has about 28 ohm/um on M1 and M2 together, so its ends count: a level sets core_strap_offset so that the M5 straps
# stand near both ends of its rows.
if {![info exists core_strap_pitch]} { set core_strap_pitch 5.4 }
if {![info exists core_strap_offset]} { set core_strap_offset 0.300 }
if {$grid_top_layer eq "M6"} {
  define_pdn_grid -name core -voltage_domains CORE -pins M6
} else {
  define_pdn_grid -name core -voltage_domains CORE
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $core_strap_pitch -offset $core_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# UPPER GRID
# M8 and M9 straps of each supply are 8 um apart, so a 16 um bump covers two of its own on M9.
# The M6-M7 and M8-M9 cut pitches keep the via arrays within the via spacing rules.
if {$grid_top_layer eq "M9"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 1.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 1.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
}

# SRAM GRIDS
# The SRAM supply pins are M4 bars across the macro. Dense M5 straps over each macro join every bar to the M6
# straps, because the core grid's M5 alone crossed the 8 um wide register files twice, and their current then
# dropped 13.7 mV on the way to the tile's pins.
if {![info exists sram_strap_pitch]} { set sram_strap_pitch 1.08 }
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $sram_strap_pitch -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# ROW DECODER TILES
# Each tile brings its own grid up to M6 pins, and the M7 straps drop onto them.
if {[info exists block_master]} {
  define_pdn_grid -name tile -voltage_domains CORE -macro -cells $block_master -halo [lrepeat 4 $macro_halo]
  add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}
}

pdngen

# NARROW M7 STRIPS
# Where a tile's halo cuts an M7 strap along its length, the grid generator keeps the strip beside the halo at M7's
# minimum width of 32 nm, with its own vias; in the derivative such strips feed the short rows in the gaps between
# tiles 0 and 1 and between tiles 2 and 3. A V7 cut is as wide as the strip, so V7.M7.EN.1 (11 nm of M7 on two
# opposite sides) asks for 11 nm of the strip beyond the array's end cuts, and a strip that ends at the edge of an M8
# strap has only the array's own 4 nm. Each M7 piece narrower than the strap width is lengthened here to reach 11 nm
# past every V7 array on it.
proc via_bottom_layer {sbox} {
  set via [$sbox getTechVia]
  if {$via eq "NULL" || $via eq ""} {
    set via [$sbox getBlockVia]
  }
  return [[$via getBottomLayer] getName]
}
set m7_strap [expr {round(0.544 * $dbu)}]
set v7_enclosure [expr {round(0.011 * $dbu)}]
set lengthened_strips 0
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    set strips {}
    set v7_vias {}
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        if {[via_bottom_layer $sbox] eq "M7"} { lappend v7_vias $sbox }
      } elseif {[[$sbox getTechLayer] getName] eq "M7" && [$sbox getDX] < $m7_strap && [$sbox getDY] > [$sbox getDX]} {
        lappend strips $sbox
      }
    }
    foreach sbox $strips {
      set bottom [$sbox yMin]
      set top [$sbox yMax]
      foreach via $v7_vias {
        set x [expr {([$via xMin] + [$via xMax]) / 2}]
        set y [expr {([$via yMin] + [$via yMax]) / 2}]
        if {$x < [$sbox xMin] || $x > [$sbox xMax] || $y < [$sbox yMin] || $y > [$sbox yMax]} continue
        set bottom [expr {min($bottom, [$via yMin] - $v7_enclosure)}]
        set top [expr {max($top, [$via yMax] + $v7_enclosure)}]
      }
      if {$bottom == [$sbox yMin] && $top == [$sbox yMax]} continue
      odb::dbSBox_create $swire [$sbox getTechLayer] [$sbox xMin] $bottom [$sbox xMax] $top [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      incr lengthened_strips
    }
  }
}
puts "Grid: $lengthened_strips narrow M7 strips lengthened past their V7 arrays"

# M3 VIA PADS
# At each crossing of an M2 rail with an M5 strap, the M3 of the via stack is a pad 90 nm wide and 34 nm tall. By the
# design rule manual an edge of 36 nm or less is a tip, and M3.S.2 keeps a wire's side 25 nm from a tip. The router
# reads only the technology LEF's 18 nm spacing there, and ran signal wires 19 to 23 nm from the pads' ends. A taller
# pad, whose ends would be sides, brings its long edges 2 nm nearer to the signal vias above and below it, which stand
# 26 nm away, so the pads keep their height. Instead, where the nearest M3 track that the router may use beside a pad
# would put a wire's side 18 to 24 nm from the pad's end, the pad is widened to 17 nm from that wire's side. The router
# then keeps that track clear beside the pad, and every wire it may run past a pad's end stands 25 nm or more away.
set m3 [[ord::get_db_tech] findLayer M3]
set m3_tracks [lsort -integer -unique [[$block findTrackGrid $m3] getGridX]]
set m3_half [expr {[$m3 getWidth] / 2}]
set m3_space [$m3 getSpacing]
set tip_space [expr {round(0.025 * $dbu)}]
set widened_pads 0
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M3"} continue
      if {[$sbox getDX] <= [$sbox getDY] || [$sbox getDY] > round(0.036 * $dbu)} continue
      set left [$sbox xMin]
      set right [$sbox xMax]
      # the first track to the right whose wire keeps the router's spacing from the pad
      set at [lsearch -integer -sorted -bisect $m3_tracks [expr {$right + $m3_half + $m3_space - 1}]]
      set track [lindex $m3_tracks [expr {$at + 1}]]
      if {$track ne "" && $track - $m3_half - $right < $tip_space} {
        set right [expr {$track - $m3_half - $m3_space + 1}]
      }
      # and to the left
      set at [lsearch -integer -sorted -bisect $m3_tracks [expr {$left - $m3_half - $m3_space}]]
      set track [lindex $m3_tracks $at]
      if {$at >= 0 && $left - $track - $m3_half < $tip_space} {
        set left [expr {$track + $m3_half + $m3_space - 1}]
      }
      if {$left == [$sbox xMin] && $right == [$sbox xMax]} continue
      odb::dbSBox_create $swire [$sbox getTechLayer] $left [$sbox yMin] $right [$sbox yMax] DRCFILL
      odb::dbSBox_destroy $sbox
      incr widened_pads
    }
  }
}
puts "Grid: $widened_pads M3 via pads widened to keep the nearest track clear"

# BUMPS
# Bumps sit on a grid centred on the die, VDD and VSS alternating in both directions. Each bump feeds the
# M9 straps of its own supply under its pad, at three points along each strap, and the list is written
# for the power sources of the sign-off configuration.
if {[info exists bump_pitch]} {
  set die [$block getDieArea]
  set die_width [expr {[$die dx] / double($dbu)}]
  set die_height [expr {[$die dy] / double($dbu)}]
  set columns [expr {int(($die_width - $bump_size) / $bump_pitch) + 1}]
  set rows [expr {int(($die_height - $bump_size) / $bump_pitch) + 1}]
  set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
  set y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
  set sources {VDD {} VSS {}}
  set bumps {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set supply [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
      set x [expr {$x0 + $column * $bump_pitch}]
      set y [expr {$y0 + $row * $bump_pitch}]
      lappend bumps [format "%s %.1f %.1f" $supply $x $y]
      foreach swire [[$block findNet $supply] getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
          set centre [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
          if {abs($centre - $x) > $bump_size / 2} continue
          foreach offset {-6.0 0.0 6.0} {
            dict lappend sources $supply [format {["M9", %.3f, %.3f]} $centre [expr {$y + $offset}]]
          }
        }
      }
    }
  }
  set report [open $layout_dir/bumps.toml w]
  puts $report "# bumps: [join $bumps {, }]"
  foreach supply {VDD VSS} {
    puts $report "sources.$supply = \[[join [dict get $sources $supply] {, }]\]"
  }
  close $report
  puts "Grid: $columns x $rows bumps at $bump_pitch um, [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS source points"
}
