# Stand-alone constraints

source [file join [file dirname [info script]] handoff_setup.tcl]
set mode $env(HANDOFF_MODE)
set source_sdc $env(HANDOFF_SOURCE_SDC)
set output_sdc $env(HANDOFF_SDC)
set this_script [file normalize [info script]]
set constraint_dir [file dirname [file normalize $source_sdc]]

# The file and line of the constraint file that runs the current command, or
# nothing where a command runs from elsewhere (the helper, this script)
proc constraint_origin {} {
    for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {![dict exists $frame file] || [dict get $frame file] eq $::this_script} {
            continue
        }
        set file [file normalize [dict get $frame file]]
        if {[string match $::constraint_dir/* $file]} {
            return [list $file [dict get $frame line]]
        }
        return {}
    }
    return {}
}

proc record_constraint {command operation} {
    set origin [constraint_origin]
    if {[llength $origin]} {
        lappend ::recorded [list $command {*}$origin]
    }
}

# Remember the query behind each object list, so that the output names
# objects as the constraints did
proc record_query {command code result operation} {
    if {$code == 0 && $result ne "" && [llength [constraint_origin]] && ![dict exists $::queries $result]} {
        dict set ::queries $result [regsub -all {\s+} $command " "]
    }
}

# Trace the constraint and query commands while the mode's files are read
set recorded {}
set queries [dict create]
set constraint_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_clock_groups set_clock_sense set_sense set_propagated_clock set_timing_derate set_case_analysis
    set_disable_timing set_driving_cell set_drive set_input_transition set_load set_fanout_load
    set_input_delay set_output_delay set_false_path set_multicycle_path set_max_delay set_min_delay
    group_path set_max_transition set_max_capacitance set_max_fanout set_ideal_network set_ideal_latency
    set_data_check set_clock_gating_check set_logic_zero set_logic_one set_logic_dc set_units
    set_operating_conditions set_wire_load_model set_max_area set_resistance set_port_fanout_number
}
set query_commands {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
    all_inputs all_outputs all_clocks all_registers
}
foreach name $constraint_commands {
    if {[info commands $name] ne ""} {
        trace add execution $name enter record_constraint
    }
}
foreach name $query_commands {
    if {[info commands $name] ne ""} {
        trace add execution $name leave record_query
    }
}

# Read the mode's constraints as the flow does, behind the built tree
set ::clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]
foreach name $constraint_commands {
    if {[info commands $name] ne ""} {
        trace remove execution $name enter record_constraint
    }
}
foreach name $query_commands {
    if {[info commands $name] ne ""} {
        trace remove execution $name leave record_query
    }
}
puts "handoff: [llength $recorded] constraints read from $source_sdc"

# Take the comment block nearest above a line, across code and blank lines
set file_lines [dict create]
proc comment_above {file line} {
    if {![dict exists $::file_lines $file]} {
        set channel [open $file]
        dict set ::file_lines $file [split [read $channel] \n]
        close $channel
    }
    set lines [dict get $::file_lines $file]
    set index [expr {$line - 2}]
    while {$index >= 0 && ![string match "#*" [string trim [lindex $lines $index]]]} {
        incr index -1
    }
    set block {}
    while {$index >= 0 && [string match "#*" [string trim [lindex $lines $index]]]} {
        set block [linsert $block 0 [string trim [lindex $lines $index]]]
        incr index -1
    }
    return [list "$file:[expr {$index + 2}]" $block]
}

# Write an argument as a query where a query made it
proc render_argument {argument} {
    if {[lindex $argument 0] eq "get_pins" && [llength $argument] == 2} {
        return "\[get_pins [list [lindex $argument 1]]\]"
    }
    if {[dict exists $::queries $argument]} {
        return "\[[dict get $::queries $argument]\]"
    }
    if {[regexp {_[0-9a-f]+_p_[A-Za-z]+} $argument]} {
        error "handoff: an object list that no query of the constraints made: [string range $argument 0 80]"
    }
    return [list $argument]
}

# Clock arrival at a reference pin, early and late, in ps
proc reference_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "handoff: no rising clock arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

# Name the reference pin that the helper chose, and note its clock arrival.
# Numbers in its place do not reproduce the flow's slack: the timer credits
# the clock reconvergence pessimism between each launching register and the
# reference to a path to an output, which differs from path to path, and it
# adds a generated clock's insertion to a port delay without a reference.
proc resolve_port_delay {words} {
    set index [lsearch -exact $words -reference_pin]
    if {$index < 0} {
        return [list $words {}]
    }
    set pin [lindex $words $index+1]
    set name [get_full_name $pin]
    lset words $index+1 [list get_pins $name]
    set clock [lindex $words [lsearch -exact $words -clock]+1]
    lassign [reference_arrival $pin] early late
    return [list $words [list $clock $name $early $late]]
}

set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis
                        set_disable_timing set_clock_groups set_clock_sense set_sense}
set clock_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition}

# Compose the file: each constraint under the comment block of its source
set root [file dirname $constraint_dir]
set relative_sdc [string map [list $root/ {}] [file normalize $source_sdc]]
set text {}
lappend text "# Generated by flow/handoff_sdc.tcl from $relative_sdc on $results_dir/6_final.odb at the $corner corner"
lappend text "# [dict get {tile rxdsp_tile top rxdsp_top} $level] $mode mode, $corner corner"
lappend text ""
lappend text "# Times are in ps and capacitances in fF, the units of the kit's Liberty. Port"
lappend text "# delays count from the clock arrival at the register nearest the mean"
lappend text "# arrival of its clock at this corner, which is named as the reference pin."
set written_blocks {}
set written_references {}
set clocks_done 0
set count 0
foreach entry $recorded {
    lassign $entry command file line
    set name [lindex $command 0]
    if {$name eq "set_propagated_clock"} {
        continue
    }
    if {!$clocks_done && $name ni $clock_commands} {
        lappend text "" "# Time the clocks through the built tree" "set_propagated_clock \[all_clocks\]"
        set clocks_done 1
    }
    lassign [comment_above $file $line] key block
    if {$name in $exception_commands && ![llength $block]} {
        error "handoff: $name at $file:$line has no comment to give its reason"
    }
    if {$key ni $written_blocks && [llength $block]} {
        lappend text "" {*}$block
        lappend written_blocks $key
    }
    set reference {}
    if {$name in {set_input_delay set_output_delay}} {
        lassign [resolve_port_delay $command] command reference
    }
    if {[llength $reference]} {
        lassign $reference clock pin early late
        if {"$clock,$pin" ni $written_references} {
            lappend text "# $clock delays count from the clock arrival at $pin,"
            lappend text [format "# %.3f ps early and %.3f ps late at the %s corner" $early $late $corner]
            lappend written_references "$clock,$pin"
        }
    }
    lappend text [join [concat [list [lindex $command 0]] [lmap word [lrange $command 1 end] { render_argument $word }]]]
    incr count
}
file mkdir [file dirname $output_sdc]
set channel [open $output_sdc w]
puts $channel [join $text \n]
close $channel
puts "handoff: wrote $count constraints to $output_sdc"
