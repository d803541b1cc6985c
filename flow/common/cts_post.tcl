# MACRO CLOCKS
# Each register file gets a clock buffer of its own beside its clock pins, fed from the net above the
# nearest leaf of the register tree that no clock gate lies behind, so that it is clocked with the
# registers around it. Hung on a leaf directly, its 25 fF pins slowed that leaf by 100 ps.
proc clock_gated {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} { return 0 }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return 0 }
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]]} { return 1 }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    return 0
}
set block [ord::get_db_block]
set leaves {}
foreach net [$block getNets] {
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm; continue }
        if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF|DLL)} [[[$iterm getInst] getMaster] getName]]} { incr flops }
    }
    if {$driver eq "" || !$flops || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set feed [[[$driver getInst] findITerm A] getNet]
    if {$feed eq "NULL" || [clock_gated $net]} continue
    lappend leaves [list $feed [$driver getInst] {*}[[$driver getInst] getLocation]]
}
set macro_pins [dict create]
foreach pin $::detached_clock_pins {
    lassign $pin inst_name pin_name
    dict lappend macro_pins $inst_name $pin_name
}
if {[dict size $macro_pins]} { set buffer_master [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)] }
set index 0
dict for {inst_name pin_names} $macro_pins {
    set inst [$block findInst $inst_name]
    set box [[$inst findITerm [lindex $pin_names 0]] getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
        lassign $leaf feed leaf_buffer leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} { set best $leaf; set best_distance $distance }
    }
    if {$best eq ""} { error "cts: no register leaf for $inst_name" }
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [lindex $best 0]
    [$buffer findITerm Y] connect $net
    foreach pin_name $pin_names { [$inst findITerm $pin_name] connect $net }
    set side [expr {[$inst getOrient] eq "MY" ? [[$inst getBBox] xMax] + 500 : [[$inst getBBox] xMin] - 1500}]
    $buffer setLocation $side $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s (%s) on a buffer fed beside %s" $inst_name $pin_names [[lindex $best 1] getName]]
    incr index
}
global_connect

# CONSTRAINTS
# Port budgets follow the built tree, so the constraints are read again with the tree in place.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_timing_helper
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORTS
set ::report_stage 4_1_cts
source $::env(PROJECT_DIR)/flow/common/stage_report.tcl
report_clock_latency > $::env(REPORTS_DIR)/4_1_cts.clock.txt
report_clock_skew >> $::env(REPORTS_DIR)/4_1_cts.clock.txt
report_clock_skew -hold >> $::env(REPORTS_DIR)/4_1_cts.clock.txt
puts [exec cat $::env(REPORTS_DIR)/4_1_cts.clock.txt]
