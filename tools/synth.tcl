# gatesyn script: gatesyn tools/synth.tcl, with its settings in the environment (tools/tools.mk)

set top $::env(SYNTH_TOP)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set out $::env(SYNTH_NETLIST)

# LIBRARIES
# The first library sets the time unit, so the cells come before the register files (in ns).
# RVT comes first and gives the flops; LVT and SLVT are there for late paths.
foreach vt {RVT LVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_2*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib [split [string trim [expr {[info exists ::env(SYNTH_MACRO_LIBS)] ? $::env(SYNTH_MACRO_LIBS) : ""}]]] {
    if {$lib ne ""} { read_liberty $lib }
}
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

# DONT USE
# The platform's weak and odd-size cells stay out. Scan flops are put in after the floorplan, and
# DFFHQx4 and DFFLQx4 have no scan twin with the same output, so the flops come out as DFFHQN.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}

# REGISTERS
# Registers keep their names and polarity, and constant or equal ones stay, so that the sign-off
# check of the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(SYNTH_THREADS)

# SOURCES
read_rtl -top $top {*}$::env(SYNTH_FILES)
foreach box [split [string trim [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]]] {
    if {$box ne ""} { read_rtl -blackbox $box }
}
link_design $top

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates and their wrappers are instantiated by hand and stay as written.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

synthesize -effort medium
report_results
report_cell_usage -flat > $out.cells.txt
report_design_area > $out.area.txt
report_checks -path_count 20 -group_path_count 20 > $out.paths.txt
write_netlist $out

# THRESHOLDS
# SLVT must stay under a quarter of the cells.
set counts [dict create R 0 L 0 SL 0]
set usage [open $out.cells.txt]
foreach line [split [read $usage] \n] {
    if {[regexp {^\s*(\d+)\s+[\d.]+\s+\S+_ASAP7_75t_(R|L|SL)$} $line -> count vt]} { dict incr counts $vt $count }
}
close $usage
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
puts [format "thresholds: RVT %d, LVT %d, SLVT %d of %d cells (SLVT %.1f%%)" \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] $total [expr {100.0 * [dict get $counts SL] / ($total + 1e-9)}]]
