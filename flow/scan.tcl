source [file join [file dirname [info script]] package.tcl]

# SDFH's QN is the inverse of D, or of SI in shift, as DFFHQN's is of D. The swap therefore keeps the
# function, and each chain inverts at every flop.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master_name -> edge drive flavour]} {
    return SDF${edge}x${drive}_$flavour
  }
  return ""
}

# Follows a clock pin back through clock gates, buffers and inverters to the port that drives it.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set bterm [$net get1stBTerm]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set iterm ""
    foreach input [$inst getITerms] {
      if {[[$input getMTerm] getName] in {CLK A}} { set iterm $input }
    }
    if {$iterm eq ""} { return "" }
  }
  return ""
}

proc pin_of {inst name} {
  $inst findITerm $name
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return $iterm }
  }
  return NULL
}

# Flops outside the core clock (the TAP) and those in scan_exclude keep their cells, and so do the flops
# with an asynchronous reset, which have no twin.
proc swap_scan_flops {} {
  global scan_exclude
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set excluded [expr {[clock_root [pin_of $inst CLK]] ne "clk"}]
    foreach pattern $scan_exclude {
      if {[string match $pattern $name]} { set excluded 1 }
    }
    if {$excluded} {
      lappend kept $name
      continue
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[pin_of $inst $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [pin_of $new $pin] connect $net }
    }
    [pin_of $new SE] connect $scan_enable
    incr swapped
  }
  puts "Scan: $swapped flops swapped for their scan twins, [llength $kept] kept"
  foreach name $kept { puts "Scan: not scanned $name" }
}

# Follows a data pin back through buffers and inverters to the flop that drives it.
proc driving_flop {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} { return $inst }
    if {![regexp {^(BUF|INV|HB)} $master]} { return "" }
    set iterm [pin_of $inst A]
  }
  return ""
}

# The tile pin that drives a scan output, directly or through a port buffer.
proc tile_scan_output {bterm} {
  set driver [net_driver [$bterm getNet]]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set driver [net_driver [[pin_of [$driver getInst] A] getNet]]
  }
  if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} { return "" }
  return $driver
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc stitch_scan_chains {} {
  set block [ord::get_db_block]

  # CHAIN PORTS
  # A scan_in port that drives nothing yet starts one of this level's own chains. The others feed the tiles.
  set chains {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] && [[$bterm getNet] getITermCount] == 0} {
      lappend chains $index
    }
  }
  set chains [lsort -integer $chains]
  set chain_count [llength $chains]

  # SCAN FLOPS
  set flops {}
  set falling {}
  set first_stages {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master] || [[pin_of $inst SI] getNet] ne "NULL"} continue
    set source [driving_flop [pin_of $inst D]]
    set crossing [expr {$source ne "" && [clock_root [pin_of $source CLK]] ne [clock_root [pin_of $inst CLK]]}]
    # A synchronizer wrapper's first stage is also known by its register name, because a synchronous reset gate
    # ahead of it hides the flop of the other clock.
    if {$crossing || [string match {*_sync.first_stage*} [$inst getName]]} {
      dict set first_stages [$inst getName] $inst
    } elseif {[string match SDFL* $master]} {
      lappend falling $inst
    } else {
      lappend flops $inst
    }
  }

  # A synchronizer's first stage goes just ahead of the flop that it feeds, so no chain ends on it
  # and its output reaches nothing new.
  set ahead {}
  foreach {name inst} $first_stages {
    set net [[pin_of $inst QN] getNet]
    set target ""
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [string match SDF* [[$load getMaster] getName]]} { set target $load }
    }
    if {$target eq ""} {
      foreach iterm [$net getITerms] {
        set next [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$next getMaster] getName]]} {
          foreach far [[[pin_of $next Y] getNet] getITerms] {
            if {[[$far getMTerm] getName] eq "D"} { set target [$far getInst] }
          }
        }
      }
    }
    # Behind a synchronous reset gate the second stage is found by its register name.
    if {$target eq ""} {
      set second [regsub {\$.*$} [string map {first_stage second_stage} $name] ""]
      foreach candidate [concat $flops $falling] {
        if {[regsub {\$.*$} [$candidate getName] ""] eq $second} { set target $candidate }
      }
    }
    if {$target eq ""} {
      error "Scan: synchronizer first stage $name feeds no scan flop"
    }
    dict lappend ahead [$target getName] $inst
  }

  # FLOPS BEHIND THE TILES
  # Where the package gives FOLLOW_FLOPS, each tile chain takes that many of the top's flops nearest its scan
  # output, stitched behind the tile, and the top's own chains share the rest.
  set follow [dict get [package_constants] FOLLOW_FLOPS]
  set followers {}
  if {$follow > 0} {
    foreach bterm [$block getBTerms] {
      if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index] || $index in $chains} continue
      set tile_pin [tile_scan_output $bterm]
      if {$tile_pin eq ""} {
        error "Scan: scan_out\[$index\] is driven neither by this level's chains nor by a tile"
      }
      lassign [pin_location $tile_pin] x y
      set nearest {}
      foreach inst $flops {
        lassign [location $inst] flop_x flop_y
        lappend nearest [list [expr {abs($flop_x - $x) + abs($flop_y - $y)}] $inst]
      }
      set taken [lrange [lsort -integer -index 0 $nearest] 0 $follow-1]
      set segment {}
      foreach item $taken {
        set inst [lindex $item 1]
        if {[dict exists $ahead [$inst getName]]} {
          lappend segment {*}[dict get $ahead [$inst getName]]
        }
        lappend segment $inst
        set flops [lsearch -all -inline -not -exact $flops $inst]
      }
      dict set followers $index [list $tile_pin $segment]
    }
  }

  # ORDER BY LOCATION
  # Each chain takes a strip of flops that runs away from the scan pins. It goes out along one half of the
  # strip and comes back along the other, so both of its ends lie near the pins.
  set die [$block getDieArea]
  set pin [[$block findBTerm "scan_in\[[lindex $chains 0]\]"] getBBox]
  set edge [expr {[$pin xMin] <= [$die xMin] ? "left" : [$pin xMax] >= [$die xMax] ? "right" :
    [$pin yMin] <= [$die yMin] ? "bottom" : "top"}]
  set ranked {}
  foreach inst $flops {
    lassign [location $inst] x y
    switch $edge {
      left { lappend ranked [list $y $x $inst] }
      right { lappend ranked [list $y [expr {-$x}] $inst] }
      bottom { lappend ranked [list $x $y $inst] }
      top { lappend ranked [list $x [expr {-$y}] $inst] }
    }
  }
  set ranked [lsort -integer -index 0 $ranked]
  set total [llength $ranked]
  set chain_lists {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set middle [expr {($first + $last) / 2}]
    set out [lsort -integer -index 1 [lrange $ranked $first $middle]]
    set back [lsort -integer -decreasing -index 1 [lrange $ranked $middle+1 $last]]
    set ordered {}
    foreach item [concat $out $back] {
      set inst [lindex $item 2]
      if {[dict exists $ahead [$inst getName]]} {
        lappend ordered {*}[dict get $ahead [$inst getName]]
      }
      lappend ordered $inst
    }
    lappend chain_lists $ordered
  }

  # Falling-edge flops go last in a chain, so that shift passes them after the rising-edge ones.
  foreach inst $falling {
    set last [expr {$chain_count - 1}]
    lset chain_lists $last [concat [lindex $chain_lists $last] [list $inst]]
  }

  # STITCH
  foreach index $chains ordered $chain_lists {
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $ordered {
      [pin_of $inst SI] connect $previous
      set previous [[pin_of $inst QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_[$inst getName]"]
        [pin_of $inst QN] connect $previous
      }
    }
    connect_scan_out [$block findBTerm "scan_out\[$index\]"] $previous
    puts "Scan: chain $index has [llength $ordered] flops"
  }

  dict for {index follower} $followers {
    lassign $follower tile_pin segment
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set previous [$tile_pin getNet]
    if {$previous eq [$bterm getNet]} {
      $tile_pin disconnect
      set previous [odb::dbNet_create $block "scan_tile_out_$index"]
      $tile_pin connect $previous
    }
    foreach inst $segment {
      [pin_of $inst SI] connect $previous
      set previous [[pin_of $inst QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_[$inst getName]"]
        [pin_of $inst QN] connect $previous
      }
    }
    connect_scan_out $bterm $previous
    puts "Scan: chain $index follows its tile with [llength $segment] flops"
  }
  remove_idle_ties
  if {[info exists ::scan_gated_ports] && $::scan_gated_ports} {
    gate_scan_ports
  }
}

# Every scan output, and every scan input of this level's own chains, passes an AND gate with test_mode, so
# that it is constant outside test. test_mode is held by case analysis in every mode, so the gate adds no
# path of its own. Gated by scan_en, a free input in shift, scan_out took a path from port to port that the
# two 50% budgets could not hold. The scan inputs of the tiles stay as the RTL connects them, because a gate
# there changes a block's input, which equivalence compares; the constraints hold them instead.
proc gate_scan_ports {} {
  set block [ord::get_db_block]
  set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
  set test_mode_net [[$block findBTerm test_mode] getNet]
  set gated 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> direction index]} continue
    set port_net [$bterm getNet]
    set feeds_block 0
    foreach iterm [$port_net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} { set feeds_block 1 }
    }
    if {$direction eq "in" && $feeds_block} continue
    set inner [odb::dbNet_create $block "scan_${direction}_gated_$index"]
    set gate [odb::dbInst_create $block $and_master "scan_${direction}_gate_$index"]
    if {$direction eq "in"} {
      foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $inner
      }
      [pin_of $gate A] connect $port_net
      [pin_of $gate Y] connect $inner
    } else {
      set driver [net_driver $port_net]
      $driver disconnect
      $driver connect $inner
      [pin_of $gate A] connect $inner
      [pin_of $gate Y] connect $port_net
    }
    [pin_of $gate B] connect $test_mode_net
    incr gated
  }
  puts "Scan: $gated scan ports gated by test_mode"
}

# A scan output that synthesis tied low keeps its port buffer, which now takes the last flop's output.
proc connect_scan_out {bterm last_net} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set driver [net_driver $net]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set input [pin_of [$driver getInst] A]
    $input disconnect
    $input connect $last_net
    return
  }
  if {$driver ne "NULL"} { $driver disconnect }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_[$bterm getId]"]
  [pin_of $buffer A] connect $last_net
  [pin_of $buffer Y] connect $net
}

proc remove_idle_ties {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} continue
    set output [lindex [$inst getITerms] 0]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set output $iterm }
    }
    set net [$output getNet]
    if {$net eq "NULL" || [$net getITermCount] == 1 && [$net getBTermCount] == 0} {
      odb::dbInst_destroy $inst
    }
  }
}
