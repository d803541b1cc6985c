# Writes the netlist of a level (BREAK_DB in, BREAK_OUT out) with one scan fault (BREAK_FAULT) for
# scan-check-top to find.
read_db $::env(BREAK_DB)
set block [ord::get_db_block]
set fault $::env(BREAK_FAULT)

proc swap_nets {first second} {
    set first_net [$first getNet]
    set second_net [$second getNet]
    if {$first_net eq "NULL" || $second_net eq "NULL" || $first_net eq $second_net} {
        error "break: no two nets to swap"
    }
    $first disconnect
    $second disconnect
    $first connect $second_net
    $second connect $first_net
}

# The scan flops by name, so that each fault falls on the same flop for a given database.
set flops [lsort [lmap inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    $inst getName
}]]
set count [llength $flops]
if {$count < 3} { error "break: $count scan flops" }
set middle [$block findInst [lindex $flops [expr {$count / 2}]]]

switch $fault {
    cross {
        # Chains 0 and 1 of u_part3 exchange their inputs at the top.
        set part [$block findInst u_part3]
        if {$part eq "NULL"} { error "break: no u_part3" }
        swap_nets [$part findITerm {scan_in[0]}] [$part findITerm {scan_in[1]}]
        set where "u_part3 scan_in\[0\] and scan_in\[1\]"
    }
    enable {
        # One flop's scan enable on a tie cell, so that it takes its functional input in shift.
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] break_tie]
        set low [odb::dbNet_create $block break_low]
        [$tie findITerm L] connect $low
        [$middle findITerm SE] disconnect
        [$middle findITerm SE] connect $low
        set where [$middle getName]
    }
    cut {
        [$middle findITerm SI] disconnect
        set where [$middle getName]
    }
    swap {
        # Two flops a third and two thirds down the list exchange their scan inputs.
        set first [$block findInst [lindex $flops [expr {$count / 3}]]]
        set second [$block findInst [lindex $flops [expr {2 * $count / 3}]]]
        swap_nets [$first findITerm SI] [$second findITerm SI]
        set where "[$first getName] and [$second getName]"
    }
    default {
        error "break: unknown fault $fault"
    }
}
puts "break: $fault at $where"
write_verilog $::env(BREAK_OUT)
