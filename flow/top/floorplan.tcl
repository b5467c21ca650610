# sawatch_rnf floorplan: slices in two rows of four, bands for the top's
# units, channels, rows, taps and pins by edge.

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] bands.tcl]

read_verilog $::env(FLOW_NETLIST)
link_design $top_module
tool_settings
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# slices
set slice_master [[ord::get_db] findMaster $slice_module]
if {$slice_master eq "NULL" || ![$slice_master isBlock]} {
  error "floorplan: no block view of $slice_module"
}
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
foreach value [list $slice_width $slice_height] step [list $site_width $row_height] {
  if {abs($value / $step - round($value / $step)) > 1e-6} {
    error "floorplan: $slice_module is $slice_width x $slice_height um, off the $site_width x $row_height um site grid"
  }
}
set slices {}
foreach {row names} $slice_rows {
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $slice_module} {
      error "floorplan: no $slice_module instance $name"
    }
    lappend slices $inst
  }
}
set slice_count [llength [lsearch -all -inline -exact [lmap inst [$block getInsts] { [$inst getMaster] getName }] $slice_module]]
if {$slice_count != [llength $slices]} {
  error "floorplan: $slice_count $slice_module instances, the rows hold [llength $slices]"
}

# The west band and the column channels grow to the next step of the common
# grid of the sites and the slices' pin tracks.
proc grid_up {value step} {
  expr {double((round($value * $::dbu) + $step - 1) / $step * $step) / $::dbu}
}
set site_step [$site getWidth]
set pin_step [[$tech findLayer $slice_pin_layer] getPitch]
set step $site_step
while {$step % $pin_step} {
  incr step $site_step
}
set west_band [expr {[grid_up [expr {$core_margin + $west_band}] $step] - $core_margin}]
set column_channel [expr {[grid_up [expr {$slice_width + $column_channel}] $step] - $slice_width}]
puts [format "floorplan: columns on a %.3f um grid, west band %.3f um, column channels %.3f um" \
  [microns $step] $west_band $column_channel]
foreach channel [list $row_channel $column_channel] {
  if {$channel > $channel_limit} {
    error "floorplan: a channel of $channel um is over the $channel_limit um limit"
  }
}

# Outline
#
# Across the die, from west to east: the west band (AHB-Lite registers,
# reset synchronizer, credit pool, scan ports), four slice columns with three
# column channels between them, and the east band that takes the south
# trunk of the clock down from the north band. Up the die: the south band
# (ingress, return merge, snoop path), the south row, the horizontal channel
# (the cluster-side pins of the north row face the fabric-side pins of the
# south row there, and the south trunk runs along it), the north row and the
# north band (link, TXREQ and TXRSP merges, RX broadcast). A core margin on
# every side leaves room for the pins.
#
#   width  = 2 margin + west + 4 slice_width + 3 column_channel + east
#          = 4 w + 42.1 um, and up to 1.7 um more from the grid
#   height = 2 margin + south + 2 slice_height + row_channel + north
#          = 2 h + 70.2 um
#
# Both bands are 27 um rather than 20. The south band carries a 256-bit bus
# from every column to the cl_rdat registers, and the north band the RX bus
# past every column and the TXREQ and TXRSP chains into the port registers;
# at 20 um global routing overflowed along the middle of each, and the north
# trunk of the clock detoured 180 um round the north band's middle. The ratio
# stays inside 1.8 to 2.1 while the slice width w is between 0.9 h + 21 and
# 1.05 h + 26 um, so the slice is shaped about square: a slice of 127.5 x
# 115.6 um gives 552.9 x 301.4 um, 1.83:1, where one of 240 x 104 um would
# give 1,002 x 278 um, 3.6:1.
set core_width [expr {$west_band + 4 * $slice_width + 3 * $column_channel + $east_band}]
set core_height [expr {$south_band + 2 * $slice_height + $row_channel + $north_band}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set aspect [expr {$die_width / $die_height}]
puts [format "floorplan: slice %.3f x %.3f um, die %.3f x %.3f um, aspect %.2f" \
  $slice_width $slice_height $die_width $die_height $aspect]
lassign $aspect_limits aspect_low aspect_high
if {$aspect < $aspect_low || $aspect > $aspect_high} {
  error [format "floorplan: aspect %.2f is outside %.1f to %.1f" $aspect $aspect_low $aspect_high]
}

set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_width}]
set core_ury [expr {$core_margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# slice rows
set columns_llx [expr {$core_llx + $west_band}]
set columns_urx [expr {$core_urx - $east_band}]
set row_y [dict create \
  south [expr {$core_lly + $south_band}] \
  north [expr {$core_lly + $south_band + $slice_height + $row_channel}]]
foreach {row names} $slice_rows {
  set x $columns_llx
  foreach name $names {
    place_macro -macro_name $name -location [list $x [dict get $row_y $row]] -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
    set x [expr {$x + $slice_width + $column_channel}]
  }
}
set south_row_ury [expr {[dict get $row_y south] + $slice_height}]
set north_row_lly [dict get $row_y north]
set north_row_ury [expr {$north_row_lly + $slice_height}]

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [lindex $slice_row_halo 0] -halo_width_y [lindex $slice_row_halo 1] -row_min_width $row_min_width

# Bands as regions, each holding its units' registers and the gates wired
# to them. Cells of no band go to the horizontal channel. Along the slices,
# each band has a strip for every column, where the staging queues of that
# column's two slices stand, so that the merges are spread along the band;
# the arbiters, the AND-OR buses and the port registers share the strip
# along the die edge.
set region_boxes [dict create \
  west [list $core_llx $core_lly $columns_llx $core_ury] \
  north [list $columns_llx [expr {$north_row_ury + [dict get $column_strip north]}] $core_urx $core_ury] \
  south [list $columns_llx $core_lly $core_urx [expr {[dict get $row_y south] - [dict get $column_strip south]}]]]
for {set column 0} {$column < 4} {incr column} {
  set llx [expr {$column == 0 ? $columns_llx : $columns_llx + $column * ($slice_width + $column_channel) - $column_channel / 2}]
  set urx [expr {$column == 3 ? $core_urx : $columns_llx + ($column + 1) * $slice_width + ($column + 0.5) * $column_channel}]
  dict set region_boxes north_column_$column [list $llx $north_row_ury $urx [expr {$north_row_ury + [dict get $column_strip north]}]]
  dict set region_boxes south_column_$column [list $llx [expr {[dict get $row_y south] - [dict get $column_strip south]}] $urx [dict get $row_y south]]
}
dict for {name box} $region_boxes {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box { expr {round($value * $dbu)} }] llx lly urx ury
  odb::dbBox_create $region $llx $lly $urx $ury
  odb::dbGroup_create $region $name
}
foreach {band units} $band_units {
  foreach unit $units {
    set found 0
    foreach inst [$block getInsts] {
      if {[string match "$unit.*" [$inst getName]]} {
        set found 1
        break
      }
    }
    if {!$found} {
      error "floorplan: no cell of $unit for the $band band"
    }
  }
}
join_bands_by_name
join_bands_by_pin $core_margin
join_bands_by_logic $band_fanout_limit
foreach group [$block getGroups] {
  set area 0.0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  lassign [dict get $region_boxes [$group getName]] llx lly urx ury
  puts [format "floorplan: %s holds %d cells, %.0f um2, %.0f%% of its %.0f um2" [$group getName] \
    [llength [$group getInsts]] $area [expr {100 * $area / ($urx - $llx) / ($ury - $lly)}] [expr {($urx - $llx) * ($ury - $lly)}]]
}

# pins
set placed_ports {}
dict for {pattern region} $pin_regions {
  set names [lmap port [get_ports $pattern] { get_name $port }]
  lappend placed_ports {*}$names
  set_io_pin_constraint -pin_names $names -region $region
}
dict for {edge patterns} $pin_edges {
  set names {}
  foreach pattern $patterns {
    set matched [get_ports -quiet $pattern]
    if {![llength $matched]} {
      error "floorplan: no port matches $pattern"
    }
    foreach port $matched {
      set name [get_name $port]
      if {$name ni $placed_ports} { lappend names $name }
    }
  }
  set names [lsort -unique $names]
  lappend placed_ports {*}$names
  set_io_pin_constraint -pin_names $names -region $edge:*
  puts "floorplan: [llength $names] ports on the $edge edge"
}
set unplaced {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name ne $clock_port && $name ni $placed_ports} { lappend unplaced $name }
}
if {[llength $unplaced]} {
  error "floorplan: no edge for [join $unplaced {, }]"
}

# The clock enters at the north-east corner, where the mesh clock spine drops.
place_pin -pin_name $clock_port -layer $pin_layer_vertical \
  -location [list [expr {$die_width - $clock_pin_inset}] $die_height] -force_to_die_boundary
set grouped {}
foreach pattern $pin_groups {
  set names {}
  foreach port [get_ports -quiet $pattern] {
    set name [get_name $port]
    if {$name ni $grouped} { lappend names $name }
  }
  if {![llength $names]} {
    error "floorplan: no port matches the pin group $pattern"
  }
  lappend grouped {*}$names
  lappend group_options -group_pins $names
}
place_pins -ver_layers $pin_layer_vertical -hor_layers $pin_layer_horizontal \
  -corner_avoidance $core_margin -min_distance $pin_spacing -min_distance_in_tracks {*}$group_options

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
