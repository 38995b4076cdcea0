# Holds each tile's stage of the bus pipelines in the channel over that tile, each bus over the tile pins that it
# serves. Tile k of ROW_DECODERS stands at stage WEST - k on the west side (side 0) or k - WEST + 1 on the east
# side (side 1), as the RTL numbers them.
proc hold_bus_registers {} {
  global block_master macro_halo bus_register_margin bus_register_depth
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set tiles [instances_of $block_master]
  set decoders [llength $tiles]
  set west [expr {($decoders + 1) / 2}]

  set stage_of {}
  for {set k 0} {$k < $decoders} {incr k} {
    dict set stage_of $k [expr {$k < $west ? [list 0 [expr {$west - $k}]] : [list 1 [expr {$k - $west + 1}]]}]
  }

  # Each bus: the tile pins it serves, its side pipelines, and the per-decoder pipelines at this stage or the
  # stage behind it. The inbound buses share one box and the outbound ones the next, so that the boxes of a tile
  # do not overlap, which legalization does not resolve.
  set buses {
    inbound {{ld_* ctl_* bist_active bist_clear bist_valid bist_write bist_pattern bist_address*}
             {pipe_load_* pipe_bist_*} {valid_pipe start_pipe} {}}
    outbound {{res_* bist_fail*} {pipe_res_*} {grant_pipe} {request_pipe fail_pipe}}
  }

  foreach tile $tiles {
    # Names keep the netlist's escaped brackets, which are dropped before matching.
    regexp {g_row_decoder\[(\d+)\]} [string map {\\ ""} [$tile getName]] -> k
    lassign [dict get $stage_of $k] side stage
    set tile_box [$tile getBBox]

    set spans {}
    dict for {bus description} $buses {
      lassign $description pin_patterns side_pipes stage_pipes behind_pipes
      set patterns {}
      foreach pipe $side_pipes {
        lappend patterns "$pipe\\\[$side\\\]\\\[$stage\\\]*"
      }
      dict for {other place} $stage_of {
        lassign $place other_side other_stage
        if {$other_side != $side || $other_stage < $stage} continue
        foreach pipe $stage_pipes {
          lappend patterns "g_row_decoder\\\[$other\\\].$pipe\\\[$stage\\\]*"
        }
        foreach pipe $behind_pipes {
          lappend patterns "g_row_decoder\\\[$other\\\].$pipe\\\[[expr {$stage - 1}]\\\]*"
        }
      }

      set members {}
      foreach inst [$block getInsts] {
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        set name [string map {\\ ""} [$inst getName]]
        foreach pattern $patterns {
          if {[string match $pattern $name]} {
            lappend members $inst
            break
          }
        }
      }

      set left inf
      set right -inf
      foreach iterm [$tile getITerms] {
        foreach pattern $pin_patterns {
          if {[string match $pattern [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            set left [expr {min($left, [$box xMin])}]
            set right [expr {max($right, [$box xMax])}]
          }
        }
      }
      if {[llength $members] == 0 || $left == inf} {
        error "Floorplan: no $bus registers or pins found for tile $k"
      }
      dict set spans $bus [list $left $right $members]
    }

    # Where the two pin spans overlap, the boxes meet in the middle of the overlap.
    lassign [dict get $spans inbound] in_left in_right
    lassign [dict get $spans outbound] out_left out_right
    set margin [expr {round($bus_register_margin * $dbu)}]
    set overlap_middle [expr {(max($in_left, $out_left) + min($in_right, $out_right)) / 2}]
    if {$in_left + $in_right < $out_left + $out_right} {
      set boxes [dict create inbound [list [expr {$in_left - $margin}] $overlap_middle] \
        outbound [list $overlap_middle [expr {$out_right + $margin}]]]
    } else {
      set boxes [dict create outbound [list [expr {$out_left - $margin}] $overlap_middle] \
        inbound [list $overlap_middle [expr {$in_right + $margin}]]]
    }

    dict for {bus span} $spans {
      lassign $span - - members
      lassign [dict get $boxes $bus] left right
      # The box reaches bus_register_margin past the pins, within the tile's width.
      set left [expr {max([$tile_box xMin], $left)}]
      set right [expr {min([$tile_box xMax], $right)}]
      set bottom [expr {[$tile_box yMax] + round($macro_halo * $dbu)}]
      set top [expr {min([$core yMax], $bottom + round($bus_register_depth * $dbu))}]
      set region_name "channel_${k}_$bus"
      set region [odb::dbRegion_create $block $region_name]
      odb::dbBox_create $region $left $bottom $right $top
      set group [odb::dbGroup_create $region $region_name]
      foreach inst $members {
        $group addInst $inst
      }
      puts [format "Floorplan: %d %s registers of tile %d held in %s, %.1f to %.1f um" [llength $members] $bus $k \
        $region_name [expr {$left / double($dbu)}] [expr {$right / double($dbu)}]]
    }
  }
}
