source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)

# The plan (flow/common/patch_cones.py) lists the changed register pins with the nets their new logic
# drives, the new registers with the old register whose clock and chain they join, and the cells of the
# new cones with their connections.
source $::env(PATCH_PLAN)

set block [ord::get_db_block]
set db [ord::get_db]
set prefix $patch_prefix
set changes_file $::env(REPORTS_DIR)/5_5_patch.changes.txt

# SNAPSHOT
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}
set masters [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [$inst getLocation]
}
set pins [dict create]
foreach net [$block getNets] { dict set pins [$net getName] [net_pins $net] }

remove_fillers
global_route -start_incremental

# NETS
proc must_find {kind name} {
    set block [ord::get_db_block]
    set object [$block find$kind $name]
    if {$object eq "NULL"} { error "patch: no $kind $name in the layout" }
    return $object
}

# An input port's signal is taken behind the buffers or inverter pairs that the flow put after the port,
# or behind a new buffer, so that no port meets logic directly.
proc port_net {name} {
    global block db prefix
    set port [must_find BTerm $name]
    set net [$port getNet]
    set inverted 0
    for {set stage 0} {$stage < 4} {incr stage} {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB|INV)} $master]} break
        set net [[$inst findITerm Y] getNet]
        if {[string match INV* $master]} { set inverted [expr {!$inverted}] }
        if {!$inverted} { return $net }
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] ${prefix}port_$name]
    set out [odb::dbNet_create $block ${prefix}port_${name}_net]
    [$buffer findITerm A] connect [$port getNet]
    [$buffer findITerm Y] connect $out
    return $out
}

set ties 0
proc reference_net {reference} {
    global block db prefix ties
    lassign $reference kind first second
    switch $kind {
        new {
            set net [$block findNet $first]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $first] }
            return $net
        }
        pin {
            set net [[[must_find Inst $first] findITerm $second] getNet]
            if {$net eq "NULL"} { error "patch: $first/$second has no net" }
            return $net
        }
        port { return [port_net $first] }
        const {
            set master [$db findMaster [expr {$first ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
            set tie [odb::dbInst_create $block $master ${prefix}tie$ties]
            set net [odb::dbNet_create $block ${prefix}tie${ties}_net]
            [$tie findITerm [expr {$first ? "H" : "L"}]] connect $net
            incr ties
            return $net
        }
    }
    error "patch: reference $reference"
}

# NEW REGISTERS
# A new register is the scan flop of its drive and threshold. It takes the clock net and scan enable of
# the old register named beside it in the plan, and enters that register's chain just ahead of it, so
# the chain keeps its order by place and its clock runs.
set new_registers {}
foreach entry $patch_registers {
    lassign $entry name master template connections
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} { error "patch: register $name is a $master" }
    set beside [must_find Inst $template]
    if {![string match SDFH* [[$beside getMaster] getName]]} { error "patch: $template is not a scan flop" }
    # The layout keeps a register's bus index escaped, as the netlist reader stored the old ones.
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [string map {[ \\[ ] \\]} $name]]
    foreach {pin reference} $connections {
        if {$pin eq "CLK"} continue
        [$flop findITerm $pin] connect [reference_net $reference]
    }
    [$flop findITerm CLK] connect [[$beside findITerm CLK] getNet]
    [$flop findITerm SE] connect [[$beside findITerm SE] getNet]
    set chain_in [[$beside findITerm SI] getNet]
    [$beside findITerm SI] disconnect
    [$flop findITerm SI] connect $chain_in
    [$beside findITerm SI] connect [[$flop findITerm QN] getNet]
    lappend new_registers [list $flop $beside]
}

# CONES
set new_cells {}
foreach entry $patch_cells {
    lassign $entry name master source connections
    set cell [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin reference} $connections { [$cell findITerm $pin] connect [reference_net $reference] }
    lappend new_cells $cell
}

# CHANGED REGISTERS
# Each changed register pin leaves its old logic for the new cone; the old logic that then drives
# nothing is removed, back to the registers.
set orphans {}
foreach entry $patch_endpoints {
    lassign $entry name pin reference
    set iterm [[must_find Inst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [reference_net $reference]
    if {$old ne "NULL"} { lappend orphans $old }
}

proc dead {inst} {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [string match *DFF* [$master getName]] || [string match SDF* [$master getName]] \
        || [string match DLL* [$master getName]] || [string match ICG* [$master getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 0 }
        foreach other [$net getITerms] { if {[$other isInputSignal]} { return 0 } }
    }
    return 1
}

set swept {}
while {[llength $orphans]} {
    set net [lindex $orphans 0]
    set orphans [lrange $orphans 1 end]
    if {[catch {$net getName}]} continue
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![dead $driver]} continue
    set inputs [lmap iterm [$driver getITerms] {
        expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
    set outputs [lmap iterm [$driver getITerms] {
        expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
    lappend swept [list [$driver getName] [[$driver getMaster] getName]]
    odb::dbInst_destroy $driver
    foreach output $outputs {
        if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} { odb::dbNet_destroy $output }
    }
    lappend orphans {*}$inputs
}
puts "patch: [llength $patch_endpoints] register pins moved to new logic, [llength $swept] old cells removed"

# Ties and port buffers made while connecting are placed with the cones.
foreach inst [$block getInsts] {
    if {[string match ${prefix}tie* [$inst getName]] || [string match ${prefix}port_* [$inst getName]]} {
        lappend new_cells $inst
    }
}

# PLACEMENT
# A new cell starts at the mean place of the cells it connects to, relaxed a few times over the new
# ones, and is then legalized with every other cell locked.
proc centre {inst known} {
    set xs 0.0; set ys 0.0; set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || ![dict exists $known [$peer getName]]} continue
            lassign [dict get $known [$peer getName]] x y
            set xs [expr {$xs + $x}]; set ys [expr {$ys + $y}]; incr count
        }
    }
    if {$count == 0} { return {} }
    return [list [expr {round($xs / $count)}] [expr {round($ys / $count)}]]
}

set known [dict create]
set moving {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name]} {
        dict set known $name [$inst getLocation]
    }
}
foreach pair $new_registers {
    lassign $pair flop beside
    dict set known [$flop getName] [$beside getLocation]
    lappend moving $flop
}
lappend moving {*}$new_cells
for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $new_cells {
        set place [centre $inst $known]
        if {[llength $place]} { dict set known [$inst getName] $place }
    }
}
foreach inst $moving {
    set name [$inst getName]
    if {![dict exists $known $name]} { error "patch: no place found for $name" }
    $inst setLocation {*}[dict get $known $name]
    $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $moving $inst] >= 0} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
global_connect

# SCAN CHAINS
# Every chain is walked from its port, through the buffers and delay cells that hold repair put on it;
# none may differ from the mean length by more than 2%.
proc chain_next {net} {
    set front [list $net]
    set found {}
    for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
        set buffers {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI" && [string match SDFH* $master]} { lappend found [list flop [[$inst findITerm QN] getNet]] }
                if {$pin eq "D" && [string match DLL* $master]} { lappend found [list latch [[$inst findITerm Q] getNet]] }
                if {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} { lappend buffers [[$inst findITerm Y] getNet] }
            }
        }
        set front [lmap net $buffers { expr {$net eq "NULL" ? [continue] : $net} }]
    }
    if {[llength $found] > 1} { error "patch: [llength $found] scan successors of net [$net getName]" }
    return [lindex $found 0]
}

set lengths {}
foreach port [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} continue
    set net [$port getNet]
    set length 0
    for {set steps 0} {$net ne "NULL" && $steps < 100000} {incr steps} {
        set step [chain_next $net]
        if {![llength $step]} break
        lassign $step kind net
        if {$kind eq "flop"} { incr length }
    }
    if {$length} { lappend lengths $index $length }
}
if {![llength $lengths]} { error "patch: no scan chain found from the scan_in ports" }
set total 0
foreach {index length} $lengths { incr total $length }
set mean [expr {double($total) / ([llength $lengths] / 2)}]
set worst 0.0
foreach {index length} $lengths {
    set spread [expr {100.0 * abs($length - $mean) / $mean}]
    if {$spread > $worst} { set worst $spread }
    puts [format "patch: chain %s: %d flops" $index $length]
}
puts [format "patch: %d flops on %d chains, mean %.1f, widest spread %.2f%%" $total [expr {[llength $lengths] / 2}] $mean $worst]
if {$worst > 2.0} { error "patch: a chain differs from the mean by more than 2%" }

# CHANGES
set changed_insts [dict create]
set added 0; set removed 0; set resized 0; set moved 0
set file [open $changes_file w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
        puts $file "added $name $master"
        dict set changed_insts $name 1
        incr added
    } elseif {[dict get $masters $name] ne $master} {
        puts $file "resized $name [dict get $masters $name] $master"
        dict set changed_insts $name 1
        incr resized
    } elseif {[dict get $locations $name] ne [$inst getLocation]} {
        puts $file "moved $name $master"
        dict set changed_insts $name 1
        incr moved
    }
    dict unset masters $name
}
foreach name [lsort [dict keys $masters]] {
    puts $file "removed $name [dict get $masters $name]"
    incr removed
}

# WIRES
# Every net whose pins changed, or that reaches a new or moved cell, is routed again.
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set touched [expr {![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] ne [net_pins $net]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_insts [[$iterm getInst] getName]]} { set touched 1; break }
        }
    }
    if {!$touched} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend rerouted [$net getName]
}
foreach name [lsort $rerouted] { puts $file "rerouted $name" }
close $file
puts "patch: $added cells added, $removed removed, $resized resized, $moved moved, [llength $rerouted] nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_patch_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set violations 0
if {[file exists $::env(REPORTS_DIR)/5_5_patch_drc.rpt]} {
    set violations [llength [regexp -all -inline -line {^\s*violation type} [exec cat $::env(REPORTS_DIR)/5_5_patch_drc.rpt]]]
}
if {$violations} { error "patch: $violations routing violations after the patch" }

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb
