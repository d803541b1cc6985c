# Figures of a stage: setup at the slow corner, hold at the fast one, area, and the worst paths with
# their logic levels. The hook that sources this sets ::report_stage; parasitics must be estimated.

set stage $::report_stage
set out [open $::env(REPORTS_DIR)/$stage.figures.txt w]

proc corner_slack {corner delay} {
    set worst 1e30
    foreach end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] {
        set worst [expr {min($worst, [$end slack] * 1e12)}]
    }
    set total 0.0
    set count 0
    foreach end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
                     -endpoint_path_count 1 -slack_max 0] {
        set slack [expr {[$end slack] * 1e12}]
        set total [expr {$total + $slack}]
        incr count
    }
    return [list $worst $total $count]
}

# SLACK
lassign [corner_slack slow max] setup_wns setup_tns setup_count
lassign [corner_slack fast min] hold_wns hold_tns hold_count
puts $out [format "%s setup_wns_ps %.1f setup_tns_ps %.1f setup_failing %d" $stage $setup_wns $setup_tns $setup_count]
puts $out [format "%s hold_wns_ps %.1f hold_tns_ps %.1f hold_failing %d" $stage $hold_wns $hold_tns $hold_count]

# AREA
# Cells as sign-off counts them: no taps, fill or decaps, and no macros.
set cell_area 0.0
set cells 0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
}
puts $out [format "%s cells %d cell_area_um2 %.1f" $stage $cells $cell_area]
tee -variable area_line {report_design_area}
puts $out "$stage [string trim $area_line]"

# WORST PATHS
# Levels are the cells between the launching and the capturing register or port.
puts $out "worst setup paths at the slow corner (slack ps, levels, endpoint, startpoint)"
foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 10 -sort_by_slack] {
    set pins [[$end path] pins]
    set start [get_property $end startpoint]
    set last [lsearch -exact $pins $start]
    if {$last >= 0} { set pins [lrange $pins 0 $last] }
    set cells {}
    foreach pin $pins {
        if {![sta::Pin_is_top_level_port $pin]} { lappend cells [get_full_name [sta::Pin_instance $pin]] }
    }
    set levels [expr {[llength [lsort -unique $cells]] - ![sta::Pin_is_top_level_port $start] - ![sta::Pin_is_top_level_port [$end pin]]}]
    puts $out [format "  %8.1f %3d  %s  <-  %s" [expr {[$end slack] * 1e12}] $levels [get_full_name [$end pin]] [get_full_name $start]]
}
close $out

report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
    > $::env(REPORTS_DIR)/$stage.setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    > $::env(REPORTS_DIR)/$stage.hold_paths.txt
puts [exec cat $::env(REPORTS_DIR)/$stage.figures.txt]
