set role $::env(FLAT_ROLE)                      ;# flat, decoder or top
set out $::env(FLAT_OUT)
file mkdir $out
set results [open $out/results.txt w]

proc record {args} {
  puts $::results [join $args \t]
  flush $::results
}

proc exact {name} {
  string map {[ \\[ ] \\]} $name
}

# LIBERTY
# One corner a session, because a session with several corners mixes them in the clock arrivals.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# NETLISTS
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
if {![link_design $::env(FLAT_TOP)]} {
  error "cannot link $::env(FLAT_TOP)"
}

# Cells without a timing view become empty boxes. Only the physical cells may be among them.
foreach box [get_cells -hierarchical -filter "is_hierarchical == 0 && liberty_cell == NULL" *] {
  set master [get_property $box ref_name]
  if {![string match $::env(FLAT_PHYSICAL_CELLS) $master]} {
    record box [get_full_name $box] $master
  }
}

set decoders [get_cells -hierarchical -filter "ref_name == $::env(FLAT_DECODER)" *]
record decoders [llength $decoders]

# PARASITICS
puts "FLAT_TIMING PARASITICS BEGIN"
foreach spef $::env(FLAT_TOP_SPEF) {
  read_spef $spef
  record spef $spef top
}
if {$role eq "flat"} {
  foreach decoder $decoders {
    foreach spef $::env(FLAT_DECODER_SPEF) {
      read_spef -path [get_full_name $decoder] $spef
      record spef $spef [get_full_name $decoder]
    }
  }
}
puts "FLAT_TIMING PARASITICS END"

# CONSTRAINTS
# The port budgets count from the built tree only when clock_tree_built is set before the constraints are read.
set ::clock_tree_built 1
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
puts "FLAT_TIMING CONSTRAINTS BEGIN"
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The top's constraints derate only the top's SRAMs, so the flat design gets the 10% on the row decoder's as well.
if {$role eq "flat"} {
  foreach macro $::env(FLAT_TYPICAL_MACROS) {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
  }
}
puts "FLAT_TIMING CONSTRAINTS END"
record mean_arrival [mean_clock_arrival clk]

# ANNOTATION
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    set kind [string map {" " _} $kind]
    record annotation $kind $count
  } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
    record $kind [string map {\\ ""} $pin]
  }
}

# CHECKS
check_setup -verbose > $out/check_setup.txt

# A row decoder pin that the top's own run leaves unconstrained leaves the registers behind it unconstrained here.
if {$role eq "flat"} {
  set inherited {}
  set listing 0
  set checks [open $::env(FLAT_TOP_CHECKS)]
  foreach line [split [read $checks] \n] {
    if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?} $line]} {
      set listing 1
    } elseif {[regexp {^Warning} $line]} {
      set listing 0
    } elseif {$listing && [regexp {^\s+(\S+)$} $line -> pin]} {
      foreach decoder $decoders {
        if {[string first "[get_full_name $decoder]/" $pin] == 0} {
          lappend inherited [get_pins [exact $pin]]
        }
      }
    }
  }
  close $checks
  if {[llength $inherited]} {
    foreach pin [get_fanout -from $inherited -endpoints_only] {
      record inherited [get_full_name $pin]
    }
  }
}

# SLACK
proc worst_path {delay args} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

# The port budgets count from the mean clock arrival at the registers. In the flat design that mean takes in the
# row decoders' flops, which the top's own sign-off leaves inside the macro, so the flat session judges no path from
# or to a top port: the top's session alone judges those, against the top's own mean, and records them as ports.
if {$role ne "decoder"} {
  group_path -name top_ports -from [all_inputs]
  group_path -name top_ports -to [all_outputs]
}
proc group_slack {delay groups} {
  set ends [find_timing_paths -path_delay $delay -path_group $groups -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0.0]
  set total 0.0
  foreach end $ends {
    set total [expr {$total + [get_property $end slack]}]
  }
  set worst [lindex [find_timing_paths -path_delay $delay -path_group $groups -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack] 0]
  if {$worst eq ""} {
    return [list 0.0 0.0]
  }
  set slack [get_property $worst slack]
  list $slack $total $slack [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]
}

set inner_groups {}
foreach group [sta::path_group_names] {
  if {$group ne "top_ports"} {
    lappend inner_groups $group
  }
}
foreach {check delay} {setup max hold min} {
  if {$role eq "decoder"} {
    with_output_to_variable worst "report_worst_slack -$delay -digits 2"
    with_output_to_variable total "report_tns -$delay -digits 2"
    if {![regexp {(-?[\d.]+)\s*$} $worst -> worst] || ![regexp {(-?[\d.]+)\s*$} $total -> total]} {
      error "no $check slack reported"
    }
    record slack $check $worst $total {*}[worst_path $delay]
  } else {
    record slack $check {*}[group_slack $delay $inner_groups]
    record ports $check {*}[group_slack $delay top_ports]
  }
  report_checks -path_delay $delay -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 2 \
    -group_path_count 5 -endpoint_path_count 1 -sort_by_slack > $out/${check}_paths.txt
}

# TILE BOUNDARY
# Paths into each row decoder end on its pins in the top's own view, and pass them in the flat design.
foreach decoder $decoders {
  set name [get_full_name $decoder]
  set inputs [get_pins -of_objects $decoder -filter "direction == input"]
  set outputs [get_pins -of_objects $decoder -filter "direction == output"]
  set entry [expr {$role eq "flat" ? "-through" : "-to"}]
  foreach {check delay} {setup max hold min} {
    record boundary into $name $check {*}[worst_path $delay $entry $inputs]
    record boundary out_of $name $check {*}[worst_path $delay -through $outputs]
  }
}

# INSIDE THE ROW DECODER
# Register to register, so that the flat design and the row decoder alone can be compared without the port budgets.
if {$role eq "flat"} {
  foreach decoder $decoders {
    set name [get_full_name $decoder]
    set cells [get_cells [exact $name]/*]
    foreach {check delay} {setup max hold min} {
      record inside $name $check {*}[worst_path $delay -from $cells -to $cells]
    }
  }
} elseif {$role eq "decoder"} {
  set cells [get_cells *]
  foreach {check delay} {setup max hold min} {
    record inside $::env(FLAT_TOP) $check {*}[worst_path $delay -from $cells -to $cells]
  }
}

record complete
close $results
