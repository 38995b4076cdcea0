set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]

foreach {side patterns} $pin_sides {
  set names {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  set region "$side:*"
  # The streams enter and leave at the middle of the long edges, where the buffers are.
  if {$side in {top bottom} && [info exists stream_pin_span]} {
    set begin [expr {$die_width * (1 - $stream_pin_span) / 2}]
    set end [expr {$die_width * (1 + $stream_pin_span) / 2}]
    set region [format "%s:%.2f-%.2f" $side $begin $end]
  }
  set_io_pin_constraint -region $region -pin_names [lsort -unique $names]
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks
