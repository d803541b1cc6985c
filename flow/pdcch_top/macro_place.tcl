# Partitions stand in four columns from west to east, two to a column: the even one above the spine
# (R0) and the odd one below it (MX), so that every port edge faces the spine and the result chain
# steps across the spine and on to the next column.

set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pdcch_part"} { lappend partitions $inst }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
if {[llength $partitions] != 8} { error "macro placement: expected 8 partitions, found [llength $partitions]" }

set master [[lindex $partitions 0] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set channel $::env(PART_CHANNEL)
set spine $::env(SPINE_HEIGHT)

set index 0
foreach inst $partitions {
    set column [expr {$index / 2}]
    set x [expr {$channel + $column * ($width + $channel)}]
    if {$index % 2 == 0} {
        place_macro -macro_name [$inst getName] -location [list $x [expr {$channel + $height + $spine}]] -orientation R0
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $channel] -orientation MX
    }
    $inst setPlacementStatus FIRM
    incr index
}
