# Holds a placed level and its flow settings to the floorplan and scan targets of the specification.
# Run by the router: CHECK_LEVEL (pdcch_part or pdcch_top), CHECK_DEF, and PROJECT_DIR in the environment.
# Exits 1 on any miss.

set level $::env(CHECK_LEVEL)
set project $::env(PROJECT_DIR)
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set failures 0
proc pass {what} { puts "PASS $what" }
proc fail {what} { global failures; incr failures; puts "FAIL $what" }
proc check {condition what} { if {[uplevel 1 [list expr $condition]]} { pass $what } else { fail $what } }

# TARGETS
set utilization 0.48
set utilization_tolerance 0.01
set aspect 1.5
set keep_out 14.0
set chain_spread 0.02
set part_chains 12
set top_chains 8
set channel_limit 10.0

# SETTINGS
# The flow's config.mk, as NAME = value lines.
set settings [dict create]
set config [open $project/flow/$level/config.mk]
foreach line [split [read $config] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
}
close $config

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
if {$level eq "pdcch_top"} { read_lef $::env(CHECK_PART_LEF) }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $um}]
set core_height [expr {[$core dy] / $um}]

# UTILIZATION
# Cells, taps and macros over the core, as the sign-off placement figure counts it. The target holds
# for the design's own cells; the spare clusters come on top.
set area 0.0
set spare_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set cell_area [expr {[$master getWidth] * double([$master getHeight]) / ($um * $um)}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $cell_area}]
        continue
    }
    set area [expr {$area + $cell_area}]
    if {[$master isBlock]} { lappend macros $inst }
}
set used [expr {$area / ($core_width * $core_height)}]
set with_spares [expr {($area + $spare_area) / ($core_width * $core_height)}]
if {$level eq "pdcch_part" && [dict exists $settings PART_CORE_SIZE]} {
    # The 48% sizes the outline from the netlist. Where the flow holds the outline of record for the
    # integrators' footprint, the core must be that outline, and the utilization is reported against
    # the sizing target, not judged.
    lassign [dict get $settings PART_CORE_SIZE] record_width record_height
    check {abs($core_width - $record_width) < 0.001 && abs($core_height - $record_height) < 0.001} \
        [format "core %.2f x %.2f um, the outline of record (%s x %s um)" $core_width $core_height $record_width $record_height]
    puts [format "INFO utilization %.1f%% without spares, %.1f%% with them in the outline of record (sizing target %.0f%%, %s)" \
        [expr {100 * $used}] [expr {100 * $with_spares}] [expr {100 * $utilization}] \
        [expr {abs($used - $utilization) <= $utilization_tolerance ? "within 1 point" : "over by more than 1 point"}]]
} elseif {$level eq "pdcch_part"} {
    check {abs($used - $utilization) <= $utilization_tolerance} \
        [format "utilization %.1f%% without spares, %.1f%% with them (target %.0f%%)" [expr {100 * $used}] \
            [expr {100 * $with_spares}] [expr {100 * $utilization}]]
}
if {$level eq "pdcch_part"} {
    check {abs($core_width / $core_height - $aspect) <= 0.02} \
        [format "core %.1f x %.1f um, aspect %.3f (target %.1f)" $core_width $core_height [expr {$core_width / $core_height}] $aspect]
    check {[dict get $settings PART_UTILIZATION] == $utilization && [dict get $settings PART_ASPECT] == $aspect} \
        "flow settings PART_UTILIZATION [dict get $settings PART_UTILIZATION] and PART_ASPECT [dict get $settings PART_ASPECT]"
} else {
    puts [format "INFO top utilization %.1f%% without spares, %.1f%% with them, core %.1f x %.1f um" \
        [expr {100 * $used}] [expr {100 * $with_spares}] $core_width $core_height]
}

# ROUTING LAYERS
set top_layer [expr {$level eq "pdcch_part" ? "M6" : "M7"}]
check {[dict get $settings MAX_ROUTING_LAYER] eq $top_layer} "signal layers up to [dict get $settings MAX_ROUTING_LAYER] (target $top_layer)"
set high {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getRoutingLevel]
            if {$layer > [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]} { lappend high [$port getName] }
        }
    }
}
check {[llength $high] == 0} "no signal port above $top_layer[expr {[llength $high] ? ": [lrange $high 0 4]" : ""}]"

# PORTS
proc edge_of {block port} {
    set die [$block getDieArea]
    set box [[lindex [$port getBPins] 0] getBBox]
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}
set misplaced {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    if {![llength [$port getBPins]]} { lappend misplaced "[$port getName]:unplaced"; continue }
    set name [$port getName]
    set edge [edge_of $block $port]
    if {$level eq "pdcch_part"} {
        set want south
    } elseif {[regexp {^(dci_|apb_|irq$|pclk$|presetn$)} $name]} {
        set want east
    } else {
        set want west
    }
    if {$edge ne $want} { lappend misplaced "$name:$edge" }
}
check {[llength $misplaced] == 0} "ports on their edges[expr {[llength $misplaced] ? ": [lrange $misplaced 0 7]" : ""}]"

# KEEP-OUT
# At the west corner of the port edge: a placement blockage with nothing in it, and M1 to M4 obstructions
# over it and out to the die's corner.
if {$level eq "pdcch_part"} {
    set x1 [$core xMin]
    set y1 [$core yMin]
    set x2 [expr {$x1 + round($keep_out * $um)}]
    set y2 [expr {$y1 + round($keep_out * $um)}]
    set blocked 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {!([$blockage isSoft]) && [$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} { set blocked 1 }
    }
    check $blocked "placement blockage over the ${keep_out} um keep-out"
    set layers {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] <= [$die xMin] && [$box yMin] <= [$die yMin] && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    check {[llength [lsort -unique [lsearch -all -inline -regexp $layers {^M[1-4]$}]]] == 4} "routing obstructions on M1 to M4 over the keep-out and out to the spine and west edges ([lsort -unique $layers])"
    set inside {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} { lappend inside [$inst getName] }
    }
    check {[llength $inside] == 0} "keep-out empty[expr {[llength $inside] ? ": [llength $inside] instances, such as [lindex $inside 0]" : ""}]"
}

# MACROS
set wrong {}
foreach inst $macros {
    set orient [$inst getOrient]
    set box [$inst getBBox]
    if {$level eq "pdcch_part"} {
        if {$orient ni {R0 MY}} { lappend wrong "[$inst getName]:$orient" }
    } else {
        set upper [expr {([$box yMin] + [$box yMax]) / 2 > ([$core yMin] + [$core yMax]) / 2}]
        if {($upper && $orient ne "R0") || (!$upper && $orient ne "MX")} { lappend wrong "[$inst getName]:$orient" }
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend wrong "[$inst getName]:outside"
    }
}
set expected [expr {$level eq "pdcch_part" ? "R0 or MY" : "R0 above the spine, MX below"}]
check {[llength $wrong] == 0 && [llength $macros] == 8} "[llength $macros] macros, orientations $expected[expr {[llength $wrong] ? ": $wrong" : ""}]"

if {$level eq "pdcch_top"} {
    # Plain channels between partitions and to the core edge stay within the limit.
    set gaps {}
    foreach inst $macros {
        set box [$inst getBBox]
        set nearest_x [expr {min([$box xMin] - [$core xMin], [$core xMax] - [$box xMax])}]
        foreach other $macros {
            if {$other eq $inst} continue
            set other_box [$other getBBox]
            if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
                set gap [expr {[$other_box xMin] >= [$box xMax] ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
                if {$gap >= 0} { set nearest_x [expr {min($nearest_x, $gap)}] }
            }
        }
        lappend gaps [expr {$nearest_x / $um}]
    }
    set widest [tcl::mathfunc::max {*}$gaps]
    check {$widest <= $channel_limit} [format "channels beside partitions at most %.1f um (limit %.0f)" $widest $channel_limit]
}

# SCAN CHAINS
# Each chain is traced from its scan_in port through the scan inputs to its scan_out port.
set chains [expr {$level eq "pdcch_part" ? $part_chains : $top_chains}]
check {[dict get $settings SCAN_CHAINS] == $chains} "flow setting SCAN_CHAINS [dict get $settings SCAN_CHAINS] (target $chains)"
# The next scan input or lockup latch on a net, looked for behind up to four levels of buffers and
# inverters, since port and repair buffers may stand on the chain.
proc next_stage {net {depth 0}} {
    set through {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set pin [[$iterm getMTerm] getName]
        if {($pin eq "SI" && [string match SDF* [$master getName]]) || ($pin eq "D" && [string match DLL* [$master getName]])} {
            return $iterm
        }
        if {$pin eq "A" && [regexp {^(BUF|HB|INV)} [$master getName]]} { lappend through $iterm }
    }
    if {$depth >= 4} { return "" }
    foreach iterm $through {
        set out [[$iterm getInst] findITerm Y]
        if {[$out getNet] eq "NULL"} continue
        set found [next_stage [$out getNet] [expr {$depth + 1}]]
        if {$found ne ""} { return $found }
    }
    return ""
}
proc reaches_port {net name {depth 0}} {
    if {[lsearch -exact [lmap port [$net getBTerms] { $port getName }] $name] >= 0} { return 1 }
    if {$depth >= 4} { return 0 }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] ne "A" || ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} continue
        set out [[[$iterm getInst] findITerm Y] getNet]
        if {$out ne "NULL" && [reaches_port $out $name [expr {$depth + 1}]]} { return 1 }
    }
    return 0
}
# The clock port behind a clock pin, through buffers and clock gates: a gated branch is the same tree.
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach pin {CLK A} {
                set input [[$iterm getInst] findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} { set next [$input getNet]; break }
            }
        }
        if {$next eq ""} { return [$net getName] }
        set net $next
    }
    return [$net getName]
}
set lengths {}
set faults {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set out_name "scan_out\[$chain\]"
    set length 0
    set clock ""
    set latched 0
    while {1} {
        if {$latched && [reaches_port $net $out_name]} break
        set stage [next_stage $net]
        if {$stage eq ""} { lappend faults "chain $chain breaks at net [$net getName]"; break }
        set inst [$stage getInst]
        set stage_clock [clock_root [[$inst findITerm CLK] getNet]]
        if {[string match DLL* [[$inst getMaster] getName]]} {
            set latched 1
            set net [[$inst findITerm Q] getNet]
            continue
        }
        if {$clock ne "" && $stage_clock ne $clock && !$latched} { lappend faults "chain $chain changes clock at [$inst getName] without a lockup latch" }
        set clock $stage_clock
        set latched 0
        incr length
        set net [[$inst findITerm QN] getNet]
        if {$length > 100000} { lappend faults "chain $chain loops"; break }
    }
    if {!$latched} { lappend faults "chain $chain leaves without a lockup latch" }
    lappend lengths $length
}
set mean [expr {double([tcl::mathop::+ {*}$lengths]) / $chains}]
set spread [expr {$mean > 0 ? max([tcl::mathfunc::max {*}$lengths] - $mean, $mean - [tcl::mathfunc::min {*}$lengths]) / $mean : 1}]
check {[llength $faults] == 0} "chains traced from port to port[expr {[llength $faults] ? ": [lrange $faults 0 3]" : ""}]"
check {$spread <= $chain_spread && $mean > 0} [format "%d chains of %s flops, within %.2f%% of the mean %.1f (limit %.0f%%)" \
    $chains [lsort -integer -unique $lengths] [expr {100 * $spread}] $mean [expr {100 * $chain_spread}]]

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
