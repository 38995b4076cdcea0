# LEVEL SETTINGS
source [file join [file dirname [info script]] $::env(LEVEL).tcl]

# DESIGN
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / $dbu}]
set die_right [expr {[$die xMax] / $dbu}]
set die_bottom [expr {[$die yMin] / $dbu}]
set die_top [expr {[$die yMax] / $dbu}]
set margin [expr {0.18 * ($die_top - $die_bottom)}]

# MACRO GROUPS
# Macros are grouped by their first level of hierarchy, and each kind of group has its own highlight colour, so
# the row decoder tiles share one while the input and output buffers differ.
set groups {}
set kinds {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  regsub {^[ug]_} [lindex [split [$inst getName] .] 0] {} name
  set name [string map {_ " "} [regsub -all {\\?\[([0-9]+)\\?\]} $name { \1}]]
  set kind [regsub { [0-9]+$} $name {}]
  if {$kind ni $kinds} {
    lappend kinds $kind
  }
  dict lappend groups $name $inst
}

# PIN SIDES
# A side is labelled with its buses, and buses that share a prefix are named once (in_valid and in_data as in*).
set sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set x [expr {[$box xCenter] / $dbu}]
  set y [expr {[$box yCenter] / $dbu}]
  set gaps [list west [expr {$x - $die_left}] east [expr {$die_right - $x}] \
      south [expr {$y - $die_bottom}] north [expr {$die_top - $y}]]
  set side [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  dict lappend sides $side [list [regsub {\[[0-9]+\]$} [$bterm getName] {}] $x $layer]
}

# Display controls work only inside the viewer, which runs the drawing off screen and closes again.
proc draw {} {
  global block dbu groups kinds sides block_master channel_height die_left die_right die_bottom die_top margin

  # Pin markers are drawn only with the pin name control and visible nets. Routing stays hidden with its shape
  # types.
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Shape Types/Pin Names" visible true
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Rulers" visible true

  # STANDARD CELLS
  # A cell is under a pixel at this scale, and the viewer leaves it out but still draws its highlight.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      gui::highlight_inst [$inst getName] 7
    }
  }

  # MACROS
  # A single macro is named in its middle, and a group below its macros, so that the label crosses no gap.
  dict for {name insts} $groups {
    set xs {}
    set ys {}
    foreach inst $insts {
      gui::highlight_inst [$inst getName] [lsearch $kinds [regsub { [0-9]+$} $name {}]]
      set box [$inst getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}]
    set bottom [expr {[tcl::mathfunc::min {*}$ys] / $dbu}]
    set top [expr {[tcl::mathfunc::max {*}$ys] / $dbu}]
    if {[llength $insts] == 1} {
      add_label -position [list $x [expr {($bottom + $top) / 2}]] -color white -size 13 $name
    } else {
      add_label -position [list $x [expr {$bottom - 1}]] -anchor "top center" -color white -size 13 $name
    }
  }

  # BUS CHANNEL
  # The channel is the strip between the tiles and the north edge of the core, named above the east tile.
  if {[info exists channel_height]} {
    set tiles {}
    set tile_top 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $block_master} {
        set box [$inst getBBox]
        lappend tiles [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set tile_top [expr {max($tile_top, [$box yMax] / double($dbu))}]
      }
    }
    set core_top [expr {[[$block getCoreArea] yMax] / $dbu}]
    add_label -position [list [tcl::mathfunc::max {*}$tiles] [expr {($tile_top + $core_top) / 2}]] \
        -color white -size 10 "bus channel"
  }

  # PINS
  dict for {side pins} $sides {
    set buses [lsort -unique [lmap pin $pins {lindex $pin 0}]]
    set names {}
    foreach bus $buses {
      set prefix [lindex [split $bus _] 0]
      lappend names [expr {[llength [lsearch -all $buses ${prefix}*]] > 1 ? "${prefix}*" : $bus}]
    }
    set xs [lsort -real [lmap pin $pins {lindex $pin 1}]]
    set x [expr {($side eq "west") ? $die_left : ($side eq "east") ? $die_right : ([lindex $xs 0] + [lindex $xs end]) / 2}]
    set y [expr {($side eq "south") ? $die_bottom - 0.75 * $margin : $die_top + 0.75 * $margin}]
    set anchor [dict get {west "left center" east "right center" north center south center} $side]
    set layers [lsort -unique [lmap pin $pins {lindex $pin 2}]]
    add_label -position [list $x $y] -anchor $anchor -color white -size 11 \
        "[join [lsort -unique $names] {, }] ($side, [join $layers {, }])"
  }

  # SCALE AND IMAGE
  gui::add_ruler [expr {$die_right - 50}] [expr {$die_bottom - 0.75 * $margin}] $die_right [expr {$die_bottom - 0.75 * $margin}]

  save_image -area [list [expr {$die_left - 0.4 * $margin}] [expr {$die_bottom - $margin}] \
      [expr {$die_right + 0.4 * $margin}] [expr {$die_top + $margin}]] -width 1200 $::env(PICTURE_FILE)
}
gui::show draw false
