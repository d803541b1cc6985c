# Checks a placed level for CI. Run by the router with, in the environment: CHECK_DEF (the placed DEF),
# CHECK_LEVEL, PROJECT_DIR, and either CHECK_MODE with CHECK_SDC (constraints of one mode) or
# CHECK_LAYOUT=1 (macros and supplies). Exits 1 on any miss.

set level $::env(CHECK_LEVEL)
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set failures 0
proc pass {what} { puts "PASS $what" }
proc fail {what} { global failures; incr failures; puts "FAIL $what" }
proc check {condition what} { if {[uplevel 1 [list expr $condition]]} { pass $what } else { fail $what } }
proc first {items} { return [lrange $items 0 4][expr {[llength $items] > 5 ? " ..." : ""}] }

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
if {[info exists ::env(CHECK_PART_LEF)]} { read_lef $::env(CHECK_PART_LEF) }

if {[info exists ::env(CHECK_MODE)]} {
    set lib_dir $platform/lib/NLDM
    foreach vt {RVT LVT SLVT} {
        foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_$date.lib.gz
        }
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    }
    read_liberty $lib_dir/fakeregfile_64x64.lib
    read_liberty $lib_dir/fakeregfile_128x64.lib
    if {[info exists ::env(CHECK_PART_LIB)]} { read_liberty $::env(CHECK_PART_LIB) }
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# CONSTRAINTS
# Every get_* in the SDC must find something, so the file is read under tee and its warnings of
# unmatched names fail the check. Every endpoint must then be timed in this mode.
if {[info exists ::env(CHECK_MODE)]} {
    set mode $::env(CHECK_MODE)
    set sdc $::env(CHECK_SDC)
    tee -variable sdc_log [list read_sdc $sdc]
    set unmatched [regexp -all -inline -line {^.*(?:not found|match(?:es)? nothing).*$} $sdc_log]
    check {[llength $unmatched] == 0} "$mode: every name in [file tail $sdc] matches[expr {[llength $unmatched] ? ": [first $unmatched]" : ""}]"

    # The spare flops have their clock tied low (doc/spec.rst, Spare cells), so check_setup lists
    # their clock pins as unclocked. That warning passes only when every pin that it lists is a
    # spare's; any other warning, or any other unclocked pin, fails.
    tee -variable setup_log {check_setup -verbose}
    set warnings {}
    set spare_pins 0
    set lines [split $setup_log \n]
    for {set i 0} {$i < [llength $lines]} {incr i} {
        set line [lindex $lines $i]
        if {![regexp {^\s*Warning|^\[WARNING} $line]} continue
        if {[regexp {unclocked register/latch pins} $line]} {
            set pins {}
            while {[regexp {^\s+(\S+)$} [lindex $lines [expr {$i + 1}]] -> pin]} {
                lappend pins $pin
                incr i
            }
            set others [lsearch -all -inline -not -glob $pins spare_*]
            if {[llength $pins] > 0 && [llength $others] == 0} {
                set spare_pins [llength $pins]
                continue
            }
        }
        lappend warnings $line
    }
    check {[llength $warnings] == 0} "$mode: check_setup clean, no unconstrained endpoint[expr {[llength $warnings] ? ": [first $warnings]" : ""}]"
    if {$spare_pins > 0} { puts "check_placed: $mode: $spare_pins unclocked pins, all of spare flops, let through" }
}

# MACROS
# Inside the core, on the manufacturing grid with their M4 pins centred on M4 tracks, apart from each other, and in
# the orientations that keep their M4 pins horizontal.
if {[info exists ::env(CHECK_LAYOUT)]} {
    set tech [ord::get_db_tech]
    set grid [expr {[$tech getManufacturingGrid] > 0 ? [$tech getManufacturingGrid] : 1}]
    set core [$block getCoreArea]
    lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] track_origin track_count track_step
    set allowed [dict get {pdcch_part {R0 MY} pdcch_top {R0 MX}} $level]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    set outside {}
    set off_grid {}
    set orient {}
    set unplaced {}
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isPlaced]} { lappend unplaced $name }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend outside $name
        }
        set off_track 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin [$iterm getBBox]
            if {(([$pin yMin] + [$pin yMax]) / 2 - $track_origin) % $track_step} { incr off_track }
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid || $off_track} {
            lappend off_grid "$name@[ord::dbu_to_microns [$box xMin]],[ord::dbu_to_microns [$box yMin]]"
        }
        if {[$inst getOrient] ni $allowed} { lappend orient "$name:[$inst getOrient]" }
    }
    set overlaps {}
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend overlaps "[[lindex $macros $i] getName]/[[lindex $macros $j] getName]"
            }
        }
    }
    check {[llength $macros] > 0 && [llength $unplaced] == 0} "[llength $macros] macros placed[expr {[llength $unplaced] ? ": unplaced [first $unplaced]" : ""}]"
    check {[llength $outside] == 0} "macros inside the core[expr {[llength $outside] ? ": [first $outside]" : ""}]"
    check {[llength $off_grid] == 0} "macros on the manufacturing grid, pins on M4 tracks[expr {[llength $off_grid] ? ": [first $off_grid]" : ""}]"
    check {[llength $overlaps] == 0} "macros apart[expr {[llength $overlaps] ? ": [first $overlaps]" : ""}]"
    check {[llength $orient] == 0} "macro orientations $allowed[expr {[llength $orient] ? ": [first $orient]" : ""}]"

    # SUPPLIES
    # Every supply pin of every cell and macro sits on a supply net of its kind, and each supply net's
    # shapes and pins form one grid.
    set loose {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind || ![$net isSpecial]} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    check {[llength $loose] == 0} "every supply pin connected[expr {[llength $loose] ? " ([llength $loose]: [first $loose])" : ""}]"
    foreach net {VDD VSS} {
        set ok [expr {![catch {check_power_grid -net $net} message]}]
        check {$ok} "check_power_grid $net[expr {$ok ? "" : ": $message"}]"
    }
}

if {$failures} {
    puts "check_placed: $failures failed"
    exit 1
}
puts "check_placed: all passed"
