# Setup margin at SS of the partition's four-cycle path from the candidate buffers to the branch
# metric registers, which passes the sensor keep-out's corner (doc/spec.rst, Partition floorplan):
# buffer read to the crossbar's registers, and through the crossbar to the branch metric. Reads the
# routed database, its final constraints and SPEF in BUFFER_PATHS_RESULTS. A report, not a check.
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
if {[llength $macros] != 4 || [llength $crossbar] == 0 || [llength $metric] == 0} {
    puts "FAIL buffer-paths: [llength $macros] buffer macros, [llength $crossbar] crossbar cells, [llength $metric] branch metric inputs"
    exit 1
}
puts "buffer-paths: buffer read to any register"
report_checks -path_delay max -from $macros -format end -group_path_count 3
puts "buffer-paths: through the crossbar to the branch metric"
report_checks -path_delay max -through [get_pins -of_objects $crossbar] -to $metric -format end -group_path_count 3
