# rnf_slice floorplan: outline from the sizing area, macro columns on
# the side edges, pins by edge, rows and taps.

source [file join [file dirname [info script]] .. common.tcl]

read_verilog $::env(FLOW_NETLIST)
link_design $top_module
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# synthesized area
set macros {}
set synthesized_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set synthesized_area [expr {$synthesized_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} { lappend macros $inst }
}

# Find each column's macros by name: a group stacked up from the south
# edge and a group stacked down from the north edge.
proc find_macro {macros wrapper} {
  set found [lsearch -all -inline -glob [lmap inst $macros { $inst getName }] "*$wrapper*"]
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $wrapper"
  }
  [ord::get_db_block] findInst [lindex $found 0]
}
set column_height 0.0
dict for {side column} $macro_columns {
  lassign $column orientation south_group north_group
  set height 0.0
  foreach group [list $south_group $north_group] key {south north} {
    set placed [lmap wrapper $group { find_macro $macros $wrapper }]
    dict set column_macros $side $key $placed
    foreach inst $placed {
      set height [expr {$height + double([[$inst getMaster] getHeight]) / $dbu}]
    }
  }
  set column_height [expr {max($column_height, $height)}]
}
set placed_count [llength [concat {*}[lmap {side groups} $column_macros { concat {*}[dict values $groups] }]]]
if {[llength $macros] != $placed_count} {
  error "floorplan: [llength $macros] macros in the netlist, the columns hold $placed_count"
}

# outline: the core area from utilization, the shape from the top's outline
# (width = height + top_aspect_offset, the same for core and die), never
# lower than the macro columns
set core_area [expr {$sizing_area / $utilization_start}]
set core_height [expr {(sqrt($top_aspect_offset ** 2 + 4 * $core_area) - $top_aspect_offset) / 2}]
set core_height [expr {max($column_height, $core_height)}]
set rows [expr {int(ceil($core_height / $row_height - 1e-6))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_area / $core_height / $site_width))}]

# The core is a whole number of M5 strap pitches wide, so that the east
# macro column, flush with the core's east edge, meets the straps as the west
# one does. Two sites off that, a strap hemmed in the east read-data
# quarters' M4 pins and detailed routing left 508 violations.
set sites_per_strap [expr {round($strap_pitch / $site_width)}]
set sites [expr {max(1, round(double($sites) / $sites_per_strap)) * $sites_per_strap}]
set core_width [expr {$sites * $site_width}]
puts [format "floorplan: sized for %.1f um2, synthesized area %.1f um2, core %.3f x %.3f um (%d rows, %d sites), %.1f%% of the core" \
  $sizing_area $synthesized_area $core_width $core_height $rows $sites [expr {100.0 * $synthesized_area / $core_width / $core_height}]]

set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_width}]
set core_ury [expr {$core_margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_urx + $core_margin}] [expr {$core_ury + $core_margin}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The router reaches a macro's pins only on the tracks of their layer. The
# register files' pins are on M4, which runs east-west, so each group of a
# column is moved off the core edge, a track at a time, until the pins meet
# the tracks and the group's outer edges keep a third of a row from the
# nearest supply rail outside it: the grid's via stacks on that rail have
# M4 pads 12 nm off it, and the macros' wide M4 obstructions want 72 nm.
proc group_y {masters y direction} {
  set block [ord::get_db_block]
  set row [[[lindex [$block getRows] 0] getSite] getHeight]
  set base [[$block getCoreArea] yMin]
  set height [tcl::mathop::+ {*}[lmap master $masters { $master getHeight }]]
  foreach mterm [[lindex $masters 0] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set tracks [[$block findTrackGrid [$box getTechLayer]] getGridY]
    set step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    break
  }
  if {$direction < 0} { set y [expr {$y - $height}] }
  set off [expr {($y + ([$box yMin] + [$box yMax]) / 2 - [lindex $tracks 0]) % $step}]
  set y [expr {$direction > 0 ? $y + ($step - $off) % $step : $y - $off}]
  for {set tries 0} {$tries < $row} {incr tries} {
    set below [expr {($y - $base) % $row}]
    set above [expr {($base - $y - $height) % $row}]
    if {$below >= $row / 3 && $above >= $row / 3} { return $y }
    set y [expr {$y + $direction * $step}]
  }
  error "floorplan: no place for [lmap master $masters { $master getName }] clear of the rails"
}

# Macro columns, flush with the core's side edges. The pins are on the
# macro's west edge, so the west column is mirrored to face the core.
dict for {side groups} $column_macros {
  set orientation [lindex [dict get $macro_columns $side] 0]
  foreach key {south north} {
    set insts [dict get $groups $key]
    set start [expr {round(($key eq "south" ? $core_lly : $core_ury) * $dbu)}]
    set y [group_y [lmap inst $insts { $inst getMaster }] $start [expr {$key eq "south" ? 1 : -1}]]
    if {$key eq "north"} { set insts [lreverse $insts] }
    foreach inst $insts {
      set x [expr {$side eq "west" ? $core_llx : $core_urx - double([[$inst getMaster] getWidth]) / $dbu}]
      place_macro -macro_name [$inst getName] -location [list $x [expr {double($y) / $dbu}]] -orientation $orientation -exact
      $inst setPlacementStatus FIRM
      set y [expr {$y + [[$inst getMaster] getHeight]}]
    }
  }
}

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [lindex $macro_row_halo 0] -halo_width_y [lindex $macro_row_halo 1]

# Pin-side keep-outs, over the rows wholly beside each macro. Each strip
# begins where the endcaps and taps at those rows' ends stop, since fixed
# cells may not lie under it.
set physical {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP} || [string match TAPCELL* [[$inst getMaster] getName]]} {
    lappend physical [$inst getBBox]
  }
}
dict for {side groups} $column_macros {
  foreach inst [concat {*}[dict values $groups]] {
    set box [$inst getBBox]
    set row [expr {round($row_height * $dbu)}]
    set base [expr {round($core_lly * $dbu)}]
    set y1 [expr {$base + ([$box yMin] - $base + $row - 1) / $row * $row}]
    set y2 [expr {$base + ([$box yMax] - $base) / $row * $row}]
    if {$side eq "west"} {
      set edge [$box xMax]
      foreach cell $physical {
        if {[$cell yMax] > $y1 && [$cell yMin] < $y2 && [$cell xMin] < $edge + $pin_side_keepout_width * $dbu && [$cell xMax] > $edge} {
          set edge [$cell xMax]
        }
      }
      set keepout [list $edge $y1 [expr {$edge + $pin_side_keepout_width * $dbu}] $y2]
    } else {
      set edge [$box xMin]
      foreach cell $physical {
        if {[$cell yMax] > $y1 && [$cell yMin] < $y2 && [$cell xMax] > $edge - $pin_side_keepout_width * $dbu && [$cell xMin] < $edge} {
          set edge [$cell xMin]
        }
      }
      set keepout [list [expr {$edge - $pin_side_keepout_width * $dbu}] $y1 $edge $y2]
    }
    create_blockage -region [lmap value $keepout { expr {double($value) / $dbu} }] -max_density $pin_side_keepout_density
  }
}

# pins
set south {}
set north {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name eq $clock_port} continue
  set on_south 0
  foreach pattern $south_ports {
    if {[string match $pattern $name]} { set on_south 1 }
  }
  if {$on_south} { lappend south $name } else { lappend north $name }
}
puts "floorplan: [llength $north] ports north, [llength $south] south"
place_pin -pin_name $clock_port -layer $pin_layer_vertical \
  -location [list [expr {($core_llx + $core_urx) / 2}] [expr {$core_ury + $core_margin}]] -force_to_die_boundary
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $south -region bottom:*

# Pins take every second track of the layer unless an edge needs more.
set pitch [expr {double([[$tech findLayer $pin_layer_vertical] getPitch]) / $dbu}]
set slots [expr {int(($core_urx - $core_llx) / $pitch / 2)}]
set pin_spacing 2
if {max([llength $north], [llength $south]) > $slots} {
  set pin_spacing 1
}
puts "floorplan: pins every $pin_spacing tracks, $slots slots an edge at 2"
place_pins -ver_layers $pin_layer_vertical -hor_layers $pin_layer_horizontal -corner_avoidance $core_margin \
  -min_distance $pin_spacing -min_distance_in_tracks

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
