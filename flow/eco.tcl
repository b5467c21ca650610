# Timing ECO on the routed database: repair on extracted parasitics, then
# route again only the nets whose pins changed or moved.

source [file join [file dirname [info script]] common.tcl]

read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set reports $::env(FLOW_REPORTS)
set spef $::env(FLOW_OUTPUT).spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
report_checks -path_delay max -group_path_count 10 > $reports/eco_setup_before.rpt
report_checks -path_delay min -group_path_count 10 > $reports/eco_hold_before.rpt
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
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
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

if {$rerouted} {
  lassign [split $signal_layers -] bottom top
  detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
}
check_placement -verbose

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
report_checks -path_delay max -group_path_count 10 > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 10 > $reports/eco_hold.rpt
report_design_area
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
