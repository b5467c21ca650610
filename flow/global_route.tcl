# Global route, then repair on the routed estimates and the routes of what
# the repair moved.

source [file join [file dirname [info script]] common.tcl]

read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

set reports $::env(FLOW_REPORTS)
global_route -congestion_report_file $reports/congestion.rpt -verbose

# repair
estimate_parasitics -global_routing
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $reports/grt_setup.rpt
report_checks -path_delay min -group_path_count 10 > $reports/grt_hold.rpt
report_design_area
report_wns
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
