# Hold budgets of the top's ports as sign-off times them, for the stages that
# time the routed top on extracted parasitics (the ECO rounds and the final
# reports). Sourced after the constraints and the parasitics are read.

# The port budgets count from the register nearest the mean clock arrival
# (sign-off's helper in the SDC), midway between its early and late
# arrival. Which register that is turns on a few ps: the two timers' means
# lay 5.2 ps apart at the fast corner, and with both corners loaded this
# session takes the register nearest the mean at both. Registers there
# differ in how far their early and late arrivals lie apart (up to 47 ps at
# the fast corner), so the choice moved the inputs' hold slack by 7 ps. The
# hold checks here count from the register near the fast corner's mean that
# is hardest on them: the inputs' from the one whose early arrival comes
# first, the outputs' from the one whose late arrival comes last.
#
# An output's hold check counts from the register's late arrival in this
# timer and in the project's flat check, and from its early one in
# sign-off's timer. The later one is kept: a first version that counted
# from the early one, as sign-off does, passed sign-off but left 18 outputs
# 6 ps short in the flat check (run 020).
proc arrival_range {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "port_hold: no rising clock at [get_full_name $pin]"
  }
  list $early $late
}

# {mean {early late name pin} with the earliest early arrival, and with the
# latest late arrival} among the registers within window ps of the mean at
# the corner, counted as the helper counts them: no macro, and no cell that
# drives a clock.
proc port_references {corner window} {
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    lappend arrivals [list {*}[arrival_range $pin $corner] [get_full_name $pin] $pin]
  }
  if {![llength $arrivals]} {
    error "port_hold: no register on the clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { expr {([lindex $entry 0] + [lindex $entry 1]) / 2.0} }]] / [llength $arrivals]}]
  set near {}
  foreach entry $arrivals {
    if {abs(([lindex $entry 0] + [lindex $entry 1]) / 2.0 - $mean) <= $window} { lappend near $entry }
  }
  if {![llength $near]} {
    error "port_hold: no register within $window ps of the mean clock arrival $mean ps"
  }
  set near [lsort -index 2 $near]
  list $mean [lindex [lsort -real -index 0 $near] 0] [lindex [lsort -real -index 1 $near] end] [llength $near]
}

# registers that may stand for the mean clock arrival at the ports (ps)
set port_reference_window 10

proc constrain_port_hold {corner} {
  set window $::port_reference_window
  set budgeted {cl_* chi_* ahb_* scan_*}
  lassign [port_references $corner $window] mean first last candidates
  set inputs [get_ports -filter "direction == input" $budgeted]
  set outputs [get_ports -filter "direction == output" $budgeted]
  set_input_delay -clock clk -reference_pin [lindex $first 3] -min 0 $inputs
  set_output_delay -clock clk -reference_pin [lindex $last 3] -min 0 $outputs
  puts [format "port hold at %s, %d registers within %.1f ps of the mean %.1f ps; inputs from %s (early %.1f ps), outputs from %s (late %.1f ps)" \
    $corner $candidates $window $mean [lindex $first 2] [lindex $first 0] [lindex $last 2] [lindex $last 1]]
}
