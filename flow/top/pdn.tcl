# sawatch_rnf power grid: rails and M3/M6 straps for the bands, an M7 to M9
# mesh over the whole die, and the slices' M6 supply pins joined to M7.

source [file join [file dirname [info script]] .. common.tcl]

read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# The kit gives M8 and M9 no resistance, which stops the grid analysis.
foreach {layer resistance} $mesh_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. Straps up to M6 stop at the slices, whose own grid uses those
# layers; M7 to M9 run over them.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [concat $band_straps $mesh_straps] {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
set band_vertical [lindex $band_straps 0]
add_pdn_connect -grid core -layers [list M2 $band_vertical]
add_pdn_connect -grid core -layers [list $band_vertical M6]
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [dict get $cut_pitch M6_M7]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [dict get $cut_pitch M8_M9]

# slices
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_module
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch [dict get $cut_pitch M6_M7]

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Bump feed points. Each pad stands for a bump of the chip's array; its feed
# points are on the net's M9 straps under the pad, a few along each strap, so
# that the straps' share of the pad's current enters where the bump would.
set half [expr {$bump_size / 2}]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set sources {}
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_pin_layer} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  lassign [dict get $bump_offset $net] x0 y0
  set points {}
  set pads 0
  for {set x $x0} {$x + $half <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $y0} {$y + $half <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      set fed 0
      foreach strap $straps {
        lassign $strap strap_x strap_low strap_high
        if {abs($strap_x - $x) > $half} continue
        foreach step {-0.375 -0.125 0.125 0.375} {
          set point_y [expr {$y + $step * $bump_size}]
          if {$point_y < $strap_low || $point_y > $strap_high} continue
          lappend points [format {["%s", %.3f, %.3f]} $supply_pin_layer $strap_x $point_y]
          set fed 1
        }
      }
      if {!$fed} {
        error [format "pdn: the %s pad at %.1f %.1f covers no %s strap of its net" $net $x $y $supply_pin_layer]
      }
      incr pads
    }
  }
  puts "pdn: $net fed at $pads pads, [llength $points] points"
  lappend sources $net $points
}
set path [file join [file dirname $::env(FLOW_OUTPUT)] power_sources.toml]
set handle [open $path.tmp w]
puts $handle "\[power\]"
foreach {net points} $sources {
  puts $handle "sources.$net = \[\n  [join $points ",\n  "],\n\]"
}
close $handle
file rename -force $path.tmp $path

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
