# sawatch_rnf global route, with the congestion report, then repair on the
# routed estimates and the routes of what the repair moved.

source [file join [file dirname [info script]] .. common.tcl]

read_db $::env(FLOW_INPUT)
tool_settings
set ::clock_tree_built 1
read_top_constraints
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global routing stops on overflow, with the report of where.
set reports $::env(FLOW_REPORTS)
global_route -congestion_report_file $reports/8_congestion.rpt -verbose

# The kit has no antenna rules today; the repair stays for a kit that has.
repair_antennas -jumper_only

# Setup repair on the routed estimates. Hold is left to the ECO on sign-off's
# parasitics: repaired here as well, each port path took hold buffers for
# clock arrivals that moved again, up to twelve on a CHI input, which then
# missed setup.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
detailed_placement

# The repair resized and moved thousands of cells, and an incremental update
# of their routes left six times the first route's overflow. Every net is
# routed again instead.
global_route -congestion_report_file $reports/8_congestion_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $reports/8_global_route_setup.rpt
report_checks -path_delay min -group_path_count 10 > $reports/8_global_route_hold.rpt
report_design_area
report_wns
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
