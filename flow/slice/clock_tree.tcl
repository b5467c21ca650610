# rnf_slice clock tree: LVT buffers and clock gates, the register files on an
# early tap of the register tree, then setup and hold repair at both corners.

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. scan_order.tcl]

read_db $::env(FLOW_INPUT)
read_constraints
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform prices clock wires at M2's resistance. The tree is routed
# on the upper layers, so it is estimated as M5.
set_wire_rc -clock -layer $clock_wire_layer

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_net [[$block findBTerm $clock_port] getNet]

# clock gates in the tree's flavour
set swapped 0
foreach inst [$block getInsts] {
  if {[regexp {^(ICGx\w+_ASAP7_75t_)[A-Z]+$} [[$inst getMaster] getName] -> stem]} {
    $inst swapMaster [$db findMaster $stem$clock_flavour]
    incr swapped
  }
}
puts "clock_tree: $swapped clock gates in $clock_flavour"

# The register files come off the clock before the tree is built, or the
# tree builder balances them with the registers. They are hung on an early
# tap afterwards, a buffer at each one's clock pins.
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} continue
  dict lappend macro_pins $inst $iterm
  $iterm disconnect
}

# tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$clock_tree_options

# Clock arrival (ps, midway between early and late) at a pin, at a corner.
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock_tree: no rising clock at $pin"
  }
  expr {($early + $late) / 2}
}

# Tap candidates: nets of the tree ahead of every clock gate, with the
# arrival and the place of their driver.
set clock_bterm [$block findBTerm $clock_port]
set pin_box [lindex [[lindex [$clock_bterm getBPins] 0] getBoxes] 0]
set candidates {}
set front [list [list $clock_net [get_ports $clock_port] [list [$pin_box xMin] [$pin_box yMin]]]]
while {[llength $front]} {
  set front [lassign $front entry]
  lappend candidates $entry
  foreach iterm [[lindex $entry 0] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    lappend front [list [[$inst findITerm Y] getNet] [get_pins [$inst getName]/Y] [$inst getLocation]]
  }
}

estimate_parasitics -placement
set ::clock_tree_built 1
set target {}
foreach corner $::env(FLOW_CORNERS) {
  dict set target $corner [expr {[mean_clock_arrival $clock_port $corner] - $macro_clock_lead}]
}
set lead_corner [lindex $::env(FLOW_CORNERS) 0]
puts [format "clock_tree: register mean %.1f ps at %s, register files aimed at %.1f ps" \
  [expr {[dict get $target $lead_corner] + $macro_clock_lead}] $lead_corner [dict get $target $lead_corner]]

# Taps whose drivers come before the target are tried.
set trials {}
foreach entry $candidates {
  if {[clock_arrival [lindex $entry 1] $lead_corner] < [dict get $target $lead_corner]} { lappend trials $entry }
}
puts "clock_tree: [llength $trials] of [llength $candidates] tree nets come before the target"

# Each register file gets a buffer beside its clock pins, and each column a
# buffer at its tap that drives them, so that the long wire to the column
# loads no net of the tree. The tap is the candidate that brings the mean
# arrival at the column's clock pins nearest the target.
set columns {west {} east {}}
dict for {inst pins} $macro_pins {
  set net [odb::dbNet_create $block [$inst getName]_clock]
  $net setSigType CLOCK
  foreach iterm $pins { $iterm connect $net }
  set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] [$inst getName]_clock_buffer]
  [$buffer findITerm Y] connect $net

  set box [[lindex $pins 0] getBBox]
  set offset [expr {round(($pin_side_keepout_width + 1.0) * $dbu)}]
  set west [expr {[[$inst getBBox] xMax] < $middle}]
  set x [expr {$west ? [$box xMax] + $offset : [$box xMin] - $offset - [[$buffer getMaster] getWidth]}]
  $buffer setLocation $x [$box yMin]
  $buffer setPlacementStatus PLACED
  dict lappend columns [expr {$west ? "west" : "east"}] [list $buffer $pins]
}

# Mean clock arrival at the pins of a column's register files.
proc column_arrival {column corner} {
  estimate_parasitics -placement
  set arrivals {}
  foreach entry $column {
    foreach iterm [lindex $entry 1] {
      lappend arrivals [clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $corner]
    }
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

dict for {side column} $columns {
  set net [odb::dbNet_create $block macro_clock_$side]
  $net setSigType CLOCK
  foreach entry $column { [[lindex $entry 0] findITerm A] connect $net }
  set driver [odb::dbInst_create $block [$db findMaster [lindex $column_clock_buffers 0]] macro_clock_buffer_$side]
  [$driver findITerm Y] connect $net
  $driver setPlacementStatus PLACED

  set best {}
  foreach candidate $trials {
    lassign $candidate tap tap_driver place
    [$driver findITerm A] connect $tap
    $driver setLocation {*}$place
    set mean [column_arrival $column $lead_corner]
    set miss [expr {abs($mean - [dict get $target $lead_corner])}]
    if {![llength $best] || $miss < [lindex $best 0]} {
      set best [list $miss $candidate]
    }
    [$driver findITerm A] disconnect
  }
  lassign $best miss candidate
  lassign $candidate tap tap_driver place
  [$driver findITerm A] connect $tap
  $driver setLocation {*}$place

  # A weaker column buffer comes later, which trims the arrival.
  set best {}
  foreach master $column_clock_buffers {
    $driver swapMaster [$db findMaster $master]
    set mean [column_arrival $column $lead_corner]
    set miss [expr {abs($mean - [dict get $target $lead_corner])}]
    if {![llength $best] || $miss < [lindex $best 0]} {
      set best [list $miss $master $mean]
    }
  }
  lassign $best miss master mean
  $driver swapMaster [$db findMaster $master]
  puts [format "clock_tree: %s register files on %s through %s, mean %.1f ps at %s" $side [$tap getName] $master $mean $lead_corner]
}
global_connect

# Port budgets follow the tree from here on.
read_constraints
estimate_parasitics -placement

set reports $::env(FLOW_REPORTS)
report_clock_skew > $reports/clock_skew.rpt
report_clock_latency > $reports/clock_latency.rpt

# The chains were stitched by place before the tree, and most of their hops
# joined flops on different leaf nets. They are stitched again by leaf net
# and branch before hold repair, so that few hops see the skew between
# branches.
restitch_scan_chains $::env(FLOW_SCAN_CHAINS) $::env(FLOW_OUTPUT).chains {}
estimate_parasitics -placement

# setup, then hold at both corners
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement -verbose

estimate_parasitics -placement

# insertion delay at the registers and the register files
set macro_clock_pins {}
dict for {inst pins} $macro_pins {
  foreach iterm $pins { lappend macro_clock_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] }
}
set registers {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $macro_pins [$block findInst [get_name [get_property $pin instance]]]]} {
    lappend registers $pin
  }
}
set report [open $reports/clock_insertion.rpt w]
foreach corner $::env(FLOW_CORNERS) {
  foreach kind {registers macro_clock_pins} {
    set arrivals [lmap pin [set $kind] { clock_arrival $pin $corner }]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set line [format "clock_tree: %s %-16s %5d pins, insertion %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" $corner $kind \
      [llength $arrivals] $low $high [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [expr {$high - $low}]]
    puts $line
    puts $report $line
  }
}

# Hold into the register files, and the hold buffers ahead of their data
# inputs (repair names them hold*).
set macro_inputs {}
set hold_buffers 0
dict for {inst pins} $macro_pins {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || $iterm in $pins || [$iterm getNet] eq "NULL"} continue
    lappend macro_inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set net [$iterm getNet]
    while 1 {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
      if {$driver eq "" || ![string match hold* [$driver getName]]} break
      incr hold_buffers
      set net [[$driver findITerm A] getNet]
    }
  }
}
foreach corner $::env(FLOW_CORNERS) {
  with_output_to_variable text { report_checks -path_delay min -to $macro_inputs -scenes $corner -format end }
  regexp {\)\s+\S+\s+\S+\s+(\S+)} $text -> slack
  set line [format "clock_tree: %s hold into the register files %s ps at worst, %d hold buffers ahead of their %d inputs" \
    $corner $slack $hold_buffers [llength $macro_inputs]]
  puts $line
  puts $report $line
}
close $report

report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 > $reports/cts_hold.rpt
report_design_area
report_wns
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
