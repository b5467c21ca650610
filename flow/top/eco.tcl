# sawatch_rnf timing ECO on the routed database: repair on the parasitics
# that sign-off extracts, at both corners, then route again only the nets
# whose pins changed or moved.

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] clock.tcl]

read_db $::env(FLOW_INPUT)
tool_settings

# the layout tool's own options for the hold repair
set eco_hold_options {}
source $::env(FLOW_ECO_HOOK)

set ::clock_tree_built 1
read_top_constraints
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set reports $::env(FLOW_REPORTS)
set stage [file tail $::env(FLOW_OUTPUT)]
set last_eco_round 10_eco_3
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $::env(FLOW_SPEF)
}

source [file join [file dirname [info script]] port_hold.tcl]
constrain_port_hold FF
report_checks -path_delay max -group_path_count 10 > $reports/${stage}_setup_before.rpt
report_checks -path_delay min -group_path_count 10 > $reports/${stage}_hold_before.rpt
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Each net's pins and their places, to find what the repair touched.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set before [net_pins]

global_route -start_incremental

# The clock's branches are balanced again on sign-off's parasitics, since
# routing moved some of them by up to 70 ps from the estimates that the
# clock stage went by: each branch off by more than half the window is
# delayed or hastened by whole delay buffers. The last round moves none,
# so that its hold repair times every clock wire as extracted.
set moved 0
if {$stage ne $last_eco_round} {
  set handle [open $::env(FLOW_SLICE_LATENCY)]
  set latency [read $handle]
  close $handle
  set corner [lindex $::env(FLOW_CORNERS) 0]
  set sinks [clock_sinks]
  set target [expr {[mean [lmap pin [dict get $sinks blocks] { clock_arrival $pin $corner }]] + [dict get $latency $corner]}]
  dict for {name branch} [clock_branches] {
    lassign $branch head registers
    set late [expr {$target - [mean [lmap pin $registers { clock_arrival $pin $corner }]]}]
    if {abs($late) > $balance_window / 2.0} {
      add_delay $head [expr {round($late / $clock_delay_step)}]
      incr moved
    }
  }
  puts [format "eco: %d clock branches moved toward %.1f ps at %s" $moved $target $corner]
} else {
  puts "eco: no clock branch moved in the last round"
}

repair_design
repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_options
detailed_placement

set after [net_pins]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [[ord::get_db_block] findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental

lassign [split $signal_layers -] bottom top
if {$rerouted} {
  detailed_route -output_drc $reports/${stage}_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
}
check_placement -verbose

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
