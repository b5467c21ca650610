# Hold buffers of a layout, counted by the path each chain of them fixes,
# and the flat hold slack that each chain leaves.
#   HOLD_DB=layout database HOLD_OUT=report HOLD_STAGES="label=stage.def ..."
# or, on the flat hierarchy, with the settings of scripts/flat_timing.tcl:
#   HOLD_CHAINS="level=report.chains ..." HOLD_OUT=report
# which also writes each chain's spare buffers to report.chains, for
# scripts/hold_spare.py to join over the modes and corners.

# flat hierarchy: how many buffers of each chain the path could spare
if {[info exists ::env(HOLD_CHAINS)]} {
  source scripts/flat_timing.tcl
  set out $::env(HOLD_OUT)

  # A chain is kept where fewer buffers would leave less than this hold
  # slack (ps), the margin of the flow's last repair.
  set margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 5}]

  # min delay of a buffer, input to output, of the same edge
  proc buffer_delay {path} {
    set delays {}
    foreach edge {rise fall} {
      set in [get_property [get_pins $path/A] arrival_min_$edge]
      set out [get_property [get_pins $path/Y] arrival_min_$edge]
      if {[string is double -strict $in] && [string is double -strict $out] && abs($in) < 1e20 && abs($out) < 1e20} {
        lappend delays [expr {$out - $in}]
      }
    }
    if {![llength $delays]} { return "" }
    tcl::mathfunc::min {*}$delays
  }

  set totals {}
  set per_chain [open $out.chains w]
  foreach entry $::env(HOLD_CHAINS) {
    lassign [split $entry =] chain_level listing
    if {![file exists $listing]} {
      error "hold_buffers: $listing does not exist"
    }
    set prefixes [expr {$chain_level eq "rnf_slice" ? [lmap slice $slices { string cat [get_full_name $slice] / }] : [list ""]}]
    set handle [open $listing]
    while {[gets $handle line] >= 0} {
      lassign $line head reason names starts ends note stage
      set spare [llength $names]
      set worst ""
      foreach prefix $prefixes {
        set slack ""
        set delay 0.0
        foreach name $names {
          set value [get_property [get_pins $prefix$name/Y] slack_min]
          if {[string is double -strict $value] && $value < 1e20 && ($slack eq "" || $value < $slack)} { set slack $value }
          set step [buffer_delay $prefix$name]
          if {$step ne ""} { set delay [expr {$delay + $step}] }
        }
        if {$slack eq ""} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        set room [expr {$slack - $margin}]
        set count [expr {$room >= $delay ? [llength $names] : ($room <= 0 ? 0 : int($room / ($delay / [llength $names])))}]
        set spare [expr {min($spare, $count)}]
      }
      puts $per_chain [list $chain_level $head $reason $stage [llength $names] [expr {$worst eq "" ? "untimed" : $spare}]]
      set key [list $chain_level $reason $stage]
      dict incr totals [list {*}$key buffers] [llength $names]
      dict incr totals [list {*}$key spare] [expr {$worst eq "" ? 0 : $spare}]
      dict incr totals [list {*}$key untimed] [expr {$worst eq "" ? [llength $names] : 0}]
    }
    close $handle
  }
  close $per_chain
  set report [open $out w]
  puts $report "hold_buffers flat $mode $corner: buffers each cause could spare at the worst copy, keeping $margin ps of hold slack"
  puts $report [format "%-12s %-20s %-14s %8s %8s %8s" level cause stage buffers spare untimed]
  foreach key [lsort -unique [lmap key [dict keys $totals] { lrange $key 0 2 }]] {
    puts $report [format "%-12s %-20s %-14s %8d %8d %8d" {*}$key \
      [dict get $totals [list {*}$key buffers]] [dict get $totals [list {*}$key spare]] [dict get $totals [list {*}$key untimed]]]
  }
  close $report
  puts [exec cat $out]
} else {
  # A chain is a run of hold* buffers joined net to net. Its start points are
  # found backward from its first buffer and its endpoints forward from its
  # last, through any logic, up to registers, macros, hardened blocks and
  # ports. The stage that added a buffer is the first of HOLD_STAGES (in flow
  # order) whose DEF holds it.

  set database $::env(HOLD_DB)
  set out $::env(HOLD_OUT)
  if {![file exists $database]} {
    error "hold_buffers: $database does not exist"
  }
  read_db $database
  set block [ord::get_db_block]
  set level [$block getName]

  # stage of each buffer
  set stages {}
  set added {}
  if {[info exists ::env(HOLD_STAGES)]} {
    foreach entry $::env(HOLD_STAGES) {
      lassign [split $entry =] label def
      if {![file exists $def]} {
        error "hold_buffers: $def does not exist"
      }
      lappend stages $label
      set names [exec awk {$1 == "-" && $2 ~ /^hold/ { print $2 }} $def]
      foreach name $names {
        if {![dict exists $added $name]} { dict set added $name $label }
      }
    }
  }

  proc is_hold {inst} { string match hold* [$inst getName] }

  proc is_register {master} {
    regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]
  }

  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return ""
  }

  # kind of a start point or endpoint: a port, the register's pin, a macro
  # pin or a hardened block's pin
  proc pin_kind {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[string match fake* [$master getName]]} { return macro }
      if {[string match scan_* $pin]} { return "block scan" }
      return block
    }
    return $pin
  }

  proc port_kind {bterm} {
    set name [$bterm getName]
    if {[string match scan_in* $name]} { return scan_in }
    if {$name eq "scan_en"} { return scan_en }
    if {[$bterm getIoType] eq "INPUT"} { return input }
    return output
  }

  # Start points behind a net: {kind name} pairs, at most limit cells deep.
  proc starts {net limit} {
    set found {}
    set seen {}
    set front [list $net]
    set visited 0
    while {[llength $front] && $visited < $limit} {
      set front [lassign $front net]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      incr visited
      set driver [driver_of $net]
      if {$driver eq ""} continue
      if {[string match *dbBTerm* $driver]} {
        dict set found [list [port_kind $driver] [$driver getName]] 1
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [is_register $master]} {
        set kind [expr {[$master isBlock] ? [pin_kind $driver] : "register"}]
        dict set found [list $kind [$inst getName]] 1
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend front [$iterm getNet] }
      }
    }
    if {[llength $front]} { dict set found {cut {}} 1 }
    dict keys $found
  }

  # Endpoints ahead of a net, with hold buffers of other chains passed through.
  proc endpoints {net limit} {
    set found {}
    set seen {}
    set front [list $net]
    set visited 0
    while {[llength $front] && $visited < $limit} {
      set front [lassign $front net]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      incr visited
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { dict set found [list [port_kind $bterm] [$bterm getName]] 1 }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [is_register $master]} {
          dict set found [list [pin_kind $iterm] [$inst getName]/[[$iterm getMTerm] getName]] 1
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend front [$output getNet] }
        }
      }
    }
    if {[llength $front]} { dict set found {cut {}} 1 }
    dict keys $found
  }

  # chains: each buffer joined to the hold buffer that drives it
  set buffers {}
  set parent {}
  foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    lappend buffers $inst
    set driver [driver_of [[$inst findITerm A] getNet]]
    if {[string match *dbITerm* $driver] && [is_hold [$driver getInst]]} {
      dict set parent [$inst getName] [[$driver getInst] getName]
    }
  }
  proc head_of {name} {
    while {[dict exists $::parent $name]} { set name [dict get $::parent $name] }
    return $name
  }
  set chains {}
  foreach inst $buffers {
    dict lappend chains [head_of [$inst getName]] $inst
  }

  # Cause of a chain, from its start points and endpoints. The partition's
  # ports come first, since a budget at the pin sets every path through it.
  proc cause {starts ends} {
    set start_kinds [lsort -unique [lmap entry $starts { lindex $entry 0 }]]
    set end_kinds [lsort -unique [lmap entry $ends { lindex $entry 0 }]]
    if {"macro" in $end_kinds} { return "macro inputs" }
    if {[llength $end_kinds] == 1 && [lindex $end_kinds 0] in {SI "block scan"}} {
      if {$start_kinds eq "scan_in"} { return "scan ports" }
      if {[llength $start_kinds] == 1 && [lindex $start_kinds 0] in {register "block scan"}} { return "scan hops" }
    }
    if {"SE" in $end_kinds || "scan_en" in $start_kinds} { return "scan enable" }
    if {"scan_in" in $start_kinds || "scan_out" in $end_kinds} { return "scan ports" }
    if {"input" in $start_kinds} { return "input ports" }
    if {"output" in $end_kinds} { return "output ports" }
    if {"block" in $start_kinds && "block" in $end_kinds} { return "between blocks" }
    if {"block" in $start_kinds} { return "from block outputs" }
    if {"block" in $end_kinds} { return "into block inputs" }
    if {"cut" in $start_kinds || "cut" in $end_kinds} { return "other (cone cut)" }
    return "other"
  }

  # clock net of a register, and the clock gate or branch driver above it
  proc clock_net {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
    [$iterm getNet] getName
  }
  proc clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 30 && $net ne "NULL"} {incr depth} {
      if {[dict exists $::gates [$net getName]]} { return [dict get $::gates [$net getName]] }
      set driver [driver_of $net]
      if {![string match *dbITerm* $driver]} break
      set cell [$driver getInst]
      if {[$cell findITerm GCLK] ne "NULL" || [string match *_registers_clock_driver [$cell getName]]} {
        dict set ::gates [$net getName] [$cell getName]
        return [$cell getName]
      }
      set net [[$cell findITerm A] getNet]
      if {$net eq "NULL"} break
    }
    return root
  }
  set gates {}

  # whether the two flops of a scan hop share a clock net
  proc clock_note {reason starts ends} {
    if {$reason ne "scan hops"} { return "" }
    set block [ord::get_db_block]
    set nets {}
    foreach entry [concat $starts $ends] {
      lassign $entry kind name
      if {$kind ni {register SI}} { return "" }
      if {$kind eq "SI"} { set name [string range $name 0 end-3] }
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { return "" }
      lappend nets [clock_net $inst]
    }
    expr {[llength [lsort -unique $nets]] == 1 ? "same leaf" : "two leaves"}
  }

  set limit 1000
  set counts {}
  set listing [open $out.chains w]
  dict for {head members} $chains {
    set names [lmap inst $members { $inst getName }]
    set head_inst [$block findInst $head]
    set chain_starts [starts [[$head_inst findITerm A] getNet] $limit]
    set chain_ends {}
    foreach inst $members {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach end [endpoints [$iterm getNet] $limit] {
          if {![string match hold* [lindex [split [lindex $end 1] /] 0]]} { lappend chain_ends $end }
        }
      }
    }
    set chain_ends [lsort -unique $chain_ends]
    set reason [cause $chain_starts $chain_ends]
    foreach name $names {
      set stage [expr {[dict exists $added $name] ? [dict get $added $name] : "unknown"}]
      dict incr counts [list $reason $stage]
    }
    set head_stage [expr {[dict exists $added $head] ? [dict get $added $head] : "unknown"}]
    puts $listing [list $head $reason $names [lrange $chain_starts 0 3] [lrange $chain_ends 0 3] \
      [clock_note $reason $chain_starts $chain_ends] $head_stage]
  }
  close $listing

  # table: cause by stage
  set columns $stages
  if {"unknown" in [lmap key [dict keys $counts] { lindex $key 1 }]} { lappend columns unknown }
  set causes [lsort -unique [lmap key [dict keys $counts] { lindex $key 0 }]]
  set report [open $out w]
  set placed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]]} { incr placed }
  }
  puts $report [format "hold_buffers %s %s: %d buffers in %d chains, %d cells without fill and taps" $level $database \
    [llength $buffers] [dict size $chains] $placed]
  puts $report [format "%-20s %8s %s" cause total [join [lmap column $columns { format %14s $column }] ""]]
  foreach reason $causes {
    set total 0
    set cells {}
    foreach column $columns {
      set count [expr {[dict exists $counts [list $reason $column]] ? [dict get $counts [list $reason $column]] : 0}]
      incr total $count
      lappend cells [format %14d $count]
    }
    puts $report [format "%-20s %8d %s" $reason $total [join $cells ""]]
  }

  # Scan hops of the whole layout: the flop that drives each SI, through any
  # hold buffers, and whether the two share a clock net.
  set hops 0
  set across 0
  set buffered 0
  set buffered_across 0
  set leaves {}
  set gate_names {}
  set across_gates 0
  set buffered_across_gates 0
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} continue
    set held 0
    while 1 {
      set driver [driver_of $net]
      if {![string match *dbITerm* $driver] || ![is_hold [$driver getInst]]} break
      set held 1
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {![string match *dbITerm* $driver] || [[$driver getMTerm] getName] ne "QN"} continue
    incr hops
    dict set leaves [clock_net $inst] 1
    set apart [expr {[clock_net [$driver getInst]] ne [clock_net $inst]}]
    set gated_apart [expr {[clock_gate [$driver getInst]] ne [clock_gate $inst]}]
    dict set gate_names [clock_gate $inst] 1
    incr across_gates $gated_apart
    incr buffered_across_gates [expr {$held && $gated_apart}]
    incr across $apart
    incr buffered $held
    incr buffered_across [expr {$held && $apart}]
  }
  puts $report [format "scan hops %d over %d clock nets, %d between flops on different clock nets; %d hops have hold buffers, %d of them between different clock nets" \
    $hops [dict size $leaves] $across $buffered $buffered_across]
  puts $report [format "scan hops under %d clock gates and branches, %d between flops under different ones; %d of the hops with hold buffers" \
    [dict size $gate_names] $across_gates $buffered_across_gates]
  close $report
  puts [exec cat $out]
}
