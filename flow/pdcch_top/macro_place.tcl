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
