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
