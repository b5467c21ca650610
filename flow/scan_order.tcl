# Scan order by clock branch, for the clock tree stage of each level

# The cell at the head of a clock net's branch: the first clock gate above
# it, or a cell whose name matches one of patterns. An ungated leaf net
# heads its own branch.
proc scan_branch_head {net patterns} {
  set leaf [$net getName]
  for {set depth 0} {$depth < 30} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    if {[$driver findITerm GCLK] ne "NULL"} { return [$driver getName] }
    foreach pattern $patterns {
      if {[string match $pattern [$driver getName]]} { return [$driver getName] }
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  return $leaf
}

# Buffers left with no load by the restitch go, with their nets, back to
# the first cell that is not a buffer.
proc prune_scan_net {name} {
  set block [ord::get_db_block]
  while {[set net [$block findNet $name]] ne "NULL"} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} return
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} return
    set name [[[$driver findITerm A] getNet] getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

# Names in the order of a greedy tour from point, each to the nearest one
# left.
proc nearest_tour {names point places} {
  set tour {}
  lassign $point x y
  while {[llength $names]} {
    set best 0
    set distance Inf
    set index 0
    foreach name $names {
      lassign [dict get $places $name] x1 y1
      set step [expr {abs($x1 - $x) + abs($y1 - $y)}]
      if {$step < $distance} {
        set distance $step
        set best $index
      }
      incr index
    }
    set name [lindex $names $best]
    lappend tour $name
    set names [lreplace $names $best $best]
    lassign [dict get $places $name] x y
  }
  return $tour
}

# mean place of names
proc centre {names places} {
  set xs [lmap name $names { lindex [dict get $places $name] 0 }]
  set ys [lmap name $names { lindex [dict get $places $name] 1 }]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Hops of an order between different keys, and their length in um.
proc scan_hops {order keys places} {
  set across 0
  set length 0
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    if {[dict get $keys $from] ne [dict get $keys $to]} { incr across }
    lassign [dict get $places $from] x0 y0
    lassign [dict get $places $to] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  list $across [expr {round($length / 1000.0)}]
}

# Each chain of listing is stitched again over the same flops, with the
# flops of one clock leaf net in a run and the leaf nets of one branch next
# to each other. Chains through hardened blocks are kept. The new order
# goes to output in the listing's format.
proc restitch_scan_chains {listing output patterns} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  set chains {}
  set kept {}
  set handle [open $listing]
  while {[gets $handle line] >= 0} {
    if {![regexp {^(\d+) (\S+)$} $line -> chain name]} {
      error "scan_order: $listing has a line '$line'"
    }
    if {[string match */scan_out* $name]} {
      lappend kept $line
    } else {
      dict lappend chains $chain $name
    }
  }
  close $handle

  set handle [open $output w]
  foreach line $kept { puts $handle $line }
  set heads {}
  set totals {0 0 0 0}
  dict for {chain names} $chains {
    set leaves {}
    set branches {}
    set places {}
    foreach name $names {
      set flop [$block findInst $name]
      if {$flop eq "NULL"} {
        error "scan_order: chain $chain names $name, which is not in the layout"
      }
      set clock [[$flop findITerm CLK] getNet]
      if {$clock eq "NULL"} {
        error "scan_order: $name has no clock"
      }
      set leaf [$clock getName]
      if {![dict exists $heads $leaf]} { dict set heads $leaf [scan_branch_head $clock $patterns] }
      dict set leaves $name $leaf
      dict set branches $name [dict get $heads $leaf]
      set box [$flop getBBox]
      dict set places $name [list [expr {([$box xMin] + [$box xMax]) / 2.0 * 1000 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 * 1000 / $dbu}]]
    }

    # Branches, the leaf nets of a branch and the flops of a leaf net each
    # follow a greedy tour by place, from the scan_in end of the old chain.
    set branch_members {}
    set leaf_members {}
    foreach name $names {
      dict lappend branch_members [dict get $branches $name] [dict get $leaves $name]
      dict lappend leaf_members [dict get $leaves $name] $name
    }
    set leaf_places [dict map {leaf members} $leaf_members { centre $members $places }]
    set branch_places [dict map {branch members} $branch_members {
      set members [lsort -unique $members]
      dict set branch_members $branch $members
      centre [concat {*}[lmap leaf $members { dict get $leaf_members $leaf }]] $places
    }]
    set point [dict get $places [lindex $names 0]]
    set order {}
    foreach branch [nearest_tour [dict keys $branch_places] $point $branch_places] {
      set subset [dict filter $leaf_places script {leaf place} { expr {$leaf in [dict get $branch_members $branch]} }]
      foreach leaf [nearest_tour [dict keys $subset] $point $subset] {
        lappend order {*}[nearest_tour [dict get $leaf_members $leaf] $point $places]
        set point [dict get $places [lindex $order end]]
      }
    }

    # Every SI comes off its net, then joins the QN net of the flop before
    # it. The first keeps the net from scan_in and the last drives the
    # scan-out buffer.
    set scan_in [[[$block findInst [lindex $names 0]] findITerm SI] getNet]
    set buffer [$block findInst scan_out_buffer_$chain]
    if {$buffer eq "NULL"} {
      error "scan_order: chain $chain has no scan_out_buffer_$chain"
    }
    set old {}
    foreach name $names {
      set si [[$block findInst $name] findITerm SI]
      if {[$si getNet] ne $scan_in} { lappend old [[$si getNet] getName] }
      $si disconnect
    }
    set tail [$buffer findITerm A]
    lappend old [[$tail getNet] getName]
    $tail disconnect

    set net $scan_in
    foreach name $order {
      set flop [$block findInst $name]
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
      puts $handle "$chain $name"
    }
    $tail connect $net
    foreach name [lsort -unique $old] {
      prune_scan_net $name
    }

    set before [concat [scan_hops $names $leaves $places] [lindex [scan_hops $names $branches $places] 0]]
    set after [concat [scan_hops $order $leaves $places] [lindex [scan_hops $order $branches $places] 0]]
    set leaf_count [llength [lsort -unique [dict values $leaves]]]
    set branch_count [llength [lsort -unique [dict values $branches]]]
    puts [format "scan_order: chain %s, %d flops on %d leaf nets under %d branches, hops across leaf nets %d before, %d after, across branches %d before, %d after, hop wire %d um before, %d um after" \
      $chain [llength $order] $leaf_count $branch_count [lindex $before 0] [lindex $after 0] \
      [lindex $before 2] [lindex $after 2] [lindex $before 1] [lindex $after 1]]
    set totals [lmap total $totals value [list [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]] {
      expr {$total + $value}
    }]
  }
  close $handle
  puts [format "scan_order: %d chains, hops across leaf nets %d before, %d after, hop wire %d um before, %d um after" \
    [dict size $chains] {*}$totals]
}
