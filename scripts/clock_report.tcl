# Insertion delay and skew of clk at one level, from a database with its clock tree. At the top, each
# partition's clock pin gets the tree inside it, as its timing view gives it (min_ and
# max_clock_tree_path).
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set code [dict get {slow SS fast FF typical TT} $::env(CLOCK_CORNER)]
foreach vt {RVT LVT SLVT} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${family}_${vt}_${code}_nldm_$date.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
set block_lib ""
if {[info exists ::env(CLOCK_BLOCK_LIB)] && $::env(CLOCK_BLOCK_LIB) ne ""} {
    set block_lib $::env(CLOCK_BLOCK_LIB)
    read_liberty $block_lib
}

read_db $::env(CLOCK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# CONSTRAINTS AND PARASITICS
set tree_cells [llength [get_cells -quiet clkbuf_*]]
if {$tree_cells > 0} {
    set ::clock_tree_built 1
}
read_sdc $::env(CLOCK_SDC)
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "SPEF $::env(CLOCK_SPEF)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
if {$tree_cells > 0} {
    set_propagated_clock [all_clocks]
    set clocks propagated
} else {
    set clocks "ideal (no clock tree in the database)"
}
puts "clock_report: $::env(CLOCK_LEVEL) [file tail $::env(CLOCK_DB)], $tree_cells tree buffers, clocks $clocks, parasitics $parasitics, corner $::env(CLOCK_CORNER)"

# TREE INSIDE A PARTITION
# The view's clock tree paths are tables over the slew at the clock pin; the value is read off by
# linear interpolation.
proc view_latency {lib_file kind slew} {
    set handle [open $lib_file]
    set text [read $handle]
    close $handle
    regexp {pin\("clk"\)(.*)} $text -> text
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\)\\s*.\\s*values\\(\"(\[^\"\]+)\"\\)" $text -> template values]} {
        return 0.0
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
        return [lindex $values 0]
    }
    set handle [open $lib_file]
    set header [read $handle]
    close $handle
    regexp "lu_table_template\\($template\\)\\s*.\\s*variable_1 : \\w+;\\s*index_1\\(\"(\[^\"\]+)\"\\)" $header -> index
    set index [split $index ,]
    for {set i 1} {$i < [llength $index]} {incr i} {
        if {$slew <= [lindex $index $i] || $i == [llength $index] - 1} {
            set x0 [lindex $index [expr {$i - 1}]]
            set x1 [lindex $index $i]
            set y0 [lindex $values [expr {$i - 1}]]
            set y1 [lindex $values $i]
            return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        }
    }
    return [lindex $values 0]
}

# LATENCY AT EVERY CLOCK PIN
# Late (max) and early (min) rising arrivals, derates as the SDC sets them.
proc summary {name late early} {
    if {[llength $late] == 0} {
        puts "clock_report: $name none"
        return
    }
    set late [lsort -real $late]
    set early [lsort -real $early]
    set sum 0.0
    foreach value $late {
        set sum [expr {$sum + $value}]
    }
    set mean [expr {$sum / [llength $late]}]
    puts [format "clock_report: %s pins %d latency early min %.1f, late mean %.1f, late max %.1f ps; skew: late spread %.1f ps, late max - early min %.1f ps" \
        $name [llength $late] [lindex $early 0] $mean [lindex $late end] \
        [expr {[lindex $late end] - [lindex $late 0]}] [expr {[lindex $late end] - [lindex $early 0]}]]
}

set flop_late {}
set flop_early {}
set macro_late {}
set macro_early {}
set block_late {}
set block_early {}
foreach pin [all_registers -clock clk -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set master [get_property [get_property [get_property $pin instance] liberty_cell] name]
    if {[string match fakeregfile* $master]} {
        lappend macro_late $late
        lappend macro_early $early
    } elseif {$master eq "pdcch_part"} {
        set slew [get_property $pin slew_max_rise]
        set inside_late [view_latency $block_lib max $slew]
        set inside_early [view_latency $block_lib min $slew]
        puts [format "clock_report: %s pin latency %.1f / %.1f ps (early / late), slew %.1f ps, inside %.1f / %.1f ps, total %.1f / %.1f ps" \
            [get_full_name $pin] $early $late $slew $inside_early $inside_late \
            [expr {$early + $inside_early}] [expr {$late + $inside_late}]]
        lappend block_late [expr {$late + $inside_late}]
        lappend block_early [expr {$early + $inside_early}]
    } else {
        lappend flop_late $late
        lappend flop_early $early
    }
}
summary flops $flop_late $flop_early
summary macros $macro_late $macro_early
summary partitions $block_late $block_early
summary all [concat $flop_late $macro_late $block_late] [concat $flop_early $macro_early $block_early]

# VERDICT
# Flops and the partitions' own registers must lie within CLOCK_WINDOW_PS of their mean late arrival,
# as the port budgets assume; macros are balanced against their own paths and only reported.
set window [expr {[info exists ::env(CLOCK_WINDOW_PS)] ? $::env(CLOCK_WINDOW_PS) : 30.0}]
set balanced [concat $flop_late $block_late]
set faults {}
if {$tree_cells == 0} {
    lappend faults "no clock tree in the database"
}
if {[llength $balanced] == 0} {
    lappend faults "no register clock pins on clk"
} else {
    set sum 0.0
    foreach value $balanced {
        set sum [expr {$sum + $value}]
    }
    set mean [expr {$sum / [llength $balanced]}]
    set worst 0.0
    foreach value $balanced {
        set worst [expr {max($worst, abs($value - $mean))}]
    }
    puts [format "clock_report: registers within %.1f ps of their mean late arrival %.1f ps (window %.1f ps)" $worst $mean $window]
    if {$worst > $window} {
        lappend faults [format "a register lies %.1f ps from the mean late arrival, window %.1f ps" $worst $window]
    }
}

# THE TIMER'S OWN FIGURES
report_clock_latency -clock clk -include_internal_latency -digits 1
report_clock_skew -setup -clock clk -include_internal_latency -digits 1
report_clock_skew -hold -clock clk -include_internal_latency -digits 1
if {[llength $faults] > 0} {
    puts "FAIL clock-report $::env(CLOCK_LEVEL): [join $faults {; }]"
    exit 1
}
puts "PASS clock-report $::env(CLOCK_LEVEL): [format {latency %.1f to %.1f ps, registers within %.1f ps of the mean} [lindex [lsort -real [concat $flop_early $block_early]] 0] [lindex [lsort -real $balanced] end] $worst]"
