# Engine port budgets, against the mean clock arrival at the registers. The
# mode files give each interface its budget.

set outside [at_mean_arrival clk]

proc port_budget {pattern budget} {
  upvar outside outside
  set inputs [get_ports -filter "direction == input" $pattern]
  set outputs [get_ports -filter "direction == output" $pattern]
  set_input_delay {*}$outside -max $budget $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max $budget $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

# rst_n is asynchronous: it clears the first stages of both synchronizers
# and sets the second stage of the first at once. Its paths are bounded to
# one period from the pin instead of timed against the clock, and have no
# hold check.
set_max_delay $clock_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
