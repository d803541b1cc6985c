# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# MODE
# Capture: test mode bypasses the reset synchronizers and the flops take functional data.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The register files have a typical view only, so they carry twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# PORT BUDGETS
# Every input and output is registered at the port, so the inside needs little more than a port buffer
# and a flop. 400 ps of the cycle is left to the top's flop and the spine wire on each side.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget 400

# SOFT BITS
set soft_bits [get_ports {sb_valid sb_first sb_data[*] sb_abort}]
set_input_delay {*}$outside -max $budget $soft_bits
set_input_delay {*}$outside -min 0 $soft_bits

# DESCRIPTORS AND RELEASES
set descriptors [get_ports {ds_valid ds_data[*]}]
set_input_delay {*}$outside -max $budget $descriptors
set_input_delay {*}$outside -min 0 $descriptors
set releases [get_ports {ds_engine_release[*] ds_half_release[*]}]
set_output_delay {*}$outside -max $budget $releases
set_output_delay {*}$outside -min 0 $releases

# RESULT CHAIN
set results_in [get_ports {res_in_valid res_in_data[*] res_out_ready}]
set_input_delay {*}$outside -max $budget $results_in
set_input_delay {*}$outside -min 0 $results_in
set results_out [get_ports {res_in_ready res_out_valid res_out_data[*]}]
set_output_delay {*}$outside -max $budget $results_out
set_output_delay {*}$outside -min 0 $results_out

# CONFIGURATION AND RESET
set config [get_ports {cfg_valid cfg_addr[*] cfg_data[*] rst_n}]
set_input_delay {*}$outside -max $budget $config
set_input_delay {*}$outside -min 0 $config

# MBIST
set bist_in [get_ports {bist_en bist_valid bist_write bist_down bist_inv bist_index[*] bist_bg[*] bist_clear}]
set_input_delay {*}$outside -max $budget $bist_in
set_input_delay {*}$outside -min 0 $bist_in
set bist_out [get_ports {bist_fail bist_fail_macro[*] bist_fail_addr[*]}]
set_output_delay {*}$outside -max $budget $bist_out
set_output_delay {*}$outside -min 0 $bist_out

# SCAN
# Each chain leaves through a lockup latch that opens on the falling edge, so scan_out changes half a
# cycle after the other outputs and keeps a smaller budget outside.
set_input_delay {*}$outside -max $budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 200 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
