set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# place_macro puts pins on their tracks by moving the macro up to one track pitch, so macros placed against the
# east edge of the core start 0.1 um short of it.
set snap 0.1

proc place_with_halo {inst x y orient halo} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  set dbu [[ord::get_db_block] getDefUnits]
  set margin [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $margin $margin $margin $margin
  $inst setPlacementStatus FIRM
}

proc instances_of {master_name {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  lsort -command compare_names $found
}

# Instance names differ only by their generate indices, so compare those as numbers.
proc compare_names {a b} {
  set key_a [regsub -all {\d+} [$a getName] {[format %06d &]}]
  set key_b [regsub -all {\d+} [$b getName] {[format %06d &]}]
  string compare [subst -novariables $key_a] [subst -novariables $key_b]
}

if {$level eq "row_decoder"} {

  # TREE MEMORY
  # The pins of every SRAM are on its west edge, so the west memory is mirrored to face the datapath.
  set tree [lindex [instances_of $tree_memory] 0]
  lassign [macro_size $tree] width height
  set y [expr {($core_bottom + $core_top - $height) / 2}]
  place_with_halo $tree $core_left $y MY $macro_halo

  # PARTIAL SUMS AND PATH MEMORY
  set lists [instances_of $list_memory]
  lassign [macro_size [lindex $lists 0]] width height
  set stack [expr {[llength $lists] * $height + ([llength $lists] - 1) * (2 * $macro_halo + 0.5)}]
  set y [expr {($core_bottom + $core_top - $stack) / 2}]
  foreach inst $lists {
    place_with_halo $inst [expr {$core_right - $width - $snap}] $y R0 $macro_halo
    set y [expr {$y + $height + 2 * $macro_halo + 0.5}]
  }

} else {

  # ROW DECODER TILES
  # Tiles hang from the bus channel, the first half on the west side (mirrored) and the rest on the east side.
  # Standing on the south edge, they leave the channel all the height that the outline has beyond them.
  set tiles [instances_of $block_master]
  lassign [macro_size [lindex $tiles 0]] tile_width tile_height
  set tile_y [expr {$core_top - $channel_height - $tile_height}]
  if {[info exists tile_edge] && $tile_edge eq "south"} {
    set tile_y $core_bottom
  }
  set west_count [expr {([llength $tiles] + 1) / 2}]
  set x $core_left
  foreach tile [lrange $tiles 0 $west_count-1] {
    place_with_halo $tile $x $tile_y MY $macro_halo
    set x [expr {$x + $tile_width + $tile_gap}]
  }
  set centre_left [expr {$x - $tile_gap + 2 * $macro_halo}]
  set x [expr {$core_right - $tile_width - $snap}]
  foreach tile [lreverse [lrange $tiles $west_count end]] {
    place_with_halo $tile $x $tile_y R0 $macro_halo
    set x [expr {$x - $tile_width - $tile_gap}]
  }
  set centre_right [expr {$x + $tile_width + $tile_gap - 2 * $macro_halo}]

  # BUFFER SRAMS
  # Pairs face each other (MY then R0) across one shared pin channel, and stand back to back.
  set input_srams [instances_of $sram_masters $input_buffer_pattern]
  set output_srams [instances_of $sram_masters $output_buffer_pattern]
  lassign [macro_size [lindex $input_srams 0]] sram_width sram_height
  set pair_width [expr {2 * $sram_width + $pin_channel}]
  # place_macro snaps each SRAM to the tracks, so the gaps carry half a micron over the two halos.
  set back_gap [expr {2 * $macro_halo + 0.5}]
  set input_columns [expr {[llength $input_srams] / 2}]
  set input_width [expr {$input_columns * $sram_width + $input_columns / 2 * $pin_channel + ($input_columns / 2 - 1) * $back_gap}]
  set output_width [expr {[llength $output_srams] / 2 * $pair_width}]
  set gap [expr {($centre_right - $centre_left - $input_width - $output_width) / 3}]
  if {[info exists input_buffer_edge] && $input_buffer_edge eq "south"} {
    set gap [expr {($centre_right - $centre_left - max($input_width, $output_width)) / 2}]
  }
  if {$gap < 0} {
    error "Floorplan: the buffer SRAMs need [expr {-3 * $gap}] um more between the tiles"
  }

  # Input buffer: two rows under the channel, slot A above slot B, or at the south edge under the stream pins.
  set rows [list [lrange $input_srams 0 $input_columns-1] [lrange $input_srams $input_columns end]]
  set y [expr {$core_top - $channel_height - $sram_height}]
  set input_x [expr {$centre_left + $gap}]
  if {[info exists input_buffer_edge] && $input_buffer_edge eq "south"} {
    set y [expr {$core_bottom + ([llength $rows] - 1) * ($sram_height + $back_gap)}]
    set input_x [expr {($centre_left + $centre_right - $input_width) / 2}]
  }
  foreach row $rows {
    set x $input_x
    foreach {first second} $row {
      place_with_halo $first $x $y MY $macro_halo
      set x [expr {$x + $sram_width + $pin_channel}]
      place_with_halo $second $x $y R0 $macro_halo
      set x [expr {$x + $sram_width + $back_gap}]
    }
    set y [expr {$y - $sram_height - $back_gap}]
  }

  # Output buffer: beside the input buffer at the channel, with the decoder logic below it, or alone at the
  # north edge under its pins.
  set x [expr {$centre_left + 2 * $gap + $input_width}]
  set y [expr {$core_top - $channel_height - $sram_height}]
  if {[info exists input_buffer_edge] && $input_buffer_edge eq "south"} {
    set x [expr {($centre_left + $centre_right - $output_width) / 2}]
    set y [expr {$core_top - $sram_height - $snap}]
  }
  foreach {first second} $output_srams {
    place_with_halo $first $x $y MY $macro_halo
    set x [expr {$x + $sram_width + $pin_channel}]
    place_with_halo $second $x $y R0 $macro_halo
    set x [expr {$x + $sram_width + $back_gap}]
  }
}
