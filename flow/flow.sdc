source constraints/func.sdc

# test controls
# open in the flow only, at the core period, while sign-off holds them by case analysis and times shift at 10 ns
set test_io [at_mean_arrival core_clk]
set_input_delay {*}$test_io -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$test_io -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$test_io -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$test_io -min 0 [get_ports {scan_out[*]}]
# scan_en and test_mode are static within each mode, so they start at the clock edge and only their trees are timed
set_input_delay {*}$test_io -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$test_io -min 0 [get_ports {scan_en test_mode}]

# Sign-off holds test_mode by case analysis in each mode, so no path from it is timed there. Left
# timed here, its paths to the configuration copy took the last setup repair at global route and
# every Vt swap for setup (signoff-24), so the flow drops them while the clock gates' test enables
# still pass the clock.
set_false_path -from [get_ports test_mode]
