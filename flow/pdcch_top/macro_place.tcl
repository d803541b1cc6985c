# Partitions stand in four columns from west to east, one spine pair to a column: column k holds u_part{k}
# above the spine (R0) and u_part{k+4} below it (MX), as the RTL pairs them on spine stage k. Every port
# edge faces the spine, and the result chain (0, 4, 1, 5, 2, 6, 3, 7) steps across the spine and on to
# the next column.

set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pdcch_part"} { lappend partitions $inst }
}
proc part_index {inst} {
    if {![regexp {u_part([0-7])$} [$inst getName] -> index]} { error "macro placement: unknown partition [$inst getName]" }
    return $index
}
set partitions [lsort -command {apply {{a b} {expr {[part_index $a] - [part_index $b]}}}} $partitions]
if {[llength $partitions] != 8} { error "macro placement: expected 8 partitions, found [llength $partitions]" }

set master [[lindex $partitions 0] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set channel $::env(PART_CHANNEL)
set spine $::env(SPINE_HEIGHT)

foreach inst $partitions {
    set index [part_index $inst]
    set column [expr {$index % 4}]
    set x [expr {$channel + $column * ($width + $channel)}]
    if {$index < 4} {
        place_macro -macro_name [$inst getName] -location [list $x [expr {$channel + $height + $spine}]] -orientation R0
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $channel] -orientation MX
    }
    $inst setPlacementStatus FIRM
}

# SENSOR CORRIDORS
# The chip wires the sensor in each partition's keep-out from the top's west or east edge, along a
# corridor at each spine edge, into the partition's apron (doc/spec.rst, Keep-out). The corridors get
# no cells and no wires on M1 to M4, and the rows across them go.
set block [ord::get_db_block]
set die [$block getDieArea]
set corridor [ord::microns_to_dbu $::env(SENSOR_CORRIDOR)]
set north [$die yMax]
set south [$die yMin]
foreach inst $partitions {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} { set north [expr {min($north, [$box yMin])}] } \
    else { set south [expr {max($south, [$box yMax])}] }
}
foreach {y1 y2} [list [expr {$north - $corridor}] $north $south [expr {$south + $corridor}]] {
    odb::dbBlockage_create $block [$die xMin] $y1 [$die xMax] $y2
    foreach layer {M1 M2 M3 M4} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [$die xMin] $y1 [$die xMax] $y2
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] > $y1 && [$box yMin] < $y2} { odb::dbRow_destroy $row }
    }
}
puts [format "macro placement: sensor corridors of %.2f um below %.3f and above %.3f um" \
    $::env(SENSOR_CORRIDOR) [ord::dbu_to_microns $north] [ord::dbu_to_microns $south]]

# PARTITION OPENINGS
# Each partition's abstract leaves its box and apron open on M1 to M4, from its corner to
# PART_CLEAR_SIZE, and the top's router took one such opening for a signal. They get routing
# obstructions on M2 to M4, the top's lowest routing layers. M1 stays free of them, since the views
# read the top's own M1 obstructions as its corridors.
set clear [ord::microns_to_dbu $::env(PART_CLEAR_SIZE)]
foreach inst $partitions {
    set box [$inst getBBox]
    set x1 [$box xMin]
    if {[$inst getOrient] eq "R0"} {
        set y1 [$box yMin]
    } else {
        set y1 [expr {[$box yMax] - $clear}]
    }
    foreach layer {M2 M3 M4} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 [expr {$x1 + $clear}] [expr {$y1 + $clear}]
    }
}
