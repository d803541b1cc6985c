source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
foreach script [glob -nocomplain $::env(PROJECT_DIR)/flow/$::env(DESIGN_NAME)/final_*.tcl] { source $script }

# CONSTRAINTS
# Port budgets follow the built tree, as in the clock tree stage.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Both corners read the one extraction, each under its own corner.
proc extract_wires {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    foreach corner {slow fast} { read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef }
}

proc misses {} {
    return [dict create \
        setup [sta::worst_slack -max] hold [sta::worst_slack -min] \
        slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]]
}

proc report_misses {when figures} {
    puts [format "eco: %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" $when \
        [dict get $figures setup] [dict get $figures hold] [dict get $figures slew] [dict get $figures capacitance]]
}

set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
set changes_file $::env(REPORTS_DIR)/5_4_eco.changes.txt

# TIMING AFTER ROUTING
extract_wires 5_4_eco_before
set before [misses]
report_misses "routed" $before
set fix_setup [expr {[dict get $before setup] < $setup_margin}]
set fix_hold [expr {[dict get $before hold] < $hold_margin}]
set fix_design [expr {[dict get $before slew] > 0 || [dict get $before capacitance] > 0}]

if {!$fix_setup && !$fix_hold && !$fix_design} {
    close [open $changes_file w]
    puts "eco: nothing to fix, database unchanged"
    exit
}

# SNAPSHOT
set block [ord::get_db_block]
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

# REPAIR
remove_fillers
global_route -start_incremental
if {$fix_design} { repair_design }
if {$fix_setup} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_remap \
        -skip_buffer_removal -skip_cell_moves -skip_placing_again
}
# Hold is repaired only when it is below its margin after any setup repair. Otherwise the router's hold
# repair pads every endpoint that meets hold narrowly, all over a routed block.
if {$fix_hold || ($fix_setup && [sta::worst_slack -min] < $hold_margin)} {
    repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again
}

# LEGALIZE
# Cells that kept their master stay where they are; only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# CHANGES
set changed_insts [dict create]
set file [open $changes_file w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
        puts $file "added $name $master"
        dict set changed_insts $name 1
    } elseif {[dict get $masters $name] ne $master} {
        puts $file "resized $name [dict get $masters $name] $master"
        dict set changed_insts $name 1
    } elseif {[dict get $locations $name] ne [$inst getLocation]} {
        puts $file "moved $name $master"
        dict set changed_insts $name 1
    }
    dict unset masters $name
}
foreach name [lsort [dict keys $masters]] { puts $file "removed $name [dict get $masters $name]" }
close $file

# WIRES
# Every net whose pins changed, or that reaches a new, resized or moved cell, is routed again.
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set touched [expr {![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] ne [net_pins $net]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_insts [[$iterm getInst] getName]]} { set touched 1; break }
        }
    }
    if {$touched && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: [dict size $changed_insts] cells changed, $rerouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set violations 0
if {[file exists $::env(REPORTS_DIR)/5_4_eco_drc.rpt]} {
    set violations [llength [regexp -all -inline -line {^\s*violation type} [exec cat $::env(REPORTS_DIR)/5_4_eco_drc.rpt]]]
}
if {$violations} { error "eco: $violations routing violations after the ECO" }

# FILL
filler_placement $::env(FILL_CELLS)
global_connect

# TIMING AFTER THE ECO
extract_wires 5_4_eco_after
set after [misses]
report_misses "after the ECO" $after
write_db $::env(RESULTS_DIR)/5_route.odb
