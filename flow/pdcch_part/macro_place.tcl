# Drawn with the port edge at the bottom. Survivor memories stand along the north edge, a pair above each
# ACS array (array 0 west, array 1 east), with their pin edges facing each other across the array's
# channel. The candidate buffers stand two by two in the centre column, pins facing the crossbar between
# them. Only R0 and MY are used, so that the M4 pins stay horizontal.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set ::core_bottom [ord::dbu_to_microns [$core yMin]]
set ::row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set core_width [expr {$core_right - $core_left}]

set survivors {}
set buffers {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeregfile_128x64 { lappend survivors $inst }
        fakeregfile_64x64 { lappend buffers $inst }
    }
}
set survivors [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $survivors]
set buffers [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $buffers]
if {[llength $survivors] != 4 || [llength $buffers] != 4} {
    error "macro placement: expected 4 survivor memories and 4 candidate buffers, found [llength $survivors] and [llength $buffers]"
}

# CHANNELS
# Each pair leaves a channel between its pin edges for the read and write logic and the hold buffers
# that the macro inputs need.
set channel 10.0
set hold_strip 3.0

# The M4 pins are 24 nm long at the edge. An M5 track must cross each pin 18 nm in from the edge, so
# that the next track inward lies 42 nm past the pin's inner end. Where that gap was 36 nm or less,
# the router dropped vias there and their M4 ends came too near the macro's own M4 rails.
lassign [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] origin count step
set ::track_origin [ord::dbu_to_microns $origin]
set ::track_step [ord::dbu_to_microns $step]
proc on_track {x pin} {
    return [expr {$::track_origin + round(($x + $pin - $::track_origin) / $::track_step) * $::track_step - $pin}]
}

proc place_pair {left right centre top channel} {
    set width [ord::dbu_to_microns [[$left getMaster] getWidth]]
    set height [ord::dbu_to_microns [[$left getMaster] getHeight]]
    set y [expr {$::core_bottom + floor(($top - $height - $::core_bottom) / $::row_height) * $::row_height}]
    set left_x [on_track [expr {$centre - $channel / 2 - $width}] [expr {$width - 0.018}]]
    set right_x [on_track [expr {$centre + $channel / 2}] 0.018]
    place_macro -macro_name [$left getName] -location [list $left_x $y] -orientation MY
    place_macro -macro_name [$right getName] -location [list $right_x $y] -orientation R0
    return $y
}

# SURVIVOR MEMORIES
set west [expr {$core_left + $core_width / 4}]
set east [expr {$core_left + 3 * $core_width / 4}]
place_pair [lindex $survivors 0] [lindex $survivors 1] $west $core_top $channel
place_pair [lindex $survivors 2] [lindex $survivors 3] $east $core_top $channel

# CANDIDATE BUFFERS
set centre [expr {$core_left + $core_width / 2}]
set below [place_pair [lindex $buffers 0] [lindex $buffers 1] $centre $core_top $channel]
place_pair [lindex $buffers 2] [lindex $buffers 3] $centre [expr {$below - 2.0}] $channel

# HOLD BUFFER ROWS
# A soft blockage along each pin edge keeps global placement out, so that the rows stay free for the
# hold buffers of the macro inputs.
foreach inst [concat $survivors $buffers] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set x1 [$box xMax]
        set x2 [expr {$x1 + [ord::microns_to_dbu $hold_strip]}]
    } else {
        set x2 [$box xMin]
        set x1 [expr {$x2 - [ord::microns_to_dbu $hold_strip]}]
    }
    set strip [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
    $strip setSoft
}
