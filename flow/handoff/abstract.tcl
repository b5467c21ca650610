# Abstract of a routed level for the level above: its pins as placed, and
# every routing layer that it uses blocked over the whole die.

source [file join [file dirname [info script]] .. common.tcl]

read_db $::env(FLOW_INPUT)

set output $::env(FLOW_OUTPUT)
write_abstract_lef -bloat_occupied_layers $output.tmp

# Only the routing layers are kept, since the abstract also blocks the
# implant and cut layers, which the level above never draws on.
set tech [ord::get_db_tech]
set handle [open $output.tmp]
set lines [split [read $handle] \n]
close $handle
set kept {}
set dropping 0
set in_obstruction 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
  if {$in_obstruction && [regexp {^\s*END\s*$} $line]} { set in_obstruction 0 }
  if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set dropping [expr {[[$tech findLayer $layer] getType] ne "ROUTING"}]
  }
  if {!($in_obstruction && $dropping)} { lappend kept $line }
}
set handle [open $output.tmp w]
puts -nonewline $handle [join $kept \n]
close $handle
file rename -force $output.tmp $output
