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
# shift mode at 10 ns. Inputs then have 6 ns and keep their hold checks alone here.
set_false_path -setup -from [get_ports {scan_in[*]}] -to [get_pins {u_part*/scan_in[*]}]

# Timed flat with the partitions' registers, the mean arrival that the port budgets count from lies
# about 16 ps earlier at the fast corner than the top's own, which left scan_in[2] 0.2 ps short of hold
# in the flat timing of the first 1.4 layout. The scan inputs keep 20 ps more hold here; the top's
# other inputs had 19 ps or more to spare there.
set_input_delay {*}[at_mean_arrival clk] -min -20 [get_ports {scan_in[*]}]

# The partitions' scan outputs leave from latches that open on the falling edge, and the tester keeps
# 4 ns of the shift cycle, so 1 ns is left to cross the die. A delay of -500 ps gives them that window
# at the mission clock, so that repair buffers them to their shift requirement and no further.
set part_scan_out {}
for {set bit 8} {$bit < 104} {incr bit} { lappend part_scan_out "scan_out\[$bit\]" }
set_output_delay {*}[at_mean_arrival clk] -max -500 [get_ports $part_scan_out]
