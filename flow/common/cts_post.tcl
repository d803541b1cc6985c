# HARDENED BLOCKS
# A block's registers are clocked at its clock pin's arrival plus the tree inside it, which its view
# gives as max_clock_tree_path over the pin's slew. The tree builder balanced the pins without it, and the
# blocks' registers came up to 30 ps after the mean of the top's. Each block's clock pin goes onto its
# tree buffer's output or onto the net that feeds that buffer, whichever brings its registers nearer the
# top's mean at the slow corner; a buffer left with no load is removed.
proc tree_path_latency {lib_file slew} {
    set handle [open $lib_file]
    set text [read $handle]
    close $handle
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
        error "cts: no max_clock_tree_path in $lib_file"
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
    if {![regexp $pattern $text -> index]} { error "cts: no table $template in $lib_file" }
    set index [split $index ,]
    set values [split $values ,]
    for {set i 1} {$i < [llength $index]} {incr i} {
        if {$slew <= [lindex $index $i] || $i == [llength $index] - 1} {
            lassign [lrange $index [expr {$i - 1}] $i] x0 x1
            lassign [lrange $values [expr {$i - 1}] $i] y0 y1
            return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        }
    }
}
if {[info exists ::env(CTS_BLOCK_BALANCE)]} {
    set block [ord::get_db_block]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock clk -clock_pins] {
        set master [get_property [get_property [get_property $pin instance] liberty_cell] name]
        if {[string match fakeregfile* $master] || $master eq "pdcch_part"} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    set mean [expr {$sum / $count}]
    set lib_file $::env(CTS_BLOCK_BALANCE)
    set moved {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "pdcch_part"} continue
        set iterm [$inst findITerm clk]
        set net [$iterm getNet]
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
        if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
        set buffer [$driver getInst]
        set pin [get_pins [$inst getName]/clk]
        set input [get_pins [$buffer getName]/A]
        set here [expr {[get_property $pin arrival_max_rise] + [tree_path_latency $lib_file [get_property $pin slew_max_rise]]}]
        set above [expr {[get_property $input arrival_max_rise] + [tree_path_latency $lib_file [get_property $input slew_max_rise]]}]
        puts [format "cts: %s/clk registers at %.1f ps on %s, %.1f ps one stage up; top's mean %.1f ps" \
            [$inst getName] $here [$buffer getName] $above $mean]
        if {abs($above - $mean) < abs($here - $mean)} { lappend moved [list $iterm $net $buffer] }
    }
    foreach entry $moved {
        lassign $entry iterm net buffer
        set feed [[$buffer findITerm A] getNet]
        $iterm disconnect
        $iterm connect $feed
        puts "cts: [[$iterm getInst] getName]/clk moved from [$buffer getName] onto [$feed getName]"
        if {[llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
        }
    }
}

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
# A port's clock gate hangs on its macro's buffer, beside the pin it drives, at the drive of
# CTS_MACRO_GATE. Fed straight from the net above the leaf, the gates' clock pins (6 fF each, two a
# macro) slowed the leaves under that net and spread the registers' arrivals to 30 ps.
set macro_loads [dict create]
foreach pin $::detached_clock_pins {
    lassign $pin inst_name pin_name
    dict lappend macro_loads $inst_name [list $pin_name ""]
}
foreach entry $::detached_gates {
    lassign $entry gate_name inst_name pin_name
    dict lappend macro_loads $inst_name [list $pin_name $gate_name]
}
if {[dict size $macro_loads]} { set buffer_master [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)] }
if {[llength $::detached_gates]} { set gate_master [[ord::get_db] findMaster $::env(CTS_MACRO_GATE)] }
set index 0
dict for {inst_name loads} $macro_loads {
    set inst [$block findInst $inst_name]
    set box [[$inst findITerm [lindex $loads 0 0]] getBBox]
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
    set side [expr {[$inst getOrient] eq "MY" ? [[$inst getBBox] xMax] + 500 : [[$inst getBBox] xMin] - 1500}]
    foreach load $loads {
        lassign $load pin_name gate_name
        if {$gate_name eq ""} {
            [$inst findITerm $pin_name] connect $net
            continue
        }
        set gate [$block findInst $gate_name]
        $gate swapMaster $gate_master
        [$gate findITerm CLK] connect $net
        $gate setLocation $side [[[$inst findITerm $pin_name] getBBox] yMin]
        $gate setPlacementStatus PLACED
    }
    $buffer setLocation $side $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s (%s) on a buffer fed beside %s" $inst_name [join $loads] [[lindex $best 1] getName]]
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
