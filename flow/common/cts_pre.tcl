# MACRO CLOCKS
# The tree builder would put the register files on a macro tree of their own, clocked well apart from
# the registers that talk to them. Their clock pins come off the net here and go on the register tree
# after it is built (cts_post.tcl).
set ::detached_clock_pins {}
if {[info exists ::env(CTS_DETACHED_MACROS)]} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $::env(CTS_DETACHED_MACROS)} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} continue
            lappend ::detached_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
            $iterm disconnect
        }
    }
    puts "cts: [llength $::detached_clock_pins] macro clock pins detached"
}

# WIRES
# The platform's clock wires are priced at 51 ohm/um; the tree is routed on M5 and above.
set_wire_rc -clock -layer M5
