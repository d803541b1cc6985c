# Spare cells for metal-only fixes, placed before global placement (PRE_GLOBAL_PLACE_TCL). A cluster of
# SPARE_CELLS goes at each point of a SPARE_PITCH grid over the core where two rows have room for it, and
# the placer spreads the logic around them. Put in after global placement at a 14 um pitch, they pushed
# the ACS arrays' cells aside, and the partition's setup margin fell to 9.4 ps (34.6 ps at 18 um). Inputs are tied low, outputs are left open, and
# the flops' clocks are tied too, so spares are in no clock tree and no scan chain until a fix uses them.

# SETTINGS
set block [ord::get_db_block]
set db [ord::get_db]
set pitch [ord::microns_to_dbu $::env(SPARE_PITCH)]
set tie_master [$db findMaster $::env(SPARE_TIE)]
set tie_fanout $::env(SPARE_TIE_FANOUT)
set search [ord::microns_to_dbu 6.0]
set masters {}
foreach name $::env(SPARE_CELLS) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "spares: no cell $name" }
    lappend masters $master
}
if {$tie_master eq "NULL"} { error "spares: no tie cell $::env(SPARE_TIE)" }

# OBSTACLES
# Fixed cells, placement blockages, and 3 um around each macro, which keeps its pin edge free for hold
# buffers.
set ::spare_obstacles {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    set halo 0
    if {[[$inst getMaster] isBlock]} { set halo [ord::microns_to_dbu 3.0] }
    lappend ::spare_obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc clear {x1 y1 x2 y2} {
    foreach box $::spare_obstacles {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} { return 0 }
    }
    return 1
}

# ROWS
# Rows by their lower edge, each a list of its spans (a row cut by the keep-out or a macro is several).
set ::spare_rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
}
set row_y [lsort -integer [dict keys $::spare_rows]]
set row_height [expr {[lindex $row_y 1] - [lindex $row_y 0]}]

# The cells of a cluster, split over two rows of about equal width.
set first {}
set second {}
set width_first 0
set width_second 0
foreach master $masters {
    if {$width_first <= $width_second} {
        lappend first $master
        incr width_first [$master getWidth]
    } else {
        lappend second $master
        incr width_second [$master getWidth]
    }
}
set input_count 0
foreach master $masters {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} { incr input_count }
    }
}
set ties [expr {($input_count + $tie_fanout - 1) / $tie_fanout}]
for {set index 0} {$index < $ties} {incr index} {
    if {$index % 2} { lappend second $tie_master; incr width_second [$tie_master getWidth] } \
    else { lappend first $tie_master; incr width_first [$tie_master getWidth] }
}
set cluster_width [expr {max($width_first, $width_second)}]

# A span of a row that holds [x, x + width) on its site grid, or "".
proc span_at {y x width} {
    if {![dict exists $::spare_rows $y]} { return "" }
    foreach span [dict get $::spare_rows $y] {
        lassign $span x1 x2 orient spacing
        set start [expr {$x1 + int(round(double($x - $x1) / $spacing)) * $spacing}]
        if {$start >= $x1 && $start + $width <= $x2} { return [list $start $orient] }
    }
    return ""
}

# PLACEMENT
set core [$block getCoreArea]
set clusters 0
set skipped 0
set tie_nets 0
for {set gy [expr {[$core yMin] + $pitch / 2}]} {$gy < [$core yMax]} {incr gy $pitch} {
    for {set gx [expr {[$core xMin] + $pitch / 2}]} {$gx < [$core xMax]} {incr gx $pitch} {
        set found ""
        foreach dy {0 1 -1 2 -2 3 -3 4 -4} {
            set base [expr {[$core yMin] + (($gy - [$core yMin]) / $row_height + $dy) * $row_height}]
            set upper [expr {$base + $row_height}]
            for {set dx 0} {$dx <= $search && $found eq ""} {incr dx [expr {$search / 12}]} {
                foreach sign {1 -1} {
                    set x [expr {$gx - $cluster_width / 2 + $sign * $dx}]
                    set low [span_at $base $x $cluster_width]
                    if {$low eq ""} continue
                    set high [span_at $upper [lindex $low 0] $cluster_width]
                    if {$high eq "" || [lindex $low 0] != [lindex $high 0]} continue
                    set x [lindex $low 0]
                    if {![clear $x $base [expr {$x + $cluster_width}] [expr {$upper + $row_height}]]} continue
                    set found [list $x $base [lindex $low 1] $upper [lindex $high 1]]
                    break
                }
            }
            if {$found ne ""} break
        }
        if {$found eq ""} { incr skipped; continue }
        lassign $found x base orient_low upper orient_high
        lappend ::spare_obstacles [list $x $base [expr {$x + $cluster_width}] [expr {$upper + $row_height}]]

        set name [format "spare_%03d" $clusters]
        set inputs {}
        set tie_insts {}
        set cluster_insts {}
        set cluster_nets {}
        set count [dict create]
        foreach {cells y orient} [list $first $base $orient_low $second $upper $orient_high] {
            set cx $x
            foreach master $cells {
                set kind [string tolower [lindex [split [$master getName] _] 0]]
                dict incr count $kind
                set inst [odb::dbInst_create $block $master ${name}_${kind}_[dict get $count $kind]]
                $inst setOrient $orient
                $inst setLocation $cx $y
                $inst setPlacementStatus FIRM
                lappend cluster_insts $inst
                incr cx [$master getWidth]
                if {$master eq $tie_master} { lappend tie_insts $inst; continue }
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} { lappend inputs $iterm }
                }
            }
        }
        set index 0
        foreach iterm $inputs {
            set tie [lindex $tie_insts [expr {$index / $tie_fanout}]]
            set net_name ${name}_lo[expr {$index / $tie_fanout}]
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $net_name]
                lappend cluster_nets $net
                foreach tie_iterm [$tie getITerms] {
                    if {[[$tie_iterm getMTerm] getSigType] eq "SIGNAL" && [[$tie_iterm getMTerm] getIoType] eq "OUTPUT"} {
                        $tie_iterm connect $net
                    }
                }
                incr tie_nets
            }
            $iterm connect $net
            incr index
        }
        foreach object [concat $cluster_insts $cluster_nets] { $object setDoNotTouch 1 }
        incr clusters
    }
}
global_connect
puts [format "spares: %d clusters of %d cells and %d ties at a %.1f um pitch, %d grid points without room, %d tie nets" \
    $clusters [llength $masters] $ties [ord::dbu_to_microns $pitch] $skipped $tie_nets]
