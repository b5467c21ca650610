# Worst SS setup path of each tracker read and reissue stage in the slice,
# signed off or placed, a line each, with the full reports in NAME.rpt.
#   TRACKER_SESSION=signoff TRACKER_RUN=sign-off run folder of the slice
#   TRACKER_SESSION=placed TRACKER_DB=placed layout database
#   TRACKER_OUT=NAME.txt, plus FLOW_PLATFORM, FLOW_LIBS and FLOW_MEMORIES

set session $::env(TRACKER_SESSION)
set out $::env(TRACKER_OUT)
set ::env(FLOW_LEVEL) rnf_slice
set ::env(FLOW_LEVEL_DIR) slice

# inputs
if {$session eq "signoff"} {
  set run $::env(TRACKER_RUN)
  set sdc $run/timing/func/SS/effective.sdc
  set inputs [list $run/layout/final.v $run/parasitics/SS.spef $sdc]
} elseif {$session eq "placed"} {
  set inputs [list $::env(TRACKER_DB)]
} else {
  error "tracker_paths: no session '$session', only signoff or placed"
}
foreach path $inputs {
  if {![file exists $path]} {
    error "tracker_paths: $path does not exist"
  }
}

# Sign-off reads its own copies of some libraries, which it keeps under
# liberty/ by their full path.
if {$session eq "signoff"} {
  set libraries {}
  foreach lib $::env(FLOW_LIBS) {
    set copy $run/liberty[file normalize $lib]
    lappend libraries [expr {[file exists $copy] ? $copy : $lib}]
  }
  set ::env(FLOW_LIBS) $libraries
}
source [file join [file dirname [info script]] .. flow common.tcl]

# design, parasitics and constraints
if {$session eq "signoff"} {
  read_verilog $run/layout/final.v
  link_design rnf_slice
  read_spef $run/parasitics/SS.spef

  # sign-off wrote its SDC in ns
  set_cmd_units -time ns -capacitance fF -resistance kohm
  read_sdc $sdc
  set_cmd_units -time ps
} else {
  read_db $::env(TRACKER_DB)
  read_sdc constraints/rnf_slice.func.sdc
  source $platform/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement
}

set retry_registers [get_cells {u_retry.reissue_valid* u_retry.reissue_entry*}]
set record_registers [get_cells {u_tracker.record_valid* u_tracker.record\[* u_tracker.record_entry*}]
set read_data_registers [get_cells {u_tracker.record\[*}]
set flit_registers [get_cells {u_issue.req_out_flit*}]
set select_register [get_cells {u_tracker.read_entry_q\[0\]*}]

# name, then the options of report_checks that pick the path
set paths [list worst {}]
foreach bank {0 1} {
  set macros [get_cells u_tracker.u_trk_b${bank}_*.u_macro]
  if {[llength $macros] != 2} {
    error "tracker_paths: bank $bank has [llength $macros] macros, not 2"
  }
  set read_data [get_pins -of_objects $macros -filter "direction == output"]
  lappend paths \
    bank${bank}_read [list -through $read_data -to $read_data_registers] \
    bank${bank}_launch [list -from $retry_registers -to [get_pins -of_objects $macros -filter "direction == input"]] \
    bank${bank}_read_enable [list -to [get_pins -of_objects $macros -filter "name == ren_in"]] \
    bank${bank}_read_address [list -to [get_pins -of_objects $macros -filter "name =~ raddr_in*"]]
}
lappend paths \
  bank_select [list -from $select_register -to $read_data_registers] \
  issue [list -from $record_registers -to $flit_registers]

set lines [open $out.tmp w]
set details [open [file rootname $out].rpt.tmp w]
foreach {name picks} $paths {
  set found [find_timing_paths -path_delay max {*}$picks -group_path_count 1]
  if {![llength $found]} {
    error "tracker_paths: no $name path in the $session session"
  }
  set path [lindex $found 0]
  foreach candidate $found {
    if {[get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  set start [get_property $path startpoint]
  if {![catch {get_property $start instance} register]} {
    set start $register
  }
  set line [format "%s %s slack %.1f from %s to %s" $session $name [get_property $path slack] \
    [get_full_name $start] [get_full_name [get_property $path endpoint]]]
  puts $lines $line
  puts $line
  with_output_to_variable report {
    report_checks -path_delay max {*}$picks -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
  }
  puts $details "=== $session $name\n$report"
}
close $lines
close $details
file rename -force [file rootname $out].rpt.tmp [file rootname $out].rpt
file rename -force $out.tmp $out
