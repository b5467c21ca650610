# sawatch_rnf final database, netlist and parasitics, with the timing and
# the clock insertion of each corner.

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] clock.tcl]

read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_top_constraints
source $platform/setRC.tcl

global_connect
check_placement -verbose

set output $::env(FLOW_OUTPUT)
write_db $output.odb
write_def $output.def
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $output.v

# Parasitics as sign-off extracts them, from the filled stage, whose wires
# these are.
file copy -force $::env(FLOW_SPEF) $output.spef
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $output.spef
}
source [file join [file dirname [info script]] port_hold.tcl]
constrain_port_hold FF

set reports $::env(FLOW_REPORTS)
foreach corner $::env(FLOW_CORNERS) {
  report_checks -path_delay max -scene $corner -group_path_count 10 -fields {slew capacitance fanout} > $reports/final_setup_$corner.rpt
  report_checks -path_delay min -scene $corner -group_path_count 10 > $reports/final_hold_$corner.rpt
}
report_clock_skew > $reports/final_clock_skew.rpt

# insertion at the slice pins and the top's registers
set handle [open $::env(FLOW_SLICE_LATENCY)]
set latency [read $handle]
close $handle
set sinks [clock_sinks]
report_insertion [dict get $sinks blocks] [dict get $sinks registers] $latency $reports/final_clock_insertion.rpt
report_design_area
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
