# Power of one level from a simulated activity window, at the typical corner.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${family}_${vt}_TT_nldm_$date.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
if {[info exists ::env(POWER_BLOCK_LIB)] && $::env(POWER_BLOCK_LIB) ne ""} {
    read_liberty $::env(POWER_BLOCK_LIB)
}

read_db $::env(POWER_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# CONSTRAINTS AND PARASITICS
# A database with a clock tree is timed with propagated clocks.
set has_tree [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
if {$has_tree} {
    set ::clock_tree_built 1
}
read_sdc $::env(POWER_SDC)
if {$has_tree} {
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    puts "power: parasitics from $::env(POWER_SPEF)"
} else {
    estimate_parasitics -placement
    puts "power: parasitics estimated from placement"
}

# ACTIVITY
# Only the dumped window counts; before it the dump holds the start values alone.
read_vcd -scope $::env(POWER_SCOPE) -begin_time $::env(POWER_BEGIN_PS) -end_time $::env(POWER_END_PS) $::env(POWER_VCD)
report_activity_annotation

report_power
puts "power: clock tree [expr {$has_tree ? {propagated} : {ideal}}]"
