# Reads one level's hand-off views with the constraints of one mode as an integrator would, in a plain
# OpenROAD session. Run with, in the environment: CHECK_LEVEL, CHECK_MODE, HANDOFF_DIR (the hand-off
# folder) and PLATFORM_DIR. Exits 1 on any miss.

set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set folder $::env(HANDOFF_DIR)
set platform $::env(PLATFORM_DIR)
set failures 0

# EXCEPTIONS
# Message number, a pattern the whole message must match, and the reason it is let through. Each
# concerns the platform's own files, never a hand-off view.
set exceptions {
    STA-1212 {asap7sc7p5t_\w+_nldm_\d+\.lib\.gz line \d+, timing group from output port\.$}
        "the platform's cell Liberty has timing groups on some output pins, which the timer drops"
    STA-1111 {cell asap7sc7p5t_\w+/\w+ .* not found in cell asap7sc7p5t_\w+/\w+\.$}
        "the platform's fast and slow cell Liberty differ in a few arcs of the adder and XOR cells"
    STA-1140 {/fakeregfile_(64|128)x64\.lib line 1, library fakeregfile_(64|128)x64 already exists\.$}
        "the register files have a typical view only, which is read again for each corner"
}
set excused {}

proc pass {what} { puts "PASS $what" }
proc fail {what} { global failures; incr failures; puts "FAIL $what" }

# Runs a step with its messages captured. Any warning or error fails the step unless it is excused.
proc step {what script} {
    global exceptions excused
    utl::teeStringBegin
    set status [catch {uplevel 1 $script} message]
    set log [utl::teeStringEnd]
    set bad {}
    foreach line [split $log \n] {
        if {![regexp {^\[(WARNING|ERROR|CRITICAL) ([A-Z]+-\d+)\] (.*)$} $line -> kind id text] &&
            ![regexp {^(Warning|Error):? } $line -> kind]} continue
        set reason ""
        if {[info exists id]} {
            foreach {number pattern why} $exceptions {
                if {$number eq $id && [regexp -- $pattern $text]} { set reason $why; break }
            }
        }
        if {$reason ne ""} { dict incr excused $id } else { lappend bad $line }
        unset -nocomplain id
    }
    if {$status} { lappend bad "error: $message" }
    if {[llength $bad]} {
        fail "$what: [llength $bad] warnings or errors, first: [lindex $bad 0]"
        foreach line [lrange $bad 1 4] { puts "    $line" }
    } else {
        pass $what
    }
    return [expr {!$status}]
}

# LEF
source [file join [file dirname [info script]] handoff_libs.tcl]
set lefs [handoff_lefs $platform $folder $level]
lappend lefs $folder/$level/$level.lef
step "LEF: [llength $lefs] files, [file tail $folder/$level/$level.lef] last" {
    foreach lef $lefs { read_lef $lef }
}

# LIBERTY
# The level's own view is read beside its netlist, so that an error in either shows here.
step "Liberty: slow, fast and typical, with [file tail $folder/$level/${level}_slow.lib] and its corners" {
    read_handoff_liberty $platform $folder $level 1
}

# NETLIST
set linked [step "netlist: $level.v linked" {
    read_verilog $folder/$level/$level.v
    link_design $level
}]
if {!$linked} {
    puts "check_handoff $level $mode: $failures failed, the rest not run"
    exit 1
}

# PARASITICS
# A driver whose net reaches no load has no wire, so the SPEF has nothing to give it.
step "SPEF: $level.spef read" {
    read_spef $folder/$level/$level.spef
}
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set report [utl::teeStringEnd]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n?(.*)$} $report -> count listed partial partial_listed]} {
    fail "SPEF: annotation report not read"
} else {
    set loadless 0
    set missing {}
    foreach name [split [string trim $listed] \n] {
        set name [string trim $name]
        if {$name eq ""} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { set pin [get_ports -quiet $name] }
        set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
        set loads [expr {$net in {"" NULL} ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
        if {$pin ne "" && $loads == 0} { incr loadless } else { lappend missing $name }
    }
    if {[llength $missing] || $partial} {
        fail "SPEF: [llength $missing] loaded drivers unannotated, $partial partially: [lrange $missing 0 4] [lrange [string trim $partial_listed] 0 4]"
    } else {
        pass "SPEF: every loaded net annotated ($loadless drivers without a load and without a wire)"
    }
}

# CONSTRAINTS
# Sourcing a file is refused while the constraints are read, so that a file that still needs the
# sign-off command's budget file fails here even on a machine that has it. Reading several modes into
# one session with read_sdc -mode crashed the timer at create_clock, so each mode has a session of
# its own.
set sdc $folder/$level/constraints/$mode.sdc
rename source handoff_source
proc source {args} { error "the constraints source [lindex $args end]" }
if {![file exists $sdc]} {
    fail "SDC $mode: no [file tail $sdc]"
} elseif {[regexp -line {^.*(?:^|[\s\{"])/(?:opt|work|var|tmp|home|root)/.*$} [read [set file [open $sdc]]][close $file] found]} {
    fail "SDC $mode: names a path of this machine: $found"
} else {
    step "SDC $mode: [file tail $sdc] read with every name found" {
        read_sdc $sdc
    }
}
rename source {}
rename handoff_source source

foreach {id count} $excused {
    puts "INFO let through: $count of $id, [lindex $exceptions [expr {[lsearch -exact $exceptions $id] + 2}]]"
}
if {$failures} {
    puts "check_handoff $level $mode: $failures failed"
    exit 1
}
puts "check_handoff $level $mode: all passed"
