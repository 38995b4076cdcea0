set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]
set misses 0

proc miss {text} {
  global misses level
  puts "ROUTE CHECK MISS ($level): $text"
  incr misses
}

# Rows of signoff/pending name the level's open items, such as LEVEL:slack.
set pending {}
set channel [open [file join $flow_dir .. signoff pending]]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(\S+)} $line -> key] && ![string match "#*" $key]} {
    lappend pending $key
  }
}
close $channel

proc listed {key} {
  foreach row $::pending {
    if {[string match $row $key]} {
      return 1
    }
  }
  return 0
}

# CONSTRAINTS
# The SDC is read again with its messages caught, and every object that it names must exist.
sta::redirect_string_begin
read_sdc $::env(SDC)
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
  if {[regexp -nocase {not found|no match|matches nothing} $line]} {
    miss "SDC: [string trim $line]"
  }
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
set unconstrained 0
foreach line [split $setup_report "\n"] {
  if {[regexp {^\s+(\S+)$} $line]} {
    incr unconstrained
  }
}
if {[regexp -nocase {warning|error} $setup_report] || $unconstrained > 0} {
  miss "check_setup: $unconstrained items\n$setup_report"
}
puts "Constraints: $unconstrained unconstrained or unclocked items"

# MACROS
# Every macro is placed and fixed, inside the core, in an orientation the rows allow, and overlaps no other.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    miss "macro $name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "macro $name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      miss "macros $name and [$other getName] overlap"
    }
  }
}
puts "Macros: [llength $macros] checked"
if {[catch {check_placement -verbose} result]} {
  miss "check_placement: $result"
}

# SUPPLIES
# Every supply pin of every instance is on a net, and each supply net passes the grid check.
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 10} {
        miss "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
# The top's supplies have no ports, because the bumps feed its M9 straps.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    set options [expr {[$net getBTermCount] == 0 ? "-dont_require_terminals" : ""}]
    if {[catch {check_power_grid -net [$net getName] {*}$options} result] || $result == 0} {
      miss "grid check of [$net getName] failed: $result"
    }
  }
}
puts "Supplies: $floating unconnected supply pins"

# ROUTING
# A signal net with a driver and a load has wires, and the router's last report holds no violation.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2 && [$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 10} {
      miss "net [$net getName] with $pins pins has no wires"
    }
  }
}
set violations 0
set channel [open $::env(DRC_REPORT)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*violation type:} $line]} {
    incr violations
  }
}
close $channel
if {$violations > 0 && ![listed "$level:routing"]} {
  miss "$violations router DRC violations in $::env(DRC_REPORT)"
}
puts "Routing: $unrouted unrouted nets, $violations router violations"

# SLACK
# Parasitics are the final stage's extraction, at each corner.
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "Slack: setup %.1f ps, hold %.1f ps" $setup $hold]
if {($setup < 0 || $hold < 0) && ![listed "$level:slack"] && ![listed "$level:slack:*"]} {
  miss [format "negative slack (setup %.1f ps, hold %.1f ps) that signoff/pending does not list" $setup $hold]
}

if {$misses > 0} {
  puts "ROUTE CHECK FAIL ($level): $misses misses"
  exit 1
}
puts "ROUTE CHECK PASS ($level)"
