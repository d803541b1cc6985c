# SCAN FLOPS
source $::env(PROJECT_DIR)/flow/common/scan_swap.tcl

# OUTLINE
# Eight partitions in two rows of four about the spine, with plain channels of PART_CHANNEL between
# them and to the die edge. The die follows from the partition's outline.
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set partition [[ord::get_db] findMaster pdcch_part]
set part_width [ord::dbu_to_microns [$partition getWidth]]
set part_height [ord::dbu_to_microns [$partition getHeight]]
set channel $::env(PART_CHANNEL)
set spine $::env(SPINE_HEIGHT)
set margin $::env(CORE_MARGIN)

set core_width [expr {ceil((4 * $part_width + 5 * $channel - 2 * $margin) / $site_width) * $site_width}]
set core_height [expr {ceil((2 * $part_height + $spine + 2 * $channel - 2 * $margin) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: partition %.3f x %.3f um, die %.3f x %.3f um" $part_width $part_height $die_width $die_height]

initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# PORTS
# Ports enter the spine's band from the side: soft bits, TAP, scan, clk and tck on the west edge, DCI
# and APB with pclk on the east. They alternate between M4 and M6, both of which run along the spine.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [lsort -dictionary [get_ports $pattern]] { lappend names [get_name $port] }
    }
    return $names
}
set west [port_names {clk rst_n tck trst_n tms tdi tdo scan_en test_mode scan_in[*] scan_out[*] s_axis_*}]
set east [port_names {pclk presetn apb_* irq dci_*}]
set missing {}
foreach port [get_ports *] {
    set name [get_name $port]
    if {[lsearch -exact $west $name] < 0 && [lsearch -exact $east $name] < 0} { lappend missing $name }
}
if {[llength $missing]} { error "floorplan: ports without a place on the edge: $missing" }

set band_low [expr {$channel + $part_height + 1.0}]
set band_high [expr {$channel + $part_height + $spine - 1.0}]
# Each pin is as wide as a wire of its layer and lies on a track. Wider M4 pins left the router's stubs
# of another width at the edge, which failed the width table and minimum area once the pins were taken
# away.
set grid {M4 {0.012 0.048 0.024} M6 {0.016 0.064 0.032}}
foreach {side names x} [list west $west 0 east $east $die_width] {
    set pitch [expr {($band_high - $band_low) / ([llength $names] - 1)}]
    set index 0
    foreach name $names {
        set layer [expr {$index % 2 ? "M6" : "M4"}]
        lassign [dict get $grid $layer] offset track width
        set y [expr {$band_low + $index * $pitch}]
        set y [expr {$offset + round(($y - $offset) / $track) * $track}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list 0.3 $width] -force_to_die_boundary
        incr index
    }
    puts [format "floorplan: %d ports on the %s edge at a pitch of %.3f um" [llength $names] $side $pitch]
}

# ROUTER SETTINGS
if {[info exists ::env(PNR_SETTINGS_TCL)]} { source $::env(PNR_SETTINGS_TCL) }
