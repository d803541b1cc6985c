# Stitches the scan flops into SCAN_CHAINS chains by placement, after global placement. The die is cut
# into as many stripes as chains, square to the edge of the scan ports (SCAN_PORT_EDGE, south or west),
# with the same number of flops in each. A chain runs away from that edge along one half of its stripe
# and back along the other, so it starts and ends near its ports. Where a
# chain moves to another clock, a lockup latch (DLLx1, open while its clock is low) clocked by the
# launching flop holds the data for half a cycle; every chain leaves through one to its scan_out port.

set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)
set first_port [expr {[info exists ::env(SCAN_FIRST_PORT)] ? $::env(SCAN_FIRST_PORT) : 0}]
set sync_first [expr {[info exists ::env(SCAN_SYNC_FIRST)] ? $::env(SCAN_SYNC_FIRST) : {}}]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set port_edge [expr {[info exists ::env(SCAN_PORT_EDGE)] ? $::env(SCAN_PORT_EDGE) : "south"}]
set across [dict get {south 1 west 2} $port_edge]
set along [dict get {south 2 west 1} $port_edge]

# CLOCK DOMAINS
# The clock port that a flop's clock pin traces back to, through buffers and clock gates.
set ::scan_domains [dict create]
proc clock_domain {net} {
    upvar #0 ::scan_domains known
    set start $net
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[dict exists $known $net]} { set found [dict get $known $net]; break }
        set ports [$net getBTerms]
        if {[llength $ports]} { set found [[lindex $ports 0] getName]; break }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { set found [$net getName]; break }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} { set next [$input getNet]; break }
        }
        if {$next eq ""} { set found [$net getName]; break }
        set net $next
    }
    dict set known $start $found
    return $found
}

# FLOPS
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set clock_net [[$inst findITerm CLK] getNet]
    lappend flops [list $inst $x $y [clock_domain $clock_net]]
}
set total [llength $flops]
if {$total < $chains} { error "scan: $total scan flops for $chains chains" }

proc matches_any {patterns name} {
    foreach pattern $patterns { if {[string match $pattern $name]} { return 1 } }
    return 0
}

# A synchronizer's first stage must not end a chain, nor a run of one clock that a lockup latch ends,
# since its output would then reach another clock or a port: within each run of one clock, such a flop
# moves to the front of the run.
proc sync_last {order patterns} {
    set result {}
    set start 0
    set count [llength $order]
    for {set i 0} {$i < $count} {incr i} {
        if {$i + 1 < $count && [lindex $order $i+1 3] eq [lindex $order $i 3]} continue
        set run [lrange $order $start $i]
        set turns 0
        while {[matches_any $patterns [[lindex $run end 0] getName]]} {
            if {[incr turns] > [llength $run]} {
                error "scan: a run of clock [lindex $run 0 3] holds only synchronizer first stages"
            }
            set run [linsert [lrange $run 0 end-1] 0 [lindex $run end]]
        }
        lappend result {*}$run
        set start [expr {$i + 1}]
    }
    return $result
}

# ORDER
set flops [lsort -integer -index $across $flops]
set ordered {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set from [expr {$chain * $total / $chains}]
    set to [expr {($chain + 1) * $total / $chains - 1}]
    set stripe [lrange $flops $from $to]
    # clk takes both ends of the chain, so that its ports are timed against clk alone; other clocks
    # sit in the middle.
    set domains [lmap flop $stripe { lindex $flop 3 }]
    set ranked [lsort -decreasing -integer -index 1 [lmap domain [lsort -unique $domains] {
        list $domain [llength [lsearch -all -exact $domains $domain]] }]]
    set main [expr {"clk" in $domains ? "clk" : [lindex $ranked 0 0]}]
    set members [lsearch -all -inline -exact -index 3 $stripe $main]
    set half [expr {[llength $members] / 2}]
    set order [lsort -integer -increasing -index $along [lrange $members 0 [expr {$half - 1}]]]
    foreach entry $ranked {
        if {[lindex $entry 0] eq $main} continue
        set others [lsearch -all -inline -exact -index 3 $stripe [lindex $entry 0]]
        lappend order {*}[lsort -integer -increasing -index $along $others]
    }
    lappend order {*}[lsort -integer -decreasing -index $along [lrange $members $half end]]
    lappend ordered [sync_last $order $sync_first]
}

# STITCH
proc lockup {block master name clock data location {out ""}} {
    set latch [odb::dbInst_create $block $master $name]
    [$latch findITerm CLK] connect $clock
    [$latch findITerm D] connect $data
    if {$out eq ""} { set out [odb::dbNet_create $block ${name}_q] }
    [$latch findITerm Q] connect $out
    $latch setLocation {*}$location
    $latch setPlacementStatus PLACED
    return $out
}

# Each port gets a net of its own name, so that a netlist written from the layout names the port's
# net after the port. The netlist ties scan outputs low, and the flow's buffer removal can join them to
# a tie cell's net with every other constant-low pin (at the top: the first partition's result inputs
# and unused queue bits). Such a net keeps its constant loads under another name, and only the output
# drivers and the ports come off it.
proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "scan: no port $name" }
    if {[$port getNet] ne "NULL"} { $port disconnect }
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        foreach other [$net getBTerms] { $other disconnect }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                $iterm disconnect
            }
        }
        if {$loads} {
            $net rename [string map {[ _ ] {}} $name]_tie
            puts "scan: $name shared its net with $loads constant pins, which keep it"
            set net "NULL"
        }
    }
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    } else {
        foreach iterm [$net getITerms] { $iterm disconnect }
    }
    $port connect $net
    return $net
}

# Each scan port gets a buffer of its own beside the pin, since the chain replaces the net that the
# flow's port buffer stood on.
proc port_buffer {block master name port_name input output} {
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set pin_box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {max([$core xMin], min([$core xMax] - 2000, [$pin_box xMin]))}] \
                        [expr {max([$core yMin], min([$core yMax] - 2000, [$pin_box yMin]))}]
    $buffer setPlacementStatus PLACED
    return $buffer
}
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

# SCAN_OUT_GATE names the enable port that gates every chain's output, so that scan outputs hold low
# in functional mode.
set gate_net ""
if {[info exists ::env(SCAN_OUT_GATE)] && $::env(SCAN_OUT_GATE) ne ""} {
    set gate_port [$block findBTerm $::env(SCAN_OUT_GATE)]
    if {$gate_port eq "NULL" || [$gate_port getNet] eq "NULL"} { error "scan: no net on port $::env(SCAN_OUT_GATE)" }
    set gate_net [$gate_port getNet]
}
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]

set lengths {}
set latches 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [expr {$first_port + $chain}]
    set in_name "scan_in\[$port\]"
    set previous [odb::dbNet_create $block scan_in_buffered_$port]
    port_buffer $block $buffer_master scan_in_buffer_$port $in_name [port_net $block $in_name] $previous
    set previous_domain ""
    set previous_inst ""
    foreach flop [lindex $ordered $chain] {
        lassign $flop inst x y domain
        if {$previous_domain ne "" && $domain ne $previous_domain} {
            set clock [[$previous_inst findITerm CLK] getNet]
            set previous [lockup $block $latch_master scan_lockup_${chain}_[incr latches] $clock $previous [$previous_inst getLocation]]
        }
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_qn_[$inst getName]]
            [$inst findITerm QN] connect $previous
        }
        set previous_domain $domain
        set previous_inst $inst
    }
    # The exit latch stands at its port, so that the half cycle it adds is not spent on the wire out.
    set clock [[$previous_inst findITerm CLK] getNet]
    set out_port [$block findBTerm "scan_out\[$port\]"]
    set pin_box [[lindex [$out_port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set at [list [expr {max([$core xMin], min([$core xMax] - 2000, [$pin_box xMin]))}] \
                 [expr {max([$core yMin], min([$core yMax] - 2000, [$pin_box yMin]))}]]
    set out_name "scan_out\[$port\]"
    set latched [lockup $block $latch_master scan_lockup_${chain}_exit $clock $previous $at]
    if {$gate_net ne ""} {
        set gated [odb::dbNet_create $block scan_out_gated_$port]
        set gate [odb::dbInst_create $block $gate_master scan_out_gate_$port]
        [$gate findITerm A] connect $latched
        [$gate findITerm B] connect $gate_net
        [$gate findITerm Y] connect $gated
        $gate setLocation {*}$at
        $gate setPlacementStatus PLACED
        set latched $gated
    }
    port_buffer $block $buffer_master scan_out_buffer_$port $out_name $latched [port_net $block $out_name]
    lappend lengths [llength [lindex $ordered $chain]]
}

# TIES
# The scan outputs were tied low in the netlist, through the flow's port buffers: remove the ties and
# buffers that now drive nothing, and put the new cells on the supplies.
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]] && ![string match BUF* [[$inst getMaster] getName]]} continue
        if {[string match spare_* [$inst getName]]} continue
        set used 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { set used 1 }
        }
        if {!$used} { odb::dbInst_destroy $inst; incr removed }
    }
}
global_connect

set mean [expr {double($total) / $chains}]
puts [format "scan: %d flops in %d chains, lengths %s (mean %.1f), %d lockup latches at clock crossings" \
    $total $chains [lsort -integer -unique $lengths] $mean $latches]
if {$gate_net ne ""} { puts "scan: chain outputs gated with [$gate_net getName]" }
