# sawatch_rnf global placement, timing driven, each band's units held in
# their band, then repair of slew, load and fanout.

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] bands.tcl]

read_db $::env(FLOW_INPUT)
tool_settings
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

join_bands_by_name
split_nets_by_band $band_fanout_limit $split_buffer

# Buffers made inside the placer would belong to no band and be pushed out
# of the bands, so the placer leaves the netlist alone and repair_design
# buffers afterwards, next to the nets.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density -random_seed $place_seed

# The floorplan placed the pins against a trial placement; they are placed
# again against this one, in their groups, and the cells follow them. This
# pass also makes room where a global route overflows, since the bands'
# logic filled up to 60% of the rows near the ports and global routing
# overflowed there.
place_pins -ver_layers $pin_layer_vertical -hor_layers $pin_layer_horizontal \
  -corner_avoidance $core_margin -min_distance $pin_spacing -min_distance_in_tracks
global_placement -incremental -timing_driven -routability_driven -keep_resize_below_overflow 0 -density $place_density \
  -random_seed $place_seed

buffer_slice_crossings $split_buffer [lindex $slice_row_halo 1] $column_channel
estimate_parasitics -placement
repair_design
join_bands_by_place

set reports $::env(FLOW_REPORTS)
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/4_global_place_setup.rpt

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
