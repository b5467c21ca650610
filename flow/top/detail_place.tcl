# sawatch_rnf detailed placement: port buffers, repair of the scan nets,
# legal placement, setup repair on placed wires, and the routing estimate.

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] bands.tcl]

read_db $::env(FLOW_INPUT)
tool_settings
read_top_constraints
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Every port but the clock gets a buffer at its pin, since sign-off wants no
# port to meet logic or a register directly. scan_en is free here, so that
# it gets one too.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
join_bands_by_place
detailed_placement
improve_placement -random_seed $place_seed
optimize_mirroring

estimate_parasitics -placement
repair_timing -setup
join_bands_by_place
detailed_placement
check_placement -verbose

set reports $::env(FLOW_REPORTS)
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/6_detail_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_detail_place_limits.rpt
report_cell_usage > $reports/6_detail_place_cells.rpt

# Routing estimate on a copy of the placement; the routes are not kept.
if {[routing_estimate_fails $reports/6_detail_place_congestion.rpt]} {
  puts "detail_place: global routing foresees overflow, see $reports/6_detail_place_congestion.rpt"
}

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
