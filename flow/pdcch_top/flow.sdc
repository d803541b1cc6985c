source $::env(CONSTRAINTS_DIR)/func.sdc

# TEST PINS
# The flow leaves test_mode and scan_en free, so that scan_en gets a buffer tree and the shift paths get
# hold repair. Sign-off holds both pins by case analysis in each mode, so neither has a setup path to
# meet at the mission clock here.
unset_case_analysis [get_ports {test_mode scan_en}]
set test_pins [get_ports {test_mode scan_en}]
set_input_delay {*}[at_mean_arrival clk] -max 400 $test_pins
set_input_delay {*}[at_mean_arrival clk] -min 0 $test_pins
set_false_path -setup -from $test_pins

# The partitions' scan data passes the top's ports only with scan_en high, which sign-off times in
# shift mode at 10 ns. Inputs then have 6 ns and keep their hold checks alone here. Outputs leave from
# latches that open on the falling edge and keep 4 ns outside, so they get only 1 ns in shift: they are
# timed at the mission clock, which asks more of them.
set_false_path -setup -from [get_ports {scan_in[*]}] -to [get_pins {u_part*/scan_in[*]}]
