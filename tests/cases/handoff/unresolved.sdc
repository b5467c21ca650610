# A hand-off SDC that still leans on the working constraints, and names a
# port that the slice doesn't have.
set clock_period 1111
source constraints/clock.sdc
set_input_delay 100 -clock clk [get_ports cfg_old_mode]
