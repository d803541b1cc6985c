set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set folder $::env(HANDOFF_DIR)
set source_sdc $::env(HANDOFF_SDC)
set platform $::env(PLATFORM_DIR)

proc fail {message} {
    puts "FAIL handoff_sdc $::level $::mode: $message"
    exit 1
}

# LIBRARIES
source [file join [file dirname [info script]] handoff_libs.tcl]
foreach lef [handoff_lefs $platform $folder $level] { read_lef $lef }
suppress_message STA 1212
read_handoff_liberty $platform $folder $level

# DESIGN
read_verilog $folder/$level/$level.v
link_design $level
read_spef $folder/$level/$level.spef

# RECORDING
# Each SDC command that the committed file calls is noted with its objects by name, in the same form
# as the calls of the written file further down.
namespace eval handoff {
    variable commands {create_clock create_generated_clock set_clock_latency set_clock_uncertainty
        set_clock_transition set_propagated_clock set_clock_groups set_case_analysis set_false_path
        set_multicycle_path set_max_delay set_min_delay set_disable_timing set_input_delay set_output_delay
        set_driving_cell set_load set_input_transition set_timing_derate set_max_transition
        set_max_capacitance set_max_fanout}
    variable path_options {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}
    variable valued [dict create \
        create_clock {-name -period -waveform -comment} \
        create_generated_clock {-name -source -master_clock -divide_by -multiply_by -duty_cycle -edges -edge_shift -comment} \
        set_clock_latency {-clock} \
        set_clock_uncertainty {-from -to -rise_from -fall_from -rise_to -fall_to} \
        set_clock_groups {-name -group -comment} \
        set_false_path [list {*}$path_options -comment] \
        set_multicycle_path [list {*}$path_options -comment] \
        set_max_delay [list {*}$path_options -comment] \
        set_min_delay [list {*}$path_options -comment] \
        set_disable_timing {-from -to} \
        set_input_delay {-clock -reference_pin} \
        set_output_delay {-clock -reference_pin} \
        set_driving_cell {-lib_cell -library -pin -from_pin -input_transition_rise -input_transition_fall -multiply_by} \
        set_load {-corner} \
        set_input_transition {-clock} \
        set_units {-time -capacitance -resistance -voltage -current -power -distance}]
    # Pairs of flags where neither flag means both.
    variable pairs [dict create \
        set_clock_latency {{-min -max} {-rise -fall} {-early -late}} \
        set_clock_uncertainty {{-setup -hold}} \
        set_false_path {{-setup -hold} {-rise -fall}} \
        set_multicycle_path {{-rise -fall}} \
        set_max_delay {{-rise -fall}} \
        set_min_delay {{-rise -fall}} \
        set_input_delay {{-min -max} {-rise -fall}} \
        set_output_delay {{-min -max} {-rise -fall}} \
        set_driving_cell {{-min -max} {-rise -fall}} \
        set_load {{-min -max}} \
        set_input_transition {{-min -max} {-rise -fall}} \
        set_timing_derate {{-early -late} {-rise -fall} {-clock -data}}]
    variable records {}

    proc object_name {item} {
        if {![regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} $item -> type]} { return $item }
        if {$type in {Clock LibertyCell LibertyPort LibertyLibrary}} { return [sta::get_name $item] }
        return [sta::get_full_name $item]
    }

    # A value as a flat list of names: objects of the session or names from a written file.
    proc names {value} {
        set found {}
        foreach item $value {
            foreach inner $item { lappend found [object_name $inner] }
        }
        return [lsort -unique $found]
    }

    proc number {value} {
        if {[string is double -strict $value]} { return [format %.6g $value] }
        return $value
    }

    # Cartesian product of lists of words.
    proc product {lists} {
        set result {{}}
        foreach words $lists {
            set next {}
            foreach prefix $result {
                foreach word $words { lappend next [list {*}$prefix $word] }
            }
            set result $next
        }
        return $result
    }

    # Records of one call: one line for each object, each from and to, and each flag of a pair that the
    # call left open.
    proc normalize {command arguments} {
        variable valued
        variable pairs
        variable path_options
        set takes [expr {[dict exists $valued $command] ? [dict get $valued $command] : {}}]
        set options {}
        set flags {}
        set positional {}
        for {set i 0} {$i < [llength $arguments]} {incr i} {
            set word [lindex $arguments $i]
            if {[regexp {^-[A-Za-z_]+$} $word]} {
                if {$word in $takes} {
                    dict lappend options $word [lindex $arguments [incr i]]
                } else {
                    lappend flags $word
                }
            } else {
                lappend positional $word
            }
        }
        set flags [lsearch -all -inline -not -exact $flags -add_delay]
        set key [list $command]
        set expand {}

        switch -- $command {
            create_clock - create_generated_clock {
                set sources [names [lindex $positional 0]]
                set name [expr {[dict exists $options -name] ? [lindex [dict get $options -name] 0] : [lindex $sources 0]}]
                lappend key name=$name sources=$sources
                if {$command eq "create_clock"} {
                    set period [number [lindex [dict get $options -period] 0]]
                    set waveform [expr {[dict exists $options -waveform] ? [lindex [dict get $options -waveform] 0] : [list 0 [expr {$period / 2.0}]]}]
                    lappend key period=$period waveform=[lmap edge $waveform { number $edge }]
                }
                dict for {option values} $options {
                    if {$option in {-name -period -waveform -comment}} continue
                    lappend key $option=[lmap value $values { names $value }]
                }
                lappend key flags=[lsort $flags]
                return [list [join $key |]]
            }
            set_case_analysis {
                set value [dict get {0 0 1 1 zero 0 one 1 rise rising rising rising fall falling falling falling} [lindex $positional 0]]
                lappend key value=$value
                lappend expand [names [lindex $positional 1]]
            }
            set_false_path - set_multicycle_path - set_max_delay - set_min_delay {
                if {$command eq "set_multicycle_path" && "-setup" ni $flags && "-hold" ni $flags} { lappend flags -setup }
                if {[llength $positional]} { lappend key value=[number [lindex $positional 0]] }
                set throughs {}
                foreach option $path_options {
                    if {![dict exists $options $option]} continue
                    if {[string match *through $option]} {
                        foreach value [dict get $options $option] { lappend throughs $option=[join [names $value] ,] }
                    } else {
                        lappend key $option=*
                        lappend expand [lmap name [names [dict get $options $option]] { string cat $option= $name }]
                    }
                }
                lappend key through=[join $throughs \;]
            }
            set_timing_derate {
                set kinds [lmap flag $flags { if {$flag in {-cell_delay -net_delay -cell_check}} { set flag } else continue }]
                if {![llength $kinds]} { set kinds {-cell_delay -net_delay} }
                set flags [lmap flag $flags { if {$flag in {-cell_delay -net_delay -cell_check}} continue else { set flag } }]
                lappend key value=[number [lindex $positional 0]]
                lappend expand $kinds
                set objects [names [lindex $positional 1]]
                # A library cell is named with or without its library, by the session or the written file.
                lappend expand [expr {[llength $objects] ? [lmap name $objects { lindex [split $name /] end }] : {design}}]
            }
            set_input_delay - set_output_delay {
                lappend key value=[number [lindex $positional 0]]
                foreach option {-clock -reference_pin} {
                    lappend key $option=[expr {[dict exists $options $option] ? [names [dict get $options $option]] : ""}]
                }
                lappend expand [names [lindex $positional 1]]
            }
            set_driving_cell {
                foreach option {-lib_cell -pin -from_pin -multiply_by} {
                    lappend key $option=[expr {[dict exists $options $option] ? [lindex [dict get $options $option] 0] : ""}]
                }
                foreach option {-input_transition_rise -input_transition_fall} {
                    lappend key $option=[number [expr {[dict exists $options $option] ? [lindex [dict get $options $option] 0] : 0}]]
                }
                lappend expand [names [lindex $positional 0]]
            }
            set_load {
                if {"-pin_load" ni $flags && "-wire_load" ni $flags} { lappend flags -pin_load }
                lappend key value=[number [lindex $positional 0]]
                lappend expand [names [lindex $positional 1]]
            }
            set_clock_groups {
                lappend key groups=[lsort [lmap group [dict get $options -group] { join [names $group] , }]]
            }
            set_disable_timing {
                foreach option {-from -to} {
                    lappend key $option=[expr {[dict exists $options $option] ? [lindex [dict get $options $option] 0] : ""}]
                }
                lappend expand [names [lindex $positional 0]]
            }
            default {
                # A value and objects, or only objects: latency, uncertainty, transition and limits.
                if {[llength $positional] > 1 || [string is double -strict [lindex $positional 0]]} {
                    lappend key value=[number [lindex $positional 0]]
                    set objects [lindex $positional 1]
                } else {
                    set objects [lindex $positional 0]
                }
                dict for {option values} $options { lappend key $option=[names $values] }
                lappend expand [expr {[llength $objects] ? [names $objects] : {design}}]
            }
        }

        if {[dict exists $pairs $command]} {
            foreach pair [dict get $pairs $command] {
                set given [lmap flag $pair { if {$flag in $flags} { set flag } else continue }]
                set flags [lmap flag $flags { if {$flag in $pair} continue else { set flag } }]
                lappend expand [expr {[llength $given] ? $given : $pair}]
            }
        }
        lappend key flags=[lsort $flags]
        return [lmap combination [product $expand] { join [list {*}$key {*}$combination] | }]
    }

    proc record {command arguments} {
        variable records
        lappend records {*}[normalize $command $arguments]
    }

    # The timer reads the text of the calling command as a list, so the call is built as one.
    proc relay {command args} {
        record $command $args
        set call [list ::handoff_$command {*}$args]
        uplevel 1 $call
    }

    proc wrap {} {
        variable commands
        set commands [lmap command $commands { if {[info commands ::$command] eq ""} continue else { set command } }]
        foreach command $commands {
            rename ::$command ::handoff_$command
            interp alias {} ::$command {} ::handoff::relay $command
        }
    }

    proc unwrap {} {
        variable commands
        foreach command $commands {
            rename ::$command {}
            rename ::handoff_$command ::$command
        }
    }
}

# COMMITTED CONSTRAINTS
# The budget file resolves port budgets against the built tree, as it does at sign-off.
set ::clock_tree_built 1
handoff::wrap
utl::teeStringBegin
set status [catch {read_sdc $source_sdc} message]
set sdc_log [utl::teeStringEnd]
handoff::unwrap
if {$status} { fail "reading [file tail $source_sdc]: $message" }
set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $sdc_log]
if {[llength $warnings]} { fail "reading [file tail $source_sdc]: [join [lrange $warnings 0 4] {; }]" }

# The budget file sets clocks propagated through the timer's own commands.
foreach clock [all_clocks] {
    if {[$clock is_propagated]} { lappend handoff::records {*}[handoff::normalize set_propagated_clock [list $clock]] }
}
set expected [lsort -unique $handoff::records]

# WRITTEN CONSTRAINTS
# write_sdc writes a library cell once for each corner's copy of its library, so repeated commands
# are dropped. The units go first, since the values are in the libraries' units.
set time_unit [dict get {1e-09 ns 1e-12 ps} [format %.0e [sta::unit_scale time]]]
set capacitance_unit [dict get {1e-12 pF 1e-15 fF} [format %.0e [sta::unit_scale capacitance]]]
if {[info exists ::env(HANDOFF_COMPARE)]} {
    set file [open $::env(HANDOFF_COMPARE)]
    set written [read $file]
    close $file
} else {
    set out $::env(HANDOFF_OUT)
    write_sdc -no_timestamp $out.raw
    set file [open $out.raw]
    set raw [split [read $file] \n]
    close $file
    file delete $out.raw

    set lines [list \
        "# Generated by scripts/handoff_sdc.tcl from constraints/$level/[file tail $source_sdc] on the routed $level" \
        "# at its slow, fast and typical corners. Port delays refer to the register clock pin nearest the mean" \
        "# clock arrival at every corner. Do not edit." \
        "set_units -time $time_unit -capacitance $capacitance_unit"]
    set seen {}
    set command ""
    foreach line $raw {
        append command $line \n
        if {[string index $line end] eq "\\"} continue
        if {[regexp {^\s*(#|$)} $command] || ![dict exists $seen $command]} {
            dict set seen $command 1
            lappend lines [string trimright $command \n]
        }
        set command ""
    }
    set written [join $lines \n]
}

# STANDING ALONE
# The written file is run in an interpreter that has only list and the SDC commands, which note
# their calls: a variable, a procedure or a sourced file fails there.
foreach pattern {{^\s*source\M} {/(opt|work|var|tmp|home|root)/} {clock_arrival|mean_arrival|clock_tree_built}} {
    if {[regexp -line -- "^.*$pattern.*\$" $written found]} { fail "written file still names the budget file or a path: $found" }
}
namespace eval handoff {
    variable written_records {}
    variable units {}
    proc take {command args} {
        variable written_records
        lappend written_records {*}[normalize $command $args]
    }
    proc lookup {kind args} {
        set patterns [lindex $args end]
        if {[llength $args] != 1} { error "get_$kind with options: $args" }
        if {$kind eq "lib_cells"} { return [lmap name $patterns { lindex [split $name /] end }] }
        return $patterns
    }
    proc units {args} { variable units $args }
}
set reader [interp create]
foreach command [$reader eval {info commands}] {
    if {$command ne "list"} { $reader hide $command }
}
foreach kind {ports pins cells nets clocks lib_cells} { $reader alias get_$kind ::handoff::lookup $kind }
foreach command $handoff::commands { $reader alias $command ::handoff::take $command }
$reader alias current_design list
$reader alias set_units ::handoff::units
if {[catch {$reader eval $written} message]} { fail "written file does not stand alone: $message" }
interp delete $reader
if {$handoff::units ne [list -time $time_unit -capacitance $capacitance_unit]} { fail "units not written" }

# COMPARISON
set got [lsort -unique $handoff::written_records]
set missing {}
set extra {}
foreach record $expected { if {[lsearch -sorted -exact $got $record] < 0} { lappend missing $record } }
foreach record $got { if {[lsearch -sorted -exact $expected $record] < 0} { lappend extra $record } }
if {[llength $missing] || [llength $extra]} {
    foreach record [lrange $missing 0 9] { puts "missing: $record" }
    foreach record [lrange $extra 0 9] { puts "extra: $record" }
    fail "[llength $missing] constraints missing and [llength $extra] added in the written file"
}
set references [regexp -all -line {^set_(?:in|out)put_delay .*-reference_pin} $written]
set kept "[llength $expected] constraints kept, $references port delays with a reference pin"
if {[info exists ::env(HANDOFF_COMPARE)]} {
    puts "handoff_sdc $level $mode: [file tail $::env(HANDOFF_COMPARE)] matches the committed constraints, $kept"
    exit 0
}

set file [open $out.new w]
puts $file $written
close $file
file rename -force $out.new $out
puts "handoff_sdc $level $mode: $kept, [file tail $out] written"
