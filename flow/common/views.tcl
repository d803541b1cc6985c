# Timing view of a level (VIEW_LEVEL) for one corner (VIEW_CORNER), and its abstract LEF. Each corner runs
# in a session of its own: with several loaded, every view takes the slow clock-to-output. VIEW_PARASITICS
# is placement (an early view) or the routed level's SPEF, whose clock tree is then propagated.

set corner $::env(VIEW_CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set code [dict get {slow SS fast FF typical TT} $corner]
foreach vt {RVT LVT SLVT} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${family}_${vt}_${code}_nldm_$date.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
if {[info exists ::env(VIEW_BLOCK_VIEWS)]} {
    read_liberty $::env(VIEW_BLOCK_VIEWS)/pdcch_part_$corner.lib
}

read_db $::env(VIEW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(VIEW_PARASITICS) ne "placement"} {
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(VIEW_PARASITICS)
} else {
    read_sdc $::env(VIEW_SDC)
    estimate_parasitics -placement
}

# The driver of the level's clock pin sits outside it, so the view starts at that pin.
set level $::env(VIEW_LEVEL)
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner $::env(VIEW_OUT)/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/$level.lef
}
