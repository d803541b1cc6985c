# Setup margin at SS of the partition's known-risk paths. The four-cycle path from the candidate
# buffers to the branch metric registers passes the sensor keep-out's corner (doc/spec.rst, Partition
# floorplan): buffer read to the crossbar's registers, and through the crossbar to the branch metric.
# The ACS recursion closes on the path metrics in one cycle, and the traceback takes a bit of the
# survivor read into its state in the cycle of the read, whose launch follows the read port's clock
# gate. The gates' enables close on the gates' clock pins. Reads the routed database, its final
# constraints and SPEF in BUFFER_PATHS_RESULTS. A report, not a check.
source [file join [file dirname [info script]] handoff_libs.tcl]
foreach lib [platform_liberty $::env(PLATFORM_DIR) SS] { read_liberty $lib }
set results $::env(BUFFER_PATHS_RESULTS)
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $results/6_final.sdc
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef
set macros [get_cells -hierarchical *u_buffer.u_macro]
set crossbar [get_cells -hierarchical *u_crossbar*]
set metric [get_pins -hierarchical *u_branch_metric*/D]
set survivors [get_cells -hierarchical *u_surv_ram.u_macro]
set path_metric_clocks [get_pins -hierarchical *u_acs_array.path_metric*/CLK]
set path_metric_inputs [get_pins -hierarchical *u_acs_array.path_metric*/D]
set traceback_state [get_pins -hierarchical *u_traceback.state*/D]
set gate_enables [get_pins -hierarchical {*u_read_gate.u_icg/ENA *u_write_gate.u_icg/ENA}]
if {[llength $macros] != 4 || [llength $crossbar] == 0 || [llength $metric] == 0} {
    puts "FAIL buffer-paths: [llength $macros] buffer macros, [llength $crossbar] crossbar cells, [llength $metric] branch metric inputs"
    exit 1
}
if {[llength $survivors] != 4 || [llength $path_metric_inputs] == 0 || [llength $traceback_state] == 0} {
    puts "FAIL buffer-paths: [llength $survivors] survivor macros, [llength $path_metric_inputs] path metric inputs, [llength $traceback_state] traceback state inputs"
    exit 1
}
puts "buffer-paths: buffer read to any register"
report_checks -path_delay max -from $macros -format end -group_path_count 3
puts "buffer-paths: through the crossbar to the branch metric"
report_checks -path_delay max -through [get_pins -of_objects $crossbar] -to $metric -format end -group_path_count 3
puts "buffer-paths: ACS recursion, path metric to path metric"
report_checks -path_delay max -from $path_metric_clocks -to $path_metric_inputs -format end -group_path_count 3
puts "buffer-paths: survivor read to the traceback state"
report_checks -path_delay max -from $survivors -to $traceback_state -format end -group_path_count 3
puts "buffer-paths: register file port gate enables ([llength $gate_enables] gates)"
if {[llength $gate_enables]} {
    report_checks -path_delay max -to $gate_enables -format end -group_path_count 3
}
