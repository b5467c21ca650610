# Slice port budgets. The top's wires and merges own 60% of the period, so
# every functional port gets 667 ps outside the slice in both modes. The mode
# files add the scan ports.

set outside [at_mean_arrival clk]
set slice_budget 667

# Hold budgets, from what the top presents at the fast corner (Tracker
# slice ports, Port budgets). No functional input arrives before 29.7 ps,
# so 25 ps is kept. The top samples some data outputs 7.7 ps and a status
# output 14.6 ps later than a minimum of 0 assumes, so those budgets are
# 5 ps below that.
set input_hold_budget 25
set output_hold_budget -13
set status_hold_budget -20

# fabric side, north edge
set fabric_inputs [get_ports {dat_in_* rsp_in_* snp_in_* pcrd_in_* credit_in_*}]
set fabric_outputs [get_ports {req_out_* rsp_out_* pcrd_out_* credit_out_*}]
set_input_delay {*}$outside -max $slice_budget $fabric_inputs
set_input_delay {*}$outside -min $input_hold_budget $fabric_inputs
set_output_delay {*}$outside -max $slice_budget $fabric_outputs
set_output_delay {*}$outside -min $output_hold_budget $fabric_outputs

# cluster side, south edge
set cluster_inputs [get_ports {req_in_* delivered_in_*}]
set cluster_outputs [get_ports {ret_out_* snp_out_*}]
set_input_delay {*}$outside -max $slice_budget $cluster_inputs
set_input_delay {*}$outside -min $input_hold_budget $cluster_inputs
set_output_delay {*}$outside -max $slice_budget $cluster_outputs
set_output_delay {*}$outside -min $output_hold_budget $cluster_outputs

# configuration, status and the top's registered reset
set control_inputs [get_ports {cfg_* rst_n}]
set status_outputs [get_ports {stat_*}]
set_input_delay {*}$outside -max $slice_budget $control_inputs
set_input_delay {*}$outside -min $input_hold_budget $control_inputs
set_output_delay {*}$outside -max $slice_budget $status_outputs
set_output_delay {*}$outside -min $status_hold_budget $status_outputs
