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
