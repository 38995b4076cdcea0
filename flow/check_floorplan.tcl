set flow_dir [file dirname [info script]]
set level $::env(LEVEL)
set stage $::env(CHECK_STAGE)
source $flow_dir/$level.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set misses 0

proc miss {text} {
  global misses level stage
  puts "FLOORPLAN CHECK MISS ($level, $stage): $text"
  incr misses
}

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDefUnits])}
}

# Counts of the specification, from the design package with the level's defines
source $flow_dir/package.tcl
if {[catch {array set spec [package_constants]} message]} {
  miss $message
}
foreach name {SCAN_CHAINS DECODER_CHAINS TOP_CHAINS FOLLOW_FLOPS} {
  if {![info exists spec($name)]} {
    miss "$name not found in the design package"
    set spec($name) 0
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# UTILIZATION AND OUTLINE
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "Utilization: %.1f%% of a %.1f x %.1f um core (target %.1f%%)" [expr {100 * $utilization}] \
  [um [$core dx]] [um [$core dy]] [expr {100 * $core_utilization}]]
if {$stage eq "floorplan"} {
  set raised 0
  if {[info exists block_master]} {
    set tile [[ord::get_db] findMaster $block_master]
    set least [expr {[um [$tile getHeight]] + $channel_height + $macro_halo}]
    set raised [expr {[um [$core dy]] < $least + 0.3}]
  }
  if {$utilization > $core_utilization + 0.015 || (!$raised && $utilization < $core_utilization - 0.015)} {
    miss [format "utilization %.1f%% is not within 1.5 points of %.1f%%" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
  }
}
if {[info exists die_aspect]} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  if {abs($aspect - $die_aspect) > 0.02 * $die_aspect} {
    miss [format "die aspect %.2f, not %.2f" $aspect $die_aspect]
  }
}

# MACROS INSIDE THE CORE AND APART
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "[$inst getName] lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
}
set least_gap [expr {round(2 * $macro_halo * $dbu) - 1}]
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    if {max($gap_x, $gap_y) < $least_gap} {
      miss "[$first getName] and [$second getName] are [format %.2f [um [expr {max($gap_x, $gap_y)}]]] um apart"
    }
  }
}

# KEEP-OUTS
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    miss "[$inst getName] has no halo"
    continue
  }
  foreach side {xMin yMin xMax yMax} {
    if {[$halo $side] < round($macro_halo * $dbu)} {
      miss "[$inst getName] halo $side is [um [$halo $side]] um, less than $macro_halo"
    }
  }
}
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set margin [expr {round($macro_halo * $dbu)}]
  lappend keepouts [list $inst [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout macro x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      if {[incr intruders] <= 5} { miss "[$inst getName] lies in the keep-out of [$macro getName]" }
    }
  }
}
if {$intruders > 5} { miss "$intruders cells in all lie in keep-outs" }

# MACRO ORIENTATION
# SRAM pins are on the west edge of the unrotated macro: R0 faces west, MY faces east.
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  set west [expr {([$box xMin] + [$box xMax]) / 2 < $centre_x}]
  if {[info exists block_master] && $master eq $block_master} {
    set expected [expr {$west ? "MY" : "R0"}]
    if {$orient ne $expected} { miss "tile $name is $orient, expected $expected" }
    continue
  }
  if {$orient ni {R0 MY}} {
    miss "$name is $orient: its pins must stay upright on a side edge"
    continue
  }
  set channel [expr {[info exists pin_channel] ? $pin_channel : 2 * $macro_halo}]
  set reach [expr {round($channel * $dbu)}]
  if {$orient eq "R0"} {
    set strip [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
  }
  lassign $strip x0 y0 x1 y1
  if {$x0 < [$core xMin] || $x1 > [$core xMax]} {
    miss "$name faces the core edge with its pins"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set b [$other getBBox]
    if {[$b xMax] > $x0 && [$b xMin] < $x1 && [$b yMax] > $y0 && [$b yMin] < $y1} {
      miss "the pin channel of $name is blocked by [$other getName]"
    }
  }
  if {$level eq "row_decoder"} {
    set facing [expr {$orient eq "MY" ? $west : !$west}]
    if {!$facing} { miss "$name turns its pins away from the datapath" }
  }
}

# PIN SIDES
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set placed_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  set side ""
  if {[$box yMax] >= $die_y1} { set side top }
  if {[$box yMin] <= $die_y0} { set side bottom }
  if {[$box xMin] <= $die_x0} { set side left }
  if {[$box xMax] >= $die_x1} { set side right }
  set wanted ""
  foreach {edge patterns} $pin_sides {
    foreach pattern $patterns {
      if {$wanted eq "" && [string match $pattern $name]} { set wanted $edge }
    }
  }
  if {$wanted eq ""} {
    miss "pin $name has no side in the settings"
  } elseif {$side ne $wanted} {
    miss "pin $name is on the [expr {$side eq "" ? "inside" : $side}] edge, not $wanted"
  } elseif {$side in {top bottom} && [info exists stream_pin_span]} {
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set begin [expr {$die_x0 + ($die_x1 - $die_x0) * (1 - $stream_pin_span) / 2}]
    set end [expr {$die_x0 + ($die_x1 - $die_x0) * (1 + $stream_pin_span) / 2}]
    if {$middle < $begin || $middle > $end} { miss "pin $name is off the centre of the $side edge" }
  }
  incr placed_pins
}
puts "Pins: $placed_pins on their edges"

# ROUTING LAYERS
# Signals stop at M7 at the top and at M6 in the row decoder. M8 and M9 carry only the grid.
set signal_limit [expr {$level eq "row_decoder" ? 6 : 7}]
regexp {M(\d+)-M(\d+)} $signal_layers -> lowest highest
if {$highest > $signal_limit} {
  miss "signal layers $signal_layers reach above M$signal_limit"
}
proc layer_number {layer} {
  if {[regexp {^M(\d+)$} [$layer getName] -> number]} { return $number }
  return 0
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set number [layer_number [$box getTechLayer]]
      if {[$bterm getSigType] ni {POWER GROUND} && $number > $signal_limit} {
        miss "pin [$bterm getName] is on M$number"
      }
    }
  }
}
set grid_layers {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set number [layer_number [$wire getTechLayer]]
      if {$supply} {
        dict set grid_layers [$net getName] $number 1
      } elseif {$number > $signal_limit} {
        miss "signal net [$net getName] has a special wire on M$number"
      }
    }
  }
}
set grid_top [expr {$level eq "row_decoder" ? 6 : 9}]
foreach supply {VDD VSS} {
  set layers [expr {[dict exists $grid_layers $supply] ? [lsort -integer [dict keys [dict get $grid_layers $supply]]] : {}}]
  if {[lindex $layers end] != $grid_top} {
    miss "the $supply grid reaches M[lindex $layers end], not M$grid_top"
  }
}

# RAIL FEEDS
# Each M2 rail piece must have a via up to the straps of its own supply within rail_end_reach of both of its ends,
# and its vias may lie at most core_strap_pitch apart. A rail has about 28 ohm/um, so an unfed end beside a macro
# drops several mV under a few clock buffers.
if {[info exists rail_end_reach]} {
  foreach supply {VDD VSS} {
    set rails {}
    set vias [dict create]
    foreach swire [[$block findNet $supply] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          set via [$wire getBlockVia]
          if {$via eq "NULL"} { set via [$wire getTechVia] }
          if {[[$via getBottomLayer] getName] eq "M2"} {
            dict lappend vias [expr {([$wire yMin] + [$wire yMax]) / 2}] [expr {([$wire xMin] + [$wire xMax]) / 2}]
          }
        } elseif {[[$wire getTechLayer] getName] eq "M2"} {
          lappend rails [list [expr {([$wire yMin] + [$wire yMax]) / 2}] [$wire xMin] [$wire xMax]]
        }
      }
    }
    set longest_end 0.0
    set longest_gap 0.0
    foreach rail $rails {
      lassign $rail y x0 x1
      set xs {}
      if {[dict exists $vias $y]} {
        foreach x [dict get $vias $y] {
          if {$x >= $x0 && $x <= $x1} { lappend xs $x }
        }
      }
      set xs [lsort -integer $xs]
      if {$xs eq {}} {
        miss "the $supply rail at y [um $y] from [um $x0] to [um $x1] um has no via to the straps"
        continue
      }
      set end [um [expr {max([lindex $xs 0] - $x0, $x1 - [lindex $xs end])}]]
      set longest_end [expr {max($longest_end, $end)}]
      if {$end > $rail_end_reach} {
        miss [format "the %s rail at y %.3f from %.3f to %.3f um ends %.2f um from its last via" \
          $supply [um $y] [um $x0] [um $x1] $end]
      }
      foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        set gap [um [expr {$right - $left}]]
        set longest_gap [expr {max($longest_gap, $gap)}]
        if {$gap > $core_strap_pitch + 0.01} {
          miss [format "the %s rail at y %.3f has no via from %.3f to %.3f um" $supply [um $y] [um $left] [um $right]]
        }
      }
    }
    puts [format "Rails: %d %s pieces, ends at most %.2f um and vias at most %.2f um apart" [llength $rails] $supply \
      $longest_end $longest_gap]
  }
}

# BUS REGISTERS
# Each tile's stage of the bus pipelines stands in the channel over the tile pins that it serves, inside the boxes
# that the floorplan gave it.
if {$stage eq "place" && [info exists bus_register_regions] && $bus_register_regions} {
  set held 0
  set groups 0
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL" || ![string match channel_* [$group getName]]} continue
    incr groups
    set boxes [$region getBoundaries]
    foreach inst [$group getInsts] {
      set box [$inst getBBox]
      set inside 0
      foreach boundary $boxes {
        if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] &&
            [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} { set inside 1 }
      }
      if {!$inside} { miss "bus register [$inst getName] lies outside [$group getName]" }
      incr held
    }
  }
  set tiles [llength [lsearch -all -inline [lmap inst $macros {[$inst getMaster] getName}] $block_master]]
  if {$groups != 2 * $tiles} {
    miss "$groups bus register groups, expected two for each of $tiles tiles"
  }
  puts "Bus registers: $held in $groups channel boxes"
}

# SCAN CHAINS
# Chains are followed from each scan_in port through buffers, the scan port gates and SI pins to a scan_out port
# or a tile.
proc net_loads {net} {
  set loads {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getId]]} continue
    dict set seen [$current getId] 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend loads [list port [$bterm getName]] }
    }
    foreach iterm [$current getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      } elseif {$pin eq "A" && [regexp {^AND2x} [$master getName]] && [clock_source [$inst findITerm B]] eq "test_mode"} {
        # a scan port gate, open in test mode
        foreach output [$inst getITerms] {
          if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      } elseif {$pin eq "SI"} {
        lappend loads [list flop $inst]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend loads [list tile [list $inst $pin]]
      }
    }
  }
  return $loads
}

proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set next ""
    foreach driver [$net getITerms] {
      if {[[$driver getMTerm] getIoType] ne "OUTPUT"} continue
      foreach input [[$driver getInst] getITerms] {
        if {[[$input getMTerm] getName] in {CLK A}} { set next $input }
      }
    }
    if {$next eq ""} { return "" }
    set iterm $next
  }
  return ""
}

# A synchronizer wrapper's first stage is also known by its register name, because a synchronous reset gate ahead of
# it hides the flop of the other clock.
proc synchronizer_first_stage {flop} {
  if {[string match {*_sync.first_stage*} [$flop getName]]} { return 1 }
  set iterm [$flop findITerm D]
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    set source ""
    foreach driver [$net getITerms] {
      if {[[$driver getMTerm] getIoType] eq "OUTPUT"} { set source [$driver getInst] }
    }
    if {$source eq ""} { return 0 }
    set master [[$source getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      return [expr {[clock_source [$source findITerm CLK]] ne [clock_source [$flop findITerm CLK]]}]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} { return 0 }
    set iterm [$source findITerm A]
  }
  return 0
}

if {$stage eq "place"} {
  set chains 0
  set chained 0
  set own_lengths {}
  set follow_lengths {}
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
  }
  foreach bterm [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]] {
    if {![regexp {^scan_in\[(\d+)\]$} $bterm -> index]} continue
    set net [[$block findBTerm $bterm] getNet]
    set length 0
    set last ""
    set end ""
    set through ""
    for {set step 0} {$step < 100000} {incr step} {
      set loads [net_loads $net]
      if {[llength $loads] != 1} {
        set end "a fork or break after $length flops ([llength $loads] scan loads)"
        break
      }
      lassign [lindex $loads 0] kind object
      if {$kind eq "port"} {
        set end $object
        break
      }
      # A tile chain goes on from the tile's scan output, through the top's flops that follow it.
      if {$kind eq "tile"} {
        lassign $object tile pin
        if {$through ne "" || $length > 0} {
          set end "[$tile getName] after $length flops"
          break
        }
        regexp {\[(\d+)\]} $pin -> tile_index
        set through [$tile getName]
        set net [[$tile findITerm "scan_out\[$tile_index\]"] getNet]
        if {$net eq "NULL"} {
          set end "an unconnected tile output"
          break
        }
        continue
      }
      incr length
      set last $object
      set net [[$object findITerm QN] getNet]
      if {$net eq "NULL"} {
        set end "an unconnected QN"
        break
      }
    }
    if {$end ne "scan_out\[$index\]"} {
      miss "chain from $bterm ends at $end"
      continue
    }
    if {$last ne "" && [synchronizer_first_stage $last]} {
      miss "chain $index ends on the synchronizer first stage [$last getName]"
    }
    incr chained $length
    if {$through eq ""} {
      lappend own_lengths $index $length
      puts "Scan: chain $index, $length"
    } else {
      lappend follow_lengths $index $length
      puts "Scan: chain $index, tile $through and $length flops"
    }
    incr chains
  }

  # A synchronizer's first stage may reach one flop alone, its second stage, through the reset gate or the scan
  # input.
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || ![synchronizer_first_stage $inst]} continue
    set pending [list [[$inst findITerm QN] getNet]]
    set flops {}
    for {set step 0} {$step < 64 && [llength $pending]} {incr step} {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set load [$iterm getInst]
        if {[regexp {^(SDF|DFF)} [[$load getMaster] getName]]} {
          if {[$load getName] ni $flops} { lappend flops [$load getName] }
          continue
        }
        foreach output [$load getITerms] {
          if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
    if {[llength $flops] != 1} {
      miss "synchronizer first stage [$inst getName] reaches [llength $flops] flops: [lrange $flops 0 3]"
    }
  }

  set tiles [llength [lsearch -all -inline [lmap inst $macros {[$inst getMaster] getName}] row_decoder]]
  set expected [expr {$level eq "row_decoder" ? $spec(DECODER_CHAINS) : $spec(SCAN_CHAINS)}]
  if {$chains != $expected} {
    miss "$chains scan chains, expected $expected"
  }
  set own_expected [expr {$level eq "row_decoder" ? $spec(DECODER_CHAINS) : $spec(TOP_CHAINS)}]
  if {[llength $own_lengths] / 2 != $own_expected} {
    miss "[expr {[llength $own_lengths] / 2}] chains of the level's own flops, expected $own_expected"
  }
  if {$chained != $scan_flops} {
    miss "$chained flops are on chains, out of $scan_flops scan flops"
  }
  # A synchronizer's first stage goes along with its second, so a tile chain may take one more.
  foreach {index length} $follow_lengths {
    if {$length < $spec(FOLLOW_FLOPS) || $length > $spec(FOLLOW_FLOPS) + 1} {
      miss "chain $index has $length of the top's flops behind its tile, the package gives $spec(FOLLOW_FLOPS)"
    }
  }
  puts "Scan: $chains chains with $chained flops ($tiles tiles)"
}

if {$misses} {
  puts "FLOORPLAN CHECK FAILED: $misses misses"
  exit 1
}
puts "FLOORPLAN CHECK PASSED ($level, $stage)"
