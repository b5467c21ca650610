# laypnr settings of the top's layout stages, which flow/top/settings.tcl
# applies to the design after each stage reads it.

# Nets into and over the slices are not buffered against crosstalk, which no
# sign-off limit asks for. Left on, the repair after global routing buffered
# 30,160 nets for "sharper edges" (RSZ-9972) and overflowed the bands.
set_signoff_parts -noise_cures 0

# Routing estimate of detailed placement. laypnr routes a copy of the placed
# design without timing and keeps nothing of it.
proc routing_estimate_fails {report_file} {
  return [expr {![check_routability -report_file $report_file]}]
}

# Hold repair at the clock tree stage pads only the ends that miss its
# margin, as in the ECO rounds (top_eco_hook.tcl).
set hold_repair_options {-hold_missed_only}
