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
if {$corner ne "slow"} { exit }

# KEEP-OUTS
# The thermal sensor's keep-out with its apron is the partition's hard obstruction on M1, and the top's
# own M1 obstructions are the sensor corridors. The abstract obstructs every layer over the whole die,
# so M1 to M4 get the die less each of them: at the top, each placed copy's keep-out, then the
# corridors.
set block [ord::get_db_block]
set own_boxes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M1"} continue
    lappend own_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set keep_outs {}
if {[info exists ::env(VIEW_BLOCK_VIEWS)]} {
    set file [open $::env(VIEW_BLOCK_VIEWS)/pdcch_part.keepout]
    set part_boxes [lmap line [split [string trim [read $file]] \n] {
        lmap value $line { ord::microns_to_dbu $value } }]
    close $file
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "pdcch_part"} continue
        set bbox [$inst getBBox]
        set width [expr {[$bbox xMax] - [$bbox xMin]}]
        set height [expr {[$bbox yMax] - [$bbox yMin]}]
        foreach part_box $part_boxes {
            lassign $part_box x1 y1 x2 y2
            switch [$inst getOrient] {
                R0   { set box [list $x1 $y1 $x2 $y2] }
                MX   { set box [list $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]] }
                MY   { set box [list [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2] }
                R180 { set box [list [expr {$width - $x2}] [expr {$height - $y2}] [expr {$width - $x1}] [expr {$height - $y1}]] }
                default { error "views: [$inst getName] has orientation [$inst getOrient]" }
            }
            lassign $box x1 y1 x2 y2
            lappend keep_outs [list [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1}] \
                                    [expr {[$bbox xMin] + $x2}] [expr {[$bbox yMin] + $y2}]]
        }
    }
}
lappend keep_outs {*}$own_boxes
set file [open $::env(VIEW_OUT)/$level.keepout w]
foreach box $keep_outs { puts $file [lmap value $box { ord::dbu_to_microns $value }] }
close $file

proc subtract {rects box} {
    lassign $box bx1 by1 bx2 by2
    set result {}
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        if {$bx1 >= $x2 || $bx2 <= $x1 || $by1 >= $y2 || $by2 <= $y1} { lappend result $rect; continue }
        if {$by1 > $y1} { lappend result [list $x1 $y1 $x2 $by1] }
        if {$by2 < $y2} { lappend result [list $x1 $by2 $x2 $y2] }
        set top [expr {min($by2, $y2)}]
        set bottom [expr {max($by1, $y1)}]
        if {$bx1 > $x1} { lappend result [list $x1 $bottom $bx1 $top] }
        if {$bx2 < $x2} { lappend result [list $bx2 $bottom $x2 $top] }
    }
    return $result
}
set die [$block getDieArea]
set open_rects [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
foreach box $keep_outs { set open_rects [subtract $open_rects $box] }

set lef $::env(VIEW_OUT)/$level.lef
write_abstract_lef -bloat_occupied_layers $lef
set file [open $lef]
set lines [split [read $file] \n]
close $file
set output {}
set carve 0
set in_obs 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
    if {$in_obs && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
        set carve [expr {$layer in {M1 M2 M3 M4}}]
        lappend output $line
        if {$carve} {
            foreach rect $open_rects {
                lappend output "     RECT  [join [lmap value $rect { ord::dbu_to_microns $value }]] ;"
            }
        }
        continue
    }
    if {$carve && [regexp {^\s*RECT } $line]} continue
    if {[regexp {^\s*END\s*$} $line]} { set in_obs 0; set carve 0 }
    lappend output $line
}
set file [open $lef w]
puts -nonewline $file [join $output \n]
close $file
puts "views: [llength $keep_outs] keep-outs left free on M1 to M4 of $lef"
