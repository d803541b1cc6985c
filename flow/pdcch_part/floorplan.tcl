# SCAN FLOPS
source $::env(PROJECT_DIR)/flow/common/scan_swap.tcl

# OUTLINE
# The core holds cells, taps and macros at PART_UTILIZATION, as a PART_ASPECT:1 rectangle with its long
# edge towards the spine. Port buffers and taps are counted ahead, since they come after this step.
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr {[ord::dbu_to_microns [$buffer getWidth]] * [ord::dbu_to_microns [$buffer getHeight]]}]
set port_count [expr {[llength [$block getBTerms]] - 1}]
set cell_area [expr {$cell_area + $port_count * $buffer_area}]

set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [ord::dbu_to_microns [$tap getWidth]]
set utilization $::env(PART_UTILIZATION)
set aspect $::env(PART_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
    set height [expr {sqrt($core_area / $aspect)}]
    set rows [expr {round($height / $row_height)}]
    set tap_area [expr {$rows * (2 + ceil($height * $aspect / 25.0)) * $tap_width * $row_height}]
    set core_area [expr {($cell_area + $macro_area + $tap_area) / $utilization}]
}
set rows [expr {round(sqrt($core_area / $aspect) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
puts [format "floorplan: core %.3f x %.3f um from the netlist" $core_width $core_height]

# The integrators' footprint holds the outline of record, which the derivation above only reports.
if {[info exists ::env(PART_CORE_SIZE)]} {
    lassign $::env(PART_CORE_SIZE) core_width core_height
    set core_width [expr {round($core_width / $site_width) * $site_width}]
    set core_height [expr {round($core_height / $row_height) * $row_height}]
}
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2 with port buffers, macros %.1f um2, taps about %.1f um2" $cell_area $macro_area $tap_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# KEEP-OUT
# Reserved for the thermal sensor and process monitor at the west corner of the port edge: no cells.
# M1 to M4 stay clear from the box out to the spine edge and the west edge, so that the chip can wire
# the sensor from the spine without crossing the partition's own shapes.
set keep_out $::env(KEEP_OUT_SIZE)
set box [list [ord::microns_to_dbu $margin] [ord::microns_to_dbu $margin] \
    [ord::microns_to_dbu [expr {$margin + $keep_out}]] [ord::microns_to_dbu [expr {$margin + $keep_out}]]]
odb::dbBlockage_create $block {*}$box
foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] 0 0 {*}[lrange $box 2 3]
}

# Rows under the keep-out start at its east edge, so that no tap or endcap lands inside it.
set keep_out_right [lindex $box 2]
set keep_out_top [lindex $box 3]
foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= $keep_out_top || [$row_box xMin] >= $keep_out_right} continue
    set name [$row getName]
    set row_site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set skip [expr {int(ceil(double($keep_out_right - [$row_box xMin]) / $spacing))}]
    set sites [expr {[$row getSiteCount] - $skip}]
    set y [$row_box yMin]
    set x [expr {[$row_box xMin] + $skip * $spacing}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site $x $y $orient HORIZONTAL $sites $spacing
}

# PORTS
# All ports lie on the south edge on M5. Reset, test, MBIST and configuration ports, which switch
# rarely, sit next to the keep-out; the clock comes in near the middle. The chains are stitched in
# stripes from west to east (scan_stitch.tcl), so each chain's scan ports stand below its stripe.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [lsort -dictionary [get_ports $pattern]] { lappend names [get_name $port] }
    }
    return $names
}
set order [port_names {rst_n test_mode scan_en bist_* cfg_*}]
lappend order {*}[port_names {ds_valid ds_data[*] ds_engine_release[*] ds_half_release[*]}]
lappend order {*}[port_names {sb_abort sb_valid sb_first sb_data[*]}]
lappend order clk
lappend order {*}[port_names {res_in_valid res_in_data[*] res_in_ready}]
lappend order {*}[port_names {res_out_valid res_out_data[*] res_out_ready}]
set chains $::env(SCAN_CHAINS)
for {set chain [expr {$chains - 1}]} {$chain >= 0} {incr chain -1} {
    set at [expr {round(($chain + 0.5) / $chains * [llength $order])}]
    set order [linsert $order $at "scan_in\[$chain\]" "scan_out\[$chain\]"]
}

set missing {}
foreach port [get_ports *] {
    if {[lsearch -exact $order [get_name $port]] < 0} { lappend missing [get_name $port] }
}
if {[llength $missing]} { error "floorplan: ports without a place on the edge: $missing" }

set track 0.048
set first [expr {$margin + $keep_out + 1.0}]
set last [expr {$die_width - $margin - 1.0}]
set pitch [expr {floor(($last - $first) / ([llength $order] - 1) / $track) * $track}]
set x [expr {ceil($first / $track) * $track + 0.012}]
foreach name $order {
    place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.3} -force_to_die_boundary
    set x [expr {$x + $pitch}]
}
puts [format "floorplan: %d ports at a pitch of %.3f um" [llength $order] $pitch]

# ROUTER SETTINGS
if {[info exists ::env(PNR_SETTINGS_TCL)]} { source $::env(PNR_SETTINGS_TCL) }
