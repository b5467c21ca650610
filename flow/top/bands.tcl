# Band membership of the top's cells. The placers keep a band's region for
# its own group, so every cell inside a band must belong to that band's
# group: cells that later steps make or rebuild (scan flops, repair buffers)
# join it here. Synthesis names registers after their unit but not gates, so
# gates join the band of the registers they are wired to.

# Column of each slice number, from the slice rows.
proc slice_columns {} {
  set columns {}
  foreach {row names} $::slice_rows {
    set column 0
    foreach name $names {
      if {![regexp {([0-9]+)$} $name -> number]} {
        error "bands: slice $name has no number"
      }
      dict set columns $number $column
      incr column
    }
  }
  return $columns
}

# Cells of a band's units, by instance name, into the band's group. The
# per-slice cells of the column units (their g_slice[k] blocks) go to the
# strip of slice k's column instead.
proc join_bands_by_name {} {
  set block [ord::get_db_block]
  set columns [slice_columns]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} continue
    set name [$inst getName]
    dict for {band units} $::band_units {
      foreach unit $units {
        if {![string match "$unit.*" $name]} continue
        set group $band
        if {$unit in $::column_units && [regexp {^[^.]+\.g_slice\\?\[([0-9]+)\\?\]} $name -> slice]} {
          set group ${band}_column_[dict get $columns $slice]
        }
        set found [$block findGroup $group]
        if {$found eq "NULL"} {
          error "bands: no group $group"
        }
        $found addInst $inst
        incr joined
        break
      }
    }
  }
  puts "bands: $joined cells joined their band by name"
}

# Placed cells of no group that stand in a band, into that band's group.
proc join_bands_by_place {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach group [$block getGroups] {
    foreach box [[$group getRegion] getBoundaries] {
      lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    if {![$inst isPlaced]} continue
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    foreach box $boxes {
      lassign $box group llx lly urx ury
      if {$x >= $llx && $x < $urx && $y >= $lly && $y < $ury} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "bands: $joined cells joined the band they stand in"
}

# Gates into the band of the registers that their logic feeds. Each gate
# takes the band of most of the cells it drives, and a load counts more the
# more logic stands behind it before a register: a gate that feeds both a
# register across the die and a deep cone next to it (a record bit that is
# also hashed) stays with the cone, where a crossing would cost the most.
# Gates that feed no register (those that drive ports and slice pins) then
# take the band of most of the cells that drive them, a wave at a time.
# Nets of more than fanout_limit pins (clock, resets, scan enable, wide
# selects) are passed over, since they join everything to everything.
proc join_bands_by_logic {fanout_limit} {
  set block [ord::get_db_block]
  set band {}
  foreach inst [$block getInsts] {
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      dict set band $inst [$group getName]
    }
  }

  # loads of each free gate
  set loads {}
  foreach inst [$block getInsts] {
    if {[dict exists $band $inst] || [$inst isFixed]} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} continue
    set driven {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $fanout_limit} continue
      foreach other [$net getITerms] {
        if {[$other isInputSignal] && ![[[$other getInst] getMaster] isBlock]} {
          lappend driven [$other getInst]
        }
      }
    }
    dict set loads $inst $driven
  }

  set joined 0

  # A gate whose inputs come from one column strip, and otherwise only from
  # the band's shared strip, stands in that column too: the queue's read
  # selects and the first gates that merge a column's two slices, so that
  # each column sends one bus, not every entry, to the shared strip.
  set changed 1
  while {$changed} {
    set changed 0
    dict for {inst driven} $loads {
      if {[dict exists $band $inst]} continue
      set columns {}
      set known 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $fanout_limit} continue
        foreach other [$net getITerms] {
          if {![$other isOutputSignal]} continue
          set from [$other getInst]
          if {![dict exists $band $from]} {
            if {[dict exists $loads $from]} { set known 0 }
            continue
          }
          set group [dict get $band $from]
          if {[string match *_column_* $group] && $group ni $columns} { lappend columns $group }
        }
      }
      if {$known && [llength $columns] == 1} {
        set column [lindex $columns 0]
        dict set band $inst $column
        [$block findGroup $column] addInst $inst
        incr joined
        set changed 1
      }
    }
  }

  # Depth: the most gates between a gate and a register it feeds.
  set depth {}
  foreach inst [dict keys $loads] {
    set stack [list $inst]
    while {[llength $stack]} {
      set top [lindex $stack end]
      if {[dict exists $depth $top]} {
        set stack [lrange $stack 0 end-1]
        continue
      }
      set pending {}
      set deepest -1
      foreach load [dict get $loads $top] {
        if {![dict exists $loads $load]} {
          if {[[$load getMaster] isSequential]} { set deepest [expr {max($deepest, 0)}] }
        } elseif {[dict exists $depth $load]} {
          set below [dict get $depth $load]
          if {$below >= 0} { set deepest [expr {max($deepest, $below + 1)}] }
        } elseif {$load ni $stack} {
          lappend pending $load
        }
      }
      if {[llength $pending]} {
        lappend stack {*}$pending
      } else {
        dict set depth $top $deepest
        set stack [lrange $stack 0 end-1]
      }
    }
  }

  foreach pair [lsort -integer -index 1 [lmap {inst level} $depth { list $inst $level }]] {
    lassign $pair inst level
    if {$level < 0 || [dict exists $band $inst]} continue
    set tally {}
    foreach load [dict get $loads $inst] {
      if {![dict exists $band $load]} continue
      set weight [expr {[dict exists $depth $load] ? [dict get $depth $load] + 2 : 1}]
      dict incr tally [dict get $band $load] $weight
    }
    if {![dict size $tally]} continue
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $tally] 0]
    dict set band $inst $best
    [$block findGroup $best] addInst $inst
    incr joined
  }

  set frontier [dict keys $band]
  while {[llength $frontier]} {
    set votes {}
    foreach inst $frontier {
      set home [dict get $band $inst]
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $fanout_limit} continue
        foreach other [$net getITerms] {
          if {![$other isInputSignal]} continue
          set neighbour [$other getInst]
          if {[dict exists $band $neighbour] || ![dict exists $loads $neighbour]} continue
          dict update votes $neighbour tally {
            dict incr tally $home
          }
        }
      }
    }
    set frontier {}
    dict for {inst tally} $votes {
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $tally] 0]
      dict set band $inst $best
      [$block findGroup $best] addInst $inst
      lappend frontier $inst
      incr joined
    }
  }
  puts "bands: $joined gates joined the band of the logic they serve"
}

# Registers of no unit that are wired to a slice pin on the edge of a band,
# into that band, such as the reset register that stands at each slice.
proc join_bands_by_pin {reach} {
  set block [ord::get_db_block]
  set reach [expr {round($reach * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set boxes {}
  foreach group [$block getGroups] {
    foreach box [[$group getRegion] getBoundaries] {
      lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![[$inst getMaster] isSequential]} continue
    set home ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        if {![[[$other getInst] getMaster] isBlock]} continue
        lassign [$other getAvgXY] found x y
        if {!$found} continue
        foreach box $boxes {
          lassign $box group llx lly urx ury
          if {$x >= $llx - $reach && $x <= $urx + $reach && $y >= $lly - $reach && $y <= $ury + $reach} { set home $group }
        }
      }
    }
    if {$home ne ""} {
      $home addInst $inst
      incr joined
    }
  }
  puts "bands: $joined cells joined the band of the slice pin they drive or read"
}

# A net of more than fanout_limit loads in several groups gets a buffer of
# its own for each group, which joins that group, so that repair buffers
# each band's share where it stands. Without it repair strings one chain of
# buffers along a tree over the whole die (a reset reached the north band
# through the south band and the channel, 800 ps late).
proc split_nets_by_band {fanout_limit buffer} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] <= $fanout_limit} continue
    set shares {}
    set clocked 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
        set clocked 1
        break
      }
      set group [$inst getGroup]
      dict lappend shares [expr {$group eq "NULL" ? "" : [$group getName]}] $iterm
    }
    if {$clocked || [dict size $shares] < 2} continue
    lappend nets $net $shares
  }
  set added 0
  foreach {net shares} $nets {
    dict for {group iterms} $shares {
      set name "[$net getName]_$group"
      regsub -all {[^A-Za-z0-9_]} $name _ name
      set local [odb::dbNet_create $block ${name}_net]
      set inst [odb::dbInst_create $block $master ${name}_buffer]
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $local
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $local
      }
      if {$group ne ""} {
        [$block findGroup $group] addInst $inst
      }
      incr added
    }
  }
  puts "bands: [expr {[llength $nets] / 2}] nets of more than $fanout_limit loads split by band, $added buffers"
}

# A net between a slice pin and a band that crosses the other slice of its
# column is 130 um or more, beyond what the slice's output inverter or a
# band gate can drive, and repair would buffer it where its straight line
# lies: over the slice. The repair buffers then stood in the nearest free
# rows, which beside column 0 are those of the west band, and the column's
# buses ran through the mouth of the row channel to reach them. Each such
# net gets a buffer at the end that drives it: beside the slice pin for the
# slice's outputs, and at the far edge of the crossed slice for its inputs.
# The wire across the slice is kept from further buffering, since repair
# would otherwise split it over the slice again.
proc buffer_slice_crossings {buffer halo_y reach_x} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set halo [expr {round($halo_y * $dbu)}]
  set reach [expr {round($reach_x * $dbu)}]
  set width [$master getWidth]
  set height [$master getHeight]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict set slices $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set added 0
  dict for {slice own} $slices {
    foreach iterm [$slice getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
      set others {}
      set blocks 0
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] isBlock]} { incr blocks; continue }
        lappend others $other
      }
      if {$blocks != 1 || ![llength $others]} continue
      lassign [$iterm getAvgXY] found px py
      if {!$found} continue

      # The other slice of the column that the net crosses, and the side it
      # is left from. Every far end must lie across it and within the
      # column: a net that also runs along a band is left to repair.
      set driving [$iterm isOutputSignal]
      set crossed ""
      set straight 1
      foreach other $others {
        if {!$driving && ![$other isOutputSignal]} continue
        set box [[$other getInst] getBBox]
        set tx [expr {([$box xMin] + [$box xMax]) / 2}]
        set ty [expr {([$box yMin] + [$box yMax]) / 2}]
        set across ""
        dict for {inst box} $slices {
          if {$inst eq $slice} continue
          lassign $box llx lly urx ury
          if {$px >= $llx && $px <= $urx && $tx >= $llx - $reach && $tx <= $urx + $reach \
              && min($py, $ty) < $lly && max($py, $ty) > $ury} {
            set across [list $lly $ury [expr {$ty > $ury}]]
          }
        }
        if {$across eq "" || ($crossed ne "" && $across ne $crossed)} {
          set straight 0
          break
        }
        set crossed $across
      }
      if {!$straight || $crossed eq ""} continue

      set name crossing_buffer_$added
      set inst [odb::dbInst_create $block $master $name]
      set local [odb::dbNet_create $block ${name}_net]
      lassign $own llx lly urx ury
      if {$driving} {
        $iterm disconnect
        $iterm connect $local
        [$inst findITerm A] connect $local
        [$inst findITerm Y] connect $net
        set y [expr {$py <= ($lly + $ury) / 2 ? $lly - $halo - $height : $ury + $halo}]
      } else {
        $iterm disconnect
        $iterm connect $local
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $local
        lassign $crossed lly ury above
        set y [expr {$above ? $ury + $halo : $lly - $halo - $height}]
      }
      $inst setLocation [expr {$px - $width / 2}] $y
      $inst setPlacementStatus PLACED
      [expr {$driving ? $net : $local}] setDoNotTouch 1
      incr added
    }
  }
  puts "bands: $added nets across a slice buffered at their driving end"
}
