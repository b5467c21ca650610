# Placed cells of one level's layout by kind, fill left out.
#   COUNT_DB=layout database COUNT_OUT=results file

set db $::env(COUNT_DB)
if {![file exists $db]} {
  error "cell_counts: no layout database $db"
}
read_db $db
set block [ord::get_db_block]

set counts [dict create blocks 0 logic 0 taps 0 clock 0 hold 0 buffers 0 ties 0 fill 0]
set buffer_prefixes [dict create]

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Synthesized cells keep names like _12345_ and the clock gates of the RTL
# end in u_icg. Cells that the layout adds are named by the step that added
# them (clkbuf, hold, rebuffer, load_slew, input, output and others), and a
# clock gate that the tree builder cloned gets a suffix.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  set type [$master getType]
  set leaf [lindex [split [$inst getName] "./"] end]
  set buffer [regexp {^(BUF|HB|INV|CKINV)} $cell]

  if {$type eq "BLOCK"} {
    set kind blocks
  } elseif {$type eq "CORE_SPACER" || [string match FILL* $cell] || [string match DECAP* $cell]} {
    set kind fill
  } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $cell]} {
    set kind taps
  } elseif {($buffer || ([string match ICG* $cell] && $leaf ne "u_icg")) && [drives_clock $inst]} {
    set kind clock
  } elseif {$buffer && [string match hold* $leaf]} {
    set kind hold
  } elseif {$buffer && ![string match _* $leaf]} {
    set kind buffers
    if {![regexp {^[A-Za-z_]*[A-Za-z]} $leaf prefix]} {
      set prefix $leaf
    }
    dict incr buffer_prefixes $prefix
  } else {
    set kind logic
    if {[string match CORE_TIE* $type]} {
      dict incr counts ties
    }
  }
  dict incr counts $kind
}

set placed 0
foreach kind {logic taps clock hold buffers} {
  incr placed [dict get $counts $kind]
}
if {$placed == 0} {
  error "cell_counts: $db holds no placed cells"
}

set results [open $::env(COUNT_OUT).tmp w]
puts $results "level [$block getName]"
puts $results "input $db"
foreach kind {blocks logic taps clock hold buffers} {
  puts $results "$kind [dict get $counts $kind]"
}
puts $results "placed $placed"
puts $results "ties_in_logic [dict get $counts ties]"
puts $results "fill_not_counted [dict get $counts fill]"
foreach prefix [lsort [dict keys $buffer_prefixes]] {
  puts $results "buffer $prefix [dict get $buffer_prefixes $prefix]"
}
close $results
file rename -force $::env(COUNT_OUT).tmp $::env(COUNT_OUT)
