# MACRO CLOCKS
# The tree builder would put the register files on a macro tree of their own, clocked well apart from
# the registers that talk to them. Their clock pins come off the net here and go on the register tree
# after it is built (cts_post.tcl). A clock pin behind a port's clock gate stays on the gate, and the
# gate's own clock pin comes off instead.
set ::detached_clock_pins {}
set ::detached_gates {}
if {[info exists ::env(CTS_DETACHED_MACROS)]} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $::env(CTS_DETACHED_MACROS)} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} continue
            set driver ""
            foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
            if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
                if {[llength [$net getITerms]] != 2} {
                    error "cts: gate [$driver getName] of [$inst getName] drives more than the macro's pin"
                }
                set gate_clock [$driver findITerm CLK]
                lappend ::detached_gates [list [$driver getName] [$inst getName] [[$iterm getMTerm] getName] \
                    [[$gate_clock getNet] getName]]
                $gate_clock disconnect
                continue
            }
            lappend ::detached_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
            $iterm disconnect
        }
    }
    puts "cts: [llength $::detached_clock_pins] macro clock pins and [llength $::detached_gates] port clock gates detached"
}

# WIRES
# The platform's clock wires are priced at 51 ohm/um; the tree is routed on M5 and above.
set_wire_rc -clock -layer M5
