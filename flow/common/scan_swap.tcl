# Replaces every plain rising-edge flop by the mux-D scan flop of the same drive and threshold, keeping
# its name, and ties its scan enable to the scan_en port. Scan inputs stay open until the chains are
# stitched after global placement. Flops with an asynchronous reset have no scan twin and stay plain.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

proc matches_any {patterns name} {
    foreach pattern $patterns { if {[string match $pattern $name]} { return 1 } }
    return 0
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} continue
    set name [$inst getName]
    if {[matches_any $exclude $name]} { lappend kept $name; continue }

    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

puts "scan: $swapped flops replaced by scan flops, [llength $kept] left out by SCAN_EXCLUDE"
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] && [lsearch -exact $kept [$inst getName]] < 0} {
        puts "scan: [$inst getName] ($master) has no scan twin and stays off the chains"
    }
}
