# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk tck}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk tck}]

# MODE
# MBIST runs in mission mode, with the controller and collars on clk.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {s_axis_tready apb_prdata[*] apb_pready apb_pslverr irq tdo scan_out[*]}]
set_load 15 [get_ports {dci_data[*] dci_valid}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The register files have a typical view only, so they carry twice the cell derate where the
# partitions are read flat. Through the partitions' own views they are not seen at this level.
set typical_only [get_lib_cells -quiet */fakeregfile_*]
if {[llength $typical_only]} {
    set_timing_derate -early -cell_delay 0.90 $typical_only
    set_timing_derate -late -cell_delay 1.10 $typical_only
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# SOFT BITS
set outside [at_mean_arrival clk]
set soft_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*]}]
set_input_delay {*}$outside -max 450 $soft_in
set_input_delay {*}$outside -min 0 $soft_in
set_output_delay {*}$outside -max 450 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# DCI
set dci_out [get_ports {dci_data[*] dci_valid}]
set_output_delay {*}$outside -max 500 $dci_out
set_output_delay {*}$outside -min 0 $dci_out
set_input_delay {*}$outside -max 500 [get_ports dci_ready]
set_input_delay {*}$outside -min 0 [get_ports dci_ready]

# SCAN
# Chains shift only at the test clock. In this mode the scan ports get the partitions' scan budgets, so
# that no path is left open. Chains leave through lockup latches that open on the falling edge, so
# scan_out keeps the smaller budget.
set_input_delay {*}$outside -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 200 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# APB
set outside [at_mean_arrival pclk]
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$outside -max 4500 $apb_in
set_input_delay {*}$outside -min 0 $apb_in
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_output_delay {*}$outside -max 4500 $apb_out
set_output_delay {*}$outside -min 0 $apb_out

# TAP
# tdo is launched on the falling edge of tck and sampled by the board on the next rising edge.
set outside [at_mean_arrival tck]
set_input_delay {*}$outside -max 9000 [get_ports {tms tdi}]
set_input_delay {*}$outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$outside -max 9000 [get_ports tdo]
set_output_delay {*}$outside -min 0 [get_ports tdo]

# CROSSINGS
# APB accesses reach clk by a request and acknowledge handshake with the data held stable, so only
# the wire and cell delay of each crossing is bounded, and hold does not apply.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# MBIST commands and status cross between tck and clk the same way.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# RESETS
# The three resets assert asynchronously and are released through two-flop synchronizers in their
# own domains. rst_n also pulls s_axis_tready and dci_valid low through a gate, so that both fall
# without a clock edge. Every path from a reset pin, to the synchronizers and to those two outputs, is
# bounded by its wire and cell delay rather than timed against a clock, and hold does not apply to it.
# The pins have no budget, so their delay counts from the clock's source, not from the registers' mean
# arrival, which the bound would otherwise take in as part of the path.
set resets [get_ports {rst_n presetn trst_n}]
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_input_delay -clock tck 0 [get_ports trst_n]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
