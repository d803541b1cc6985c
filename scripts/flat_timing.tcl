# Flat timing of the top with its eight partitions in one mode (FLAT_MODE) at one corner
# (FLAT_CORNER, slow or fast), one session each. Each partition copy takes the partition's SPEF
# under its own path. Without SPEFs the nets carry pin loads alone.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set corner $::env(FLAT_CORNER)
set code [dict get {slow SS fast FF typical TT} $corner]
foreach vt {RVT LVT SLVT} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${family}_${vt}_${code}_nldm_$date.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# NETLISTS
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design pdcch_top
set parts {}
foreach cell [get_cells u_part*] {
    if {[get_property $cell ref_name] eq "pdcch_part"} {
        lappend parts [get_full_name $cell]
    }
}
puts "flat_timing: [llength $parts] partitions, [llength [get_cells -hierarchical *]] instances"

# PARASITICS
set parasitics "none (pin loads only)"
if {[info exists ::env(FLAT_TOP_SPEF)] && $::env(FLAT_TOP_SPEF) ne ""} {
    read_spef $::env(FLAT_TOP_SPEF)
    set parasitics "top SPEF"
}
if {[info exists ::env(FLAT_PART_SPEF)] && $::env(FLAT_PART_SPEF) ne ""} {
    foreach part $parts {
        read_spef -path $part $::env(FLAT_PART_SPEF)
    }
    append parasitics ", partition SPEF on [llength $parts] copies"
}

# CONSTRAINTS
# The tree is built in both netlists, so clocks are propagated and port budgets count from the
# registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
puts "flat_timing: mode $::env(FLAT_MODE), corner $corner, parasitics $parasitics"
if {$parasitics ne "none (pin loads only)"} {
    report_parasitic_annotation
}

# RESULTS
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts [format "flat_timing: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    $::env(FLAT_MODE) $corner $setup_wns $setup_tns $hold_wns $hold_tns]
set verdict [expr {$setup_wns >= 0 && $hold_wns >= 0 ? "PASS" : "FAIL"}]
puts "$verdict flat-timing $::env(FLAT_MODE) $corner: setup WNS [format %.1f $setup_wns] ps, hold WNS [format %.1f $hold_wns] ps"
if {$verdict eq "FAIL"} {
    exit 1
}
