# Setup margin at SS of the partition's four-cycle path from the candidate buffers to the branch
# metric registers, which passes the sensor keep-out's corner (doc/spec.rst, Partition floorplan):
# buffer read to the crossbar's registers, and through the crossbar to the branch metric. Reads the
# routed database, its final constraints and SPEF in BUFFER_PATHS_RESULTS. A report, not a check.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_$date.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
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
