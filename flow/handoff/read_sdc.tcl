# Reads a written SDC on the level's netlist in a fresh session, and fails
# unless it reads without a message and stands on its own.

source [file join [file dirname [info script]] .. common.tcl]

set sdc $::env(CHECK_SDC)
set handle [open $sdc]
set text [read $handle]
close $handle
set faults {}
foreach line [split $text \n] {
  if {[regexp {^\s*(source|include|set|proc|foreach|if)\s} $line] || [string first {[expr} $line] >= 0} {
    lappend faults "unresolved line: $line"
  }
}

read_verilog $::env(CHECK_NETLIST)
link_design $top_module
if {[catch { with_output_to_variable messages { read_sdc $sdc } } error]} {
  lappend faults "read_sdc stopped: $error"
} else {
  foreach line [split $messages \n] {
    if {[regexp {WARNING|ERROR} $line]} { lappend faults $line }
  }
}
if {[llength [all_clocks]] != 1} {
  lappend faults "[llength [all_clocks]] clocks defined, not 1"
}

if {[llength $faults]} {
  foreach fault $faults { puts "read_sdc: $fault" }
  puts "read_sdc: FAIL $sdc"
  exit 1
}
puts "read_sdc: PASS $sdc"
