# sawatch_rnf clock tree: two trunks from the north-east entry to the slices'
# clock pins, the top's registers on taps of the trunks, balanced to the
# slices' registers, then setup and hold repair at both corners.

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] clock.tcl]
source [file join [file dirname [info script]] .. scan_order.tcl]

read_db $::env(FLOW_INPUT)
tool_settings
read_top_constraints
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_net [[$block findBTerm $clock_port] getNet]

# mean latency of the slice's registers behind its pin, by corner
set handle [open $::env(FLOW_SLICE_LATENCY)]
set slice_register_latency [read $handle]
close $handle

# The bands' regions have done their work in placement. They are taken off,
# so that the tree's and the repairs' buffers may stand next to the cells
# they serve: the placers keep a region for its own group, and pushed the
# first trial tree's buffers out of the bands into the row channel.
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# clock gates in the tree's flavour and size
set swapped 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [$db findMaster $clock_gate]
    incr swapped
  }
}
puts "clock_tree: $swapped clock gates as $clock_gate"

# A straight run of trunk from x0 y0 to x1 y1, with repeaters no more than
# trunk_span apart, or in the given number of steps; the last one stands at
# the far end. Returns the net that leaves it.
proc trunk_run {name input x0 y0 x1 y1 {steps 0}} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {!$steps} {
    set steps [expr {max(1, int(ceil($length / $::trunk_span - 1e-6)))}]
  }
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / $steps}]
    set y [expr {$y0 + ($y1 - $y0) * $step / $steps}]
    set net [clock_buffer ${name}_$step $::trunk_buffer $x $y $net]
    lappend ::trunk_nets $net
    lappend ::trunk_cells [$::block findInst ${name}_$step]
  }
  return $net
}

# geometry of the floorplan
set core [$block getCoreArea]
set core_urx [microns [$core xMax]]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set pins {}
set row_edges {}
foreach {row names} $slice_rows {
  foreach name $names {
    set inst [$block findInst $name]
    lassign [[$inst findITerm $clock_port] getAvgXY] found x y
    if {!$found} {
      error "clock_tree: $name/$clock_port has no pin shape"
    }
    dict set pins $name [list [microns $x] [microns $y]]
    set box [$inst getBBox]
    dict lappend row_edges $row [microns [$box yMin]] [microns [$box yMax]]
  }
}
set south_row_top [tcl::mathfunc::max {*}[dict get $row_edges south]]
set north_row_bottom [tcl::mathfunc::min {*}[dict get $row_edges north]]
set north_row_top [tcl::mathfunc::max {*}[dict get $row_edges north]]
set channel_y [expr {($south_row_top + $north_row_bottom) / 2}]

# The north trunk runs between two of the band's M6 straps, in the gap
# nearest two thirds of the way up from the column strips, where the RX and
# TX buses leave the most of M6 free. In the middle of the band it stood on
# a strap, so global routing took it onto M4 beside full M6 rows, and timed
# the north registers' clock 130 ps late at FF.
set strip_top [expr {$north_row_top + [dict get $column_strip north]}]
set aim [expr {$strip_top + 2.0 * ([microns [$core yMax]] - $strip_top) / 3}]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $clock_wire_layer} continue
      set low [microns [$box yMin]]
      set high [microns [$box yMax]]
      if {$high > $north_row_top && $low < [microns [$core yMax]] && [microns [$box xMax]] - [microns [$box xMin]] > 100} {
        lappend straps [list $low $high]
      }
    }
  }
}
set straps [lsort -real -index 0 -unique $straps]
set north_y ""
foreach below [lrange $straps 0 end-1] above [lrange $straps 1 end] {
  set centre [expr {([lindex $below 1] + [lindex $above 0]) / 2}]
  if {[lindex $above 0] - [lindex $below 1] > 2.0 && ($north_y eq "" || abs($centre - $aim) < abs($north_y - $aim))} {
    set north_y $centre
  }
}
if {$north_y eq ""} {
  error "clock_tree: no gap between $clock_wire_layer straps in the north band"
}
set north_y [expr {round($north_y / $row_height) * $row_height}]
puts [format "clock_tree: north trunk at y %.3f um" $north_y]
set columns_llx [tcl::mathfunc::min {*}[lmap {name place} $pins { microns [[[$block findInst $name] getBBox] xMin] }]]
set columns_urx [tcl::mathfunc::max {*}[lmap {name place} $pins { microns [[[$block findInst $name] getBBox] xMax] }]]
set east_x [expr {($columns_urx + $core_urx) / 2}]

set port_box [lindex [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBoxes] 0]
set entry_x [expr {([microns [$port_box xMin]] + [microns [$port_box xMax]]) / 2}]

# Trunks
#
# The root stands in the north band under the clock pin. Each trunk runs to
# the middle of its row, then splits twice (an H), so that the four pins of
# a row are the same length of wire and the same number of buffers from the
# root: the north trunk along the north band, the south trunk down the east
# band, which has no rows and takes the wire alone, and along the row
# channel. The south trunk is about one row longer; the north trunk is given
# that delay back later, once both are measured.
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} { lappend sinks $iterm }
  $iterm disconnect
}
set trunk_nets {}
set trunk_cells {}
set root_net [clock_buffer clock_root $trunk_buffer [expr {min($entry_x, $east_x)}] $north_y $clock_net]
lappend trunk_cells [$block findInst clock_root]
lappend trunk_nets $root_net

set leaves {}
foreach {row names} $slice_rows {
  set xs [lmap name $names { lindex [dict get $pins $name] 0 }]
  set middle [expr {([lindex $xs 1] + [lindex $xs 2]) / 2}]
  set west_pair [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
  set east_pair [expr {([lindex $xs 2] + [lindex $xs 3]) / 2}]
  if {$row eq "north"} {
    set y $north_y
    set start $root_net
  } else {
    set y $channel_y
    set start [trunk_run south_drop $root_net $east_x $north_y $east_x $y 1]
  }
  set centre [trunk_run ${row}_trunk $start $east_x $y $middle $y]
  set halves [list \
    [trunk_run ${row}_west $centre $middle $y $west_pair $y] \
    [trunk_run ${row}_east $centre $middle $y $east_pair $y]]
  foreach half $halves pair [list $west_pair $east_pair] first [list 0 2] {
    foreach index [list $first [expr {$first + 1}]] {
      set name [lindex $names $index]
      set x [lindex $xs $index]
      dict set leaves $name [trunk_run ${name}_leaf $half $pair $y $x $y]
    }
  }
}

# Each leaf drives a tap at its slice's clock pin and a feed for the top's
# registers of that column, so that every leaf carries the same load.
set feeds {}
dict for {name place} $pins {
  lassign $place x y
  set net [clock_buffer ${name}_clock_tap $slice_clock_buffer $x [expr {$y + $row_height}] [dict get $leaves $name]]
  [[$block findInst $name] findITerm $clock_port] connect $net
  set leaf_y [expr {[lsearch -exact [dict get $slice_rows north] $name] >= 0 ? $north_y : $channel_y}]
  set feed [clock_buffer ${name}_feed $trunk_buffer $x $leaf_y [dict get $leaves $name]]
  lappend trunk_cells [$block findInst ${name}_clock_tap] [$block findInst ${name}_feed]
  lappend trunk_nets $feed
  dict set feeds $name $feed
}

# Register groups
#
# Every other sink of the clock, a register or a clock gate, joins the group
# of its band and of the nearest slice column. A group's driver stands at
# its middle and hangs on the leaf of that column: the north band's on the
# north trunk, the row channel's, the south band's and the west band's on the
# south trunk. The south band's taps reach down from the row channel over
# the south row on M7.
set columns [lmap name [dict get $slice_rows south] { lindex [dict get $pins $name] 0 }]
proc place_of {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc group_of {x y} {
  if {$x < $::columns_llx} {
    return west_0
  }
  set band [expr {$y > $::north_row_top ? "north" : $y > $::south_row_top ? "channel" : "south"}]
  set distances [lmap column_x $::columns { expr {abs($column_x - $x)} }]
  return ${band}_[lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
}

# A clock gate whose registers stand in several groups, such as the RX
# snoop register that is tapped at every column, is copied into each of
# those groups, so that no gated branch crosses the die below its gate. A
# gate of more than gate_fanout_limit registers in one group, such as a
# line stage, is copied as well, each copy taking a run of them from west
# to east, so that every gated branch is one level of buffers deep.
set copies 0
foreach iterm $sinks {
  set gate [$iterm getInst]
  if {[$gate findITerm GCLK] eq "NULL"} continue
  set shares {}
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$load isInputSignal]} continue
    lassign [place_of [$load getInst]] x y
    dict lappend shares [group_of $x $y] [list $x $load]
  }
  set runs {}
  dict for {group loads} $shares {
    set loads [lmap pair [lsort -real -index 0 $loads] { lindex $pair 1 }]
    set count [expr {int(ceil(double([llength $loads]) / $gate_fanout_limit))}]
    for {set index 0} {$index < $count} {incr index} {
      dict set runs ${group}_$index [lrange $loads [expr {$index * [llength $loads] / $count}] \
        [expr {($index + 1) * [llength $loads] / $count - 1}]]
    }
  }
  if {[dict size $runs] < 2} continue
  set home [lindex [lsort -stride 2 -command {apply {{a b} { expr {[llength $b] - [llength $a]} }}} -index 1 $runs] 0]
  dict for {group loads} $runs {
    set copy $gate
    if {$group ne $home} {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$group"]
      foreach pin [$gate getITerms] {
        if {[$pin isInputSignal] && [[$pin getMTerm] getName] ne "CLK" && [$pin getNet] ne "NULL"} {
          [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
        }
      }
      set net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_$group"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach load $loads {
        $load disconnect
        $load connect $net
      }
      lappend sinks [$copy findITerm CLK]
      incr copies
    }
    set places [lmap load $loads { place_of [$load getInst] }]
    set width [[$copy getMaster] getWidth]
    $copy setLocation [expr {round([mean [lmap place $places { lindex $place 0 }]] * $dbu) - $width / 2}] \
      [expr {round([mean [lmap place $places { lindex $place 1 }]] * $dbu)}]
    $copy setPlacementStatus PLACED
  }
}
puts "clock_tree: $copies copies of clock gates"

set groups {}
foreach iterm $sinks {
  lassign [place_of [$iterm getInst]] x y
  dict lappend groups [group_of $x $y] [list $iterm $x $y]
}

# Each group has two drivers: one for its clock gates and one for its
# registers on the free clock. The gated branches run one level of cell
# deeper, so the free registers get a driver of their own that can be
# delayed to meet them.
set group_nets {}
set gated_nets {}
set branches {}
dict for {group members} $groups {
  regexp {^(\w+)_(\d)$} $group -> band column
  set row [expr {$band eq "north" ? "north" : "south"}]
  set leaf [dict get $feeds [lindex [dict get $slice_rows $row] $column]]
  set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
  set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / [llength $members]}]
  set kinds {gates {} registers {}}
  foreach member $members {
    set iterm [lindex $member 0]
    dict lappend kinds [expr {[[$iterm getInst] findITerm GCLK] eq "NULL" ? "registers" : "gates"}] $iterm
  }
  dict for {kind iterms} $kinds {
    if {![llength $iterms]} continue
    set driver ${group}_${kind}_clock_driver
    set net [clock_buffer $driver $group_clock_buffer $x $y $leaf]
    lappend trunk_cells [$block findInst $driver]
    lappend group_nets [$net getName]
    foreach iterm $iterms {
      $iterm connect $net
    }
    if {$kind eq "registers"} {
      set loads [lmap iterm $iterms { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
      dict set branches $driver [list [[$block findInst $driver] findITerm A] $loads $driver]
      continue
    }
    foreach iterm $iterms {
      set gate [$iterm getInst]
      set gated [[$gate findITerm GCLK] getNet]
      lappend gated_nets [$gated getName]
      set loads {}
      foreach load [$gated getITerms] {
        if {[$load isInputSignal]} { lappend loads [format %s/%s [[$load getInst] getName] [[$load getMTerm] getName]] }
      }
      dict set branches [$gate getName] [list $iterm $loads $driver]
    }
  }
  puts [format "clock_tree: group %-10s %3d clock gates, %4d free registers, drivers at %.1f %.1f" $group \
    [llength [dict get $kinds gates]] [llength [dict get $kinds registers]] $x $y]
}

# trunk nets wide on M6 and M7
lassign $trunk_ndr layers width spacing
create_ndr -name clock_trunk -width [list $layers $width] -spacing [list $layers $spacing]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# The new cells take legal sites before the tree is built below the group
# drivers.
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}



set lead_corner [lindex $::env(FLOW_CORNERS) 0]
proc pin_mean {pins} {
  mean [lmap pin $pins { clock_arrival $pin $::lead_corner }]
}

# The north trunk is delayed to the south trunk's longer way, with one
# delay buffer's worth measured there first.
set rows {}
foreach {row names} $slice_rows {
  dict set rows $row [lmap name $names { format %s/%s $name $clock_port }]
}
set start [[$block findInst [lindex [lsort [lsearch -all -inline [lmap inst $trunk_cells { $inst getName }] north_trunk_*]] 0]] findITerm A]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set north [pin_mean [dict get $rows north]]
set south [pin_mean [dict get $rows south]]
add_delay $start 1
estimate_parasitics -placement
set step [expr {[pin_mean [dict get $rows north]] - $north}]
add_delay $start [expr {round(($south - $north) / $step) - 1}]
puts [format "clock_tree: a delay buffer adds %.1f ps; north trunk %.1f ps behind the south trunk at %s, %d delay buffers" \
  $step [expr {$south - $north}] $lead_corner [expr {round(($south - $north) / $step)}]]

clock_tree_synthesis -clk_nets [concat $group_nets $gated_nets] -buf_list $clock_buffers -root_buf $group_clock_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -no_inverters

# Balance
#
# The slices' registers sit slice_register_latency behind their pins. Every
# branch of the top's registers, a clock gate's or a group's free registers,
# is delayed to that mean. Where a branch is later than that, the slices
# are delayed instead, up to the latest branch less half the window that
# the top's registers may spread over. A second round mends what the first
# missed, since a delay buffer takes its time from its load.
proc branch_means {} {
  estimate_parasitics -placement
  set means {}
  dict for {name branch} $::branches {
    dict set means $name [pin_mean [lindex $branch 1]]
  }
  return $means
}
proc slice_target {} {
  estimate_parasitics -placement
  expr {[pin_mean [concat {*}[dict values $::rows]]] + [dict get $::slice_register_latency $::lead_corner]}
}

set means [branch_means]
set target [slice_target]
set latest [tcl::mathfunc::max {*}[dict values $means]]
puts [format "clock_tree: slice registers at %.1f ps, top branches %.1f to %.1f ps at %s" $target \
  [tcl::mathfunc::min {*}[dict values $means]] $latest $lead_corner]
set count [expr {max(0, round(($latest - $balance_window / 2.0 - $target) / $step))}]
dict for {name place} $pins {
  add_delay [[$block findInst ${name}_clock_tap] findITerm A] $count
}
set target [slice_target]
puts [format "clock_tree: %d delay buffers at each slice tap, slice registers at %.1f ps" $count $target]

# A group driver takes the delay that all its branches need, and each
# branch the rest.
set counts {}
dict for {name branch} $branches {
  dict lappend counts [lindex $branch 2] [expr {round(($target - [dict get $means $name]) / $step)}]
}
set added 0
dict for {driver wanted} $counts {
  set common [expr {max(0, [tcl::mathfunc::min {*}$wanted])}]
  dict set counts $driver $common
  add_delay [[$block findInst $driver] findITerm A] $common
  incr added $common
}
dict for {name branch} $branches {
  lassign $branch iterm loads driver
  if {$name eq $driver} continue
  set late [expr {$target - [dict get $means $name] - [dict get $counts $driver] * $step}]
  if {$late > $balance_window / 2.0} {
    set count [expr {round($late / $step)}]
    add_delay $iterm $count
    incr added $count
  }
}
set means [branch_means]
puts [format "clock_tree: %d delay buffers, top branches %.1f to %.1f ps" $added \
  [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]

set added 0
dict for {name branch} $branches {
  set late [expr {$target - [dict get $means $name]}]
  if {abs($late) > $balance_window / 2.0} {
    set count [expr {round($late / $step)}]
    add_delay [lindex $branch 0] $count
    incr added $count
  }
}
set means [branch_means]
puts [format "clock_tree: %d delay buffers more, top branches %.1f to %.1f ps" $added \
  [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]

# The trunks and the delay buffers take legal sites and keep them, and the
# repairs leave them as they are.
detailed_placement
foreach inst [$block getInsts] {
  if {[string match *_delay_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend trunk_cells $inst
  }
}
set_dont_touch [get_cells [lmap inst $trunk_cells { $inst getName }]]

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_top_constraints
estimate_parasitics -placement

set reports $::env(FLOW_REPORTS)
report_clock_skew > $reports/7_clock_tree_skew.rpt

# The top's own chains are stitched again by leaf net and branch, as in the
# slice. A group's free registers hang on its registers' driver, which heads
# their branch as a clock gate heads its own.
restitch_scan_chains $::env(FLOW_SCAN_CHAINS) $::env(FLOW_OUTPUT).chains {*_registers_clock_driver}
estimate_parasitics -placement

# setup, then hold at both corners
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# insertion at the slice pins and the top's registers
set registers [concat {*}[lmap branch [dict values $branches] { lindex $branch 1 }]]
report_insertion [concat {*}[dict values $rows]] $registers $slice_register_latency $reports/7_clock_tree_insertion.rpt

report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $reports/7_clock_tree_setup.rpt
report_checks -path_delay min -group_path_count 10 > $reports/7_clock_tree_hold.rpt
report_design_area
report_wns
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
