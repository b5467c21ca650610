# Timing model of a routed level at the one corner that FLOW_CORNERS names,
# on sign-off's parasitics of that corner.

source [file join [file dirname [info script]] .. common.tcl]

read_db $::env(FLOW_INPUT)
read_spef $::env(FLOW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# The model keeps the scan paths, for the shift mode of the level above.
unset_case_analysis [get_ports $scan_enable_port]

set corner $::env(FLOW_CORNERS)
set output $::env(FLOW_OUTPUT)
write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $output.tmp
file rename -force $output.tmp $output
