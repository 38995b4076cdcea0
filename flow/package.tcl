set package_file [file join [file dirname [file normalize [info script]]] .. rtl juneberry_pkg.sv]

# Integer constants of the design package, evaluated in order with the level's defines (RTL_DEFINES, NAME=VALUE),
# so that a derived count such as DECODER_CHAINS comes out as the RTL computes it.
proc package_constants {} {
  global package_file
  set channel [open $package_file]
  set text [read $channel]
  close $channel

  set defines {}
  foreach {-> name value} [regexp -all -inline -line {^\s*`define\s+(\w+)\s+(.+)$} $text] {
    dict set defines $name [string trim $value]
  }
  if {[info exists ::env(RTL_DEFINES)]} {
    foreach word $::env(RTL_DEFINES) {
      regexp {^(\w+)=(.*)$} $word -> name value
      dict set defines $name $value
    }
  }

  set constants {}
  foreach {-> name expression} [regexp -all -inline {localparam int (\w+) = ([^;]+);} $text] {
    while {[regexp -indices {`(\w+)} $expression whole macro]} {
      set macro_name [string range $expression {*}$macro]
      if {![dict exists $defines $macro_name]} {
        error "$name of the design package uses `$macro_name, which nothing defines"
      }
      set expression [string replace $expression {*}$whole [dict get $defines $macro_name]]
    }
    regsub -all {\m([A-Z][A-Z_]*)\M} $expression {[dict get $constants \1]} expression
    if {[catch {expr [subst $expression]} value]} {
      error "$name of the design package cannot be evaluated: $value"
    }
    dict set constants $name $value
  }
  return $constants
}
