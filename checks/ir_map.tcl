set step $::env(IR_STEP)                ;# srams, top or decoder
set top $::env(IR_TOP)
set out $::env(IR_OUT)
set scale $::env(IR_SCALE)
set supply $::env(IR_SUPPLY)
set sram_watts {}
foreach {master milliwatts} $::env(IR_SRAM_MW) {
  dict set sram_watts $master [expr {$milliwatts * 1e-3}]
}
set decoder_master $::env(IR_DECODER_MASTER)
file mkdir $out

# LIBERTY AND DATABASE
# The Liberty files are read ahead of the layer values, because they set the resistance unit. Without them the
# grid comes out a thousand times too good.
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_db $::env(IR_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# LAYER RESISTANCE
# The platform gives M8 and M9 no resistance. These are the values of its extraction rules.
source $::env(IR_RC)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

proc read_table {path columns} {
  set file [open $path]
  gets $file header
  if {[llength [split $header \t]] != $columns} {
    error "$path: the header does not have $columns tab-separated columns"
  }
  set rows {}
  set number 1
  while {[gets $file line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != $columns || [lindex $fields 0] eq ""} {
      error "$path line $number cannot be read: '$line'"
    }
    lappend rows $fields
  }
  close $file
  return $rows
}

# Instance names are compared without the escapes that some writers put before brackets.
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc read_powers {path} {
  set powers {}
  foreach row [read_table $path 2] {
    lassign $row name watts
    if {![string is double -strict $watts] || $watts < 0} {
      error "$path: power '$watts' of $name is not a number of watts"
    }
    set name [plain $name]
    if {[dict exists $powers $name]} {
      error "$path: $name is listed twice"
    }
    dict set powers $name $watts
  }
  return $powers
}

proc record {args} {
  set file [open $::out/results.tsv a]
  puts $file [join $args \t]
  close $file
}

# Every instance gets its power here, so that nothing falls back to a computed figure. Kit cells take the power
# file's figure under PREFIX, SRAMs their fixed figure, and cells without a function (fill, decap, taps) take the
# file's figure where it lists them, else none. A logic cell that the file does not list stops the check.
proc set_powers {powers prefix extra} {
  global block scale sram_watts
  set total 0.0
  set missing {}
  set used {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [plain [$inst getName]]
    set type [$master getType]
    if {[dict exists $sram_watts [$master getName]]} {
      set watts [dict get $sram_watts [$master getName]]
      dict set used $prefix$name 1
    } elseif {[dict exists $extra $name]} {
      set watts [dict get $extra $name]
    } elseif {[dict exists $powers $prefix$name]} {
      set watts [dict get $powers $prefix$name]
      dict set used $prefix$name 1
    } elseif {[string match CORE_SPACER $type] || [string match CORE_WELLTAP $type] || [string match ENDCAP* $type]} {
      set watts 0.0
    } else {
      lappend missing $name
      continue
    }
    set watts [expr {$watts * $scale}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set total [expr {$total + $watts}]
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] instances have no power in the power file, first $prefix[lindex $missing 0]"
  }
  return [list $total $used]
}

# Each source point must lie on a strap of its own net in LAYER, which also gives its width.
proc strap_width {net layer x y} {
  global block dbu straps
  if {![dict exists $straps $net $layer]} {
    set boxes {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer} {
          lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
    dict set straps $net $layer $boxes
  }
  set point_x [expr {round($x * $dbu)}]
  set point_y [expr {round($y * $dbu)}]
  foreach box [dict get $straps $net $layer] {
    lassign $box x0 y0 x1 y1
    if {$point_x >= $x0 && $point_x <= $x1 && $point_y >= $y0 && $point_y <= $y1} {
      return [expr {min($x1 - $x0, $y1 - $y0) / double($dbu)}]
    }
  }
  error "source point ($x, $y) of $net is not on a $layer strap of $net"
}
set straps {}

# The die and the macros, for the picture.
proc record_outline {level} {
  global block dbu
  set die [$block getDieArea]
  record die $level [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    record macro $level [plain [$inst getName]] [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
  }
}

proc analyze {net sources name} {
  global out supply
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  set_pdnsim_net_voltage -net $net -voltage $volts
  set vsrc [open $out/$name.vsrc w]
  foreach source $sources {
    lassign $source x y size
    puts $vsrc [format "%.4f, %.4f, %.4f, %.4f" $x $y $size $volts]
  }
  close $vsrc
  file delete -force $out/$name.errors
  analyze_power_grid -net $net -vsrc $out/$name.vsrc -voltage_file $out/$name.csv -error_file $out/$name.errors
  if {[file exists $out/$name.errors] && [file size $out/$name.errors] > 0} {
    error "the grid of $net is not connected, see $out/$name.errors"
  }
}

# SRAMS OF THE ROW DECODER
# The top needs the row decoder's SRAMs to replace their entries in the power file with the fixed figures.
if {$step eq "srams"} {
  set file [open $out/decoder_srams.tsv w]
  puts $file "instance\tmaster"
  foreach inst [$block getInsts] {
    if {[dict exists $sram_watts [[$inst getMaster] getName]]} {
      puts $file "[plain [$inst getName]]\t[[$inst getMaster] getName]"
    }
  }
  close $file
  exit 0
}

set powers [read_powers $::env(IR_POWER)]

# TOP LEVEL
if {$step eq "top"} {
  set decoder_srams {}
  foreach row [read_table $out/decoder_srams.tsv 2] {
    dict set decoder_srams [lindex $row 0] [lindex $row 1]
  }

  # Each row decoder draws its own cells' power and its SRAMs' fixed figures.
  set tiles {}
  set decoder_watts {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $decoder_master} {
      set prefix [plain [$inst getName]]/
      set watts 0.0
      set cells 0
      dict for {name cell_watts} $powers {
        if {[string first $prefix $name] != 0} continue
        set inner [string range $name [string length $prefix] end]
        if {[dict exists $decoder_srams $inner]} continue
        set watts [expr {$watts + $cell_watts}]
        incr cells
      }
      if {$cells == 0} {
        error "the power file lists no cell of [$inst getName]"
      }
      dict for {inner sram_master} $decoder_srams {
        set watts [expr {$watts + [dict get $sram_watts $sram_master]}]
      }
      dict set decoder_watts [plain [$inst getName]] $watts
      lappend tiles $inst
    } elseif {[[$inst getMaster] getType] eq "BLOCK" && ![dict exists $sram_watts $master]} {
      error "[$inst getName] is a $master, which has neither a fixed power nor a level of its own"
    }
  }
  lassign [set_powers $powers "" $decoder_watts] total used

  # Every top-level entry of the power file must be an instance of this database.
  dict for {name watts} $powers {
    set slash [string first / $name]
    if {$slash >= 0} {
      if {![dict exists $decoder_watts [string range $name 0 [expr {$slash - 1}]]]} {
        error "$name of the power file is in no row decoder of [$block getName]"
      }
      continue
    }
    if {![dict exists $used $name] && [$block findInst $name] eq "NULL"} {
      error "$name of the power file is not in [$block getName]; the power file belongs to another netlist"
    }
  }
  record power $top total $total
  record_outline $top
  dict for {name watts} $decoder_watts {
    record power $top $name [expr {$watts * $scale}]
  }

  # Bump sources, as the floorplan wrote them over each pad.
  set bumps [open $::env(IR_BUMPS)]
  set sources {VDD {} VSS {}}
  while {[gets $bumps line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {![regexp {^sources\.(VDD|VSS) = \[(.*)\]$} $line -> net points]} {
      error "$::env(IR_BUMPS): cannot read '[string range $line 0 60]'"
    }
    foreach {-> layer x y} [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $points] {
      dict lappend sources $net [list $x $y [strap_width $net $layer $x $y]]
    }
  }
  close $bumps
  foreach net {VDD VSS} {
    if {[llength [dict get $sources $net]] == 0} {
      error "$::env(IR_BUMPS) gives no source point for $net"
    }
    record sources $top $net [llength [dict get $sources $net]]
    analyze $net [dict get $sources $net] ${top}_[string tolower $net]
  }

  # Feed points of each row decoder: the vias from the top's straps onto the tile's pins, in the tile's own
  # coordinates from its lower left corner.
  set tile_table [open $out/tiles.tsv w]
  puts $tile_table "index\tinstance\torient\tx_min\ty_min\tx_max\ty_max\tdbu"
  set index 0
  foreach inst $tiles {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    puts $tile_table [join [list $index [plain [$inst getName]] $orient [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      $dbu] \t]
    foreach net {VDD VSS} {
      set file [open $out/feed_${index}_[string tolower $net].txt w]
      foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia]} continue
          set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
          if {[[$via getTopLayer] getName] ne "M7" || [[$via getBottomLayer] getName] ne "M6"} continue
          set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
          set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
          if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
          switch $orient {
            R0 {set tile_x [expr {$x - [$box xMin]}]; set tile_y [expr {$y - [$box yMin]}]}
            MY {set tile_x [expr {[$box xMax] - $x}]; set tile_y [expr {$y - [$box yMin]}]}
            MX {set tile_x [expr {$x - [$box xMin]}]; set tile_y [expr {[$box yMax] - $y}]}
            R180 {set tile_x [expr {[$box xMax] - $x}]; set tile_y [expr {[$box yMax] - $y}]}
            default {error "[$inst getName] is placed $orient, which the feed points do not follow"}
          }
          set size [expr {min([$wire getDX], [$wire getDY])}]
          puts $file "$tile_x $tile_y $size"
        }
      }
      close $file
    }
    incr index
  }
  close $tile_table
}

# ROW DECODER
# One analysis for each instance at the top, with that instance's cell powers and fed at the top's vias.
if {$step eq "decoder"} {
  set die [$block getDieArea]
  set no_extra {}
  record_outline row_decoder
  foreach row [read_table $out/tiles.tsv 8] {
    lassign $row index name orient x0 y0 x1 y1 top_dbu
    if {($x1 - $x0) * $dbu != [$die dx] * $top_dbu || ($y1 - $y0) * $dbu != [$die dy] * $top_dbu} {
      error "$name at the top is not the size of [$block getName]'s die"
    }
    lassign [set_powers $powers $name/ $no_extra] total used
    dict for {entry watts} $powers {
      if {[string first $name/ $entry] == 0 && ![dict exists $used $entry]} {
        error "$entry of the power file is not in [$block getName]; the power file belongs to another netlist"
      }
    }
    record power row_decoder $name $total
    foreach net {VDD VSS} {
      set sources {}
      set file [open $out/feed_${index}_[string tolower $net].txt]
      while {[gets $file line] >= 0} {
        lassign $line tile_x tile_y size
        set x [expr {([$die xMin] + $tile_x * double($dbu) / $top_dbu) / $dbu}]
        set y [expr {([$die yMin] + $tile_y * double($dbu) / $top_dbu) / $dbu}]
        strap_width $net M6 $x $y
        lappend sources [list $x $y [expr {$size / double($top_dbu)}]]
      }
      close $file
      if {[llength $sources] == 0} {
        error "no via of the top reaches the $net pins of $name"
      }
      record sources $name $net [llength $sources]
      analyze $net $sources row_decoder_${index}_[string tolower $net]
    }
  }
}
