# Spare cell clusters on a routed level

if {$env(FLOW_LEVEL) eq "top"} {
    source [file join [file dirname [info script]] top_setup.tcl]
} else {
    source [file join [file dirname [info script]] setup.tcl]
}
source $flow_dir/eco_procs.tcl
source $flow_dir/spare_procs.tcl
source $flow_dir/spares_$env(FLOW_LEVEL).cfg

# Load the routed start and note every cell and wire
set clock_tree_built 1
read_timing_libraries
read_db $env(SPARE_START)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
eco_record_start
set start_wires [spare_wire_prints]
puts "spares: [dict size $start_wires] start nets have wires"

# Find the control registers
set registers [spare_control_registers [spare_read_slices $results_dir/slices.tsv]]
puts "spares: [llength $registers] control registers"

# Open the router's session of edits
global_route -start_incremental

# Aim each cluster at its registers and make its tie nets
set clusters [dict create]
foreach {cluster patterns column} $spare_clusters {
    set group [join $patterns " "]
    if {$column ne "-"} {
        append group " within the column of $column"
    }
    set served [spare_query $registers $patterns $column]
    if {[llength $served] == 0} {
        error "spares: no control register matches cluster $cluster ($group)"
    }
    lassign [spare_aim $served $column] aim_x aim_y
    puts [format "spares: cluster %-11s aims at %7.2f %6.2f um, %4d registers of %s" \
        $cluster $aim_x $aim_y [llength $served] $group]
    dict set clusters $cluster [dict create group $group cells {} \
        aim [list [ord::microns_to_dbu $aim_x] [ord::microns_to_dbu $aim_y]] \
        low [eco_net spare_${cluster}_lo] high [eco_net spare_${cluster}_hi]]
}

# Where the settings give spare_cover, aim one more cluster at each control
# register that lies farther than that from every aim, the farthest first.
# A column's cluster aims at the middle of its registers, so a register at
# the column's edge can lie over 50 um from it.
if {[info exists spare_cover]} {
    set extra 0
    while 1 {
        set worst ""
        foreach register $registers {
            lassign $register name x y
            set nearest ""
            dict for {cluster fields} $clusters {
                lassign [dict get $fields aim] aim_x aim_y
                set distance [expr {hypot($x - [ord::dbu_to_microns $aim_x], $y - [ord::dbu_to_microns $aim_y])}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
            if {$nearest > $spare_cover && ($worst eq "" || $nearest > [lindex $worst 0])} {
                set worst [list $nearest $name $x $y]
            }
        }
        if {$worst eq ""} {
            break
        }
        lassign $worst distance name x y
        set cluster reach$extra
        puts [format "spares: cluster %-11s aims at %7.2f %6.2f um, at %s, %.1f um from every other aim" \
            $cluster $x $y $name $distance]
        dict set clusters $cluster [dict create group "reach of $name" cells {} \
            aim [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]] \
            low [eco_net spare_${cluster}_lo] high [eco_net spare_${cluster}_hi]]
        incr extra
    }
}

# Make the cells: every input tied low, the flops' clock and scan pins too,
# and every output left open. A cluster serves a fix of about eight gates and
# the hold repair of one register, with kinds the design already uses: the
# gates and a buffer, three of the top's 25 ps delay cells and two scan
# flops. The tie-high cell holds a net ready for an ECO that needs a one.
set spare_content {
    tielo  tielo  TIELOx1_ASAP7_75t_L   1
    tiehi  tiehi  TIEHIx1_ASAP7_75t_L   1
    nand2  nand   NAND2x1_ASAP7_75t_R   2
    nor2   nor    NOR2x1_ASAP7_75t_R    2
    inv    inv    INVx1_ASAP7_75t_R     3
    aoi22  aoi    AOI22x1_ASAP7_75t_L   1
    oai22  oai    OAI22x1_ASAP7_75t_R   1
    xor2   xor    XOR2x2_ASAP7_75t_R    1
    buf    buf    BUFx2_ASAP7_75t_R     1
    delay  delay  HB3xp67_ASAP7_75t_R   3
    flop   flop   SDFHx1_ASAP7_75t_R    2
}
dict for {cluster fields} $clusters {
    foreach {role kind master count} $spare_content {
        for {set index 0} {$index < $count} {incr index} {
            set inst [eco_cell spare_${cluster}_$kind[expr {$role in {tielo tiehi} ? "" : $index}] $master]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[$mterm getIoType] eq "INPUT"} {
                    eco_connect $inst [$mterm getName] [dict get $fields low]
                } elseif {$role eq "tielo"} {
                    eco_connect $inst [$mterm getName] [dict get $fields low]
                } elseif {$role eq "tiehi"} {
                    eco_connect $inst [$mterm getName] [dict get $fields high]
                }
            }
            dict set clusters $cluster cells [linsert [dict get $clusters $cluster cells] end [list $inst $role]]
        }
    }
}
puts "spares: [llength $eco_new_cells] cells in [dict size $clusters] clusters"

# Place the cells in the free sites nearest their aims, taking out the fill
# there and leaving every start cell in place. The first flop goes nearest the
# registers, the second nearest the first and the rest nearest the two,
# because a flop needs a gap of 25 sites free of M2 wires, and such gaps lie
# farther apart. Where the second lands more than 3 um from the first, the
# first is placed again nearest the second.
foreach pass {first second pull rest} {
    set placing {}
    dict for {cluster fields} $clusters {
        set flops {}
        set others {}
        foreach cell [dict get $fields cells] {
            if {[lindex $cell 1] eq "flop"} {
                lappend flops [lindex $cell 0]
            } else {
                lappend others [lindex $cell 0]
            }
        }
        switch $pass {
            first {
                set aim [dict get $fields aim]
                set insts [lrange $flops 0 0]
            }
            second {
                set aim [eco_center [lindex $flops 0]]
                set insts [lrange $flops 1 1]
            }
            pull {
                lassign [eco_center [lindex $flops 0]] first_x first_y
                set aim [eco_center [lindex $flops 1]]
                set insts {}
                if {abs($first_x - [lindex $aim 0]) + abs($first_y - [lindex $aim 1]) > [ord::microns_to_dbu 3.0]} {
                    set insts [lrange $flops 0 0]
                    [lindex $flops 0] setPlacementStatus NONE
                }
            }
            rest {
                lassign [eco_center [lindex $flops 0]] first_x first_y
                lassign [eco_center [lindex $flops 1]] second_x second_y
                set aim [list [expr {($first_x + $second_x) / 2}] [expr {($first_y + $second_y) / 2}]]
                set insts $others
            }
        }
        foreach inst $insts {
            dict set eco_fixed_aims [$inst getName] $aim
            lappend placing $inst
        }
    }
    if {[llength $placing] > 0} {
        spare_place $placing
    }
}
eco_check_start_places placement

# Check the placement rather than legalize it. Every cell already stands on
# free sites of a row, and with the start and fill locked the detailed placer
# counts the top as over full (DPL-0038).
check_placement

# Route the tie nets with every start wire held fixed, so that the router
# leads the new wires round them instead of moving them. A spare whose pin
# the fixed wires shut in (DRT-0073), or that takes part in a violation,
# moves to other free sites next to its cluster, and the route runs again.
set start_types [dict create]
foreach net [$block getNets] {
    if {[dict exists $start_wires [$net getName]]} {
        dict set start_types [$net getName] [$net getWireType]
        $net setWireType FIXED
    }
}
eco_destroy_changed_wires
global_route -end_incremental -congestion_report_file $results_dir/spare_congestion.rpt
set moves 0
for {set round 1} {1} {incr round} {
    set failed [catch {with_output_to_variable route_text {detailed_route -output_drc $results_dir/spare_route_drc.rpt \
        -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 0}} message]
    puts -nonewline $route_text
    if {$failed && $message ne "DRT-0073"} {
        error "spares: detailed routing failed ($message)"
    }
    if {$failed} {
        set culprits [lsort -unique [lmap {match name} [regexp -all -inline {No access point for (spare_[^/ ]+)/} $route_text] { set name }]]
    } else {
        set culprits [spare_drc_culprits $results_dir/spare_route_drc.rpt]
    }
    puts "spares: route $round, [llength $culprits] spares to move"
    if {[llength $culprits] == 0} {
        break
    }
    if {$round == 40} {
        error "spares: spares still shut in or in violation after $round routes: $culprits"
    }
    global_route -start_incremental
    spare_move_cells $culprits $clusters
    incr moves [llength $culprits]
    eco_destroy_changed_wires
    global_route -end_incremental -congestion_report_file $results_dir/spare_congestion.rpt
}
puts "spares: $moves moves in $round routes"
dict for {name type} $start_types {
    [$block findNet $name] setWireType $type
}
eco_check_start_places routing
set drc_count [spare_drc_count $results_dir/spare_route_drc.rpt]
set changed_wires [spare_changed_wires $start_wires]

# Keep every spare and tie out of repair until an ECO uses it
foreach inst $eco_new_cells {
    $inst setDoNotTouch 1
}

# Fill the gaps around the clusters, join the supplies and check
filler_placement -prefix SPARE_FILLER_ [concat {*}[lmap flavor {L R SL} {list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor}]]
global_connect
check_placement

# Write the spare list, with each cell's centre
set microns [$block getDbUnitsPerMicron]
set channel [open $results_dir/spares.tsv w]
puts $channel "# Generated by flow/spares.tcl from $env(SPARE_START); do not edit"
puts $channel [join {cluster group instance master role x_um y_um} \t]
set kinds [dict create]
set ties {}
set centres [dict create]
dict for {cluster fields} $clusters {
    set xs {}
    set ys {}
    foreach cell [dict get $fields cells] {
        lassign $cell inst role
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
        lappend xs $x
        lappend ys $y
        puts $channel [join [list $cluster [dict get $fields group] [$inst getName] [[$inst getMaster] getName] $role \
            [format %.3f $x] [format %.3f $y]] \t]
        dict incr kinds "$role [[$inst getMaster] getName]"
        if {$role in {tielo tiehi}} {
            lappend ties [$inst getName]
        }
    }
    dict set centres $cluster [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
close $channel

# Report where each cluster stands and how far it spreads
dict for {cluster fields} $clusters {
    set boxes [lmap cell [dict get $fields cells] { [lindex $cell 0] getBBox }]
    set width [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] - [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]}]
    set height [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] - [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]}]
    lassign [dict get $centres $cluster] x y
    lassign [dict get $fields aim] aim_x aim_y
    puts [format "spares: cluster %-11s centre %7.2f %6.2f um, %4.1f um from its aim, spans %.2f x %.2f um" $cluster $x $y \
        [expr {hypot($x - $aim_x / double($microns), $y - $aim_y / double($microns))}] \
        [expr {$width / double($microns)}] [expr {$height / double($microns)}]]
}

# Count what was added, by kind
dict for {kind count} $kinds {
    puts [format "spares: added %4d %s" $count $kind]
}
set spare_count [expr {[llength $eco_new_cells] - [llength $ties]}]

# Share of the placed cells, with fill, taps and the spares' ties left out
set placed 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![eco_placed $inst] || [eco_is_fill $master] || [string match TAPCELL* $master] || [$inst getName] in $ties} {
        continue
    }
    incr placed
}
puts [format "spares: share %d spares of %d placed cells = %.2f %%" $spare_count $placed [expr {100.0 * $spare_count / $placed}]]

# Distance from each control register to the nearest cluster centre, the
# mean of its cells' centres
set worst {0.0 - -}
set beyond 0
foreach register $registers {
    lassign $register name x y
    set nearest ""
    dict for {cluster centre} $centres {
        set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $cluster]
        }
    }
    if {[lindex $nearest 0] > $spare_reach} {
        incr beyond
    }
    if {[lindex $nearest 0] > [lindex $worst 0]} {
        set worst [list [lindex $nearest 0] $name [lindex $nearest 1]]
    }
}
puts [format "spares: worst control register %s at %.2f um from cluster %s, %d of %d beyond %.0f um" \
    [lindex $worst 1] [lindex $worst 0] [lindex $worst 2] $beyond [llength $registers] $spare_reach]

# Routing faults and start wires the router moved
puts "spares: routing DRC errors $drc_count"
puts "spares: start nets whose wires changed [llength $changed_wires]"
foreach name [lrange $changed_wires 0 19] {
    puts "spares: wires changed on $name"
}

# Count the changes to the start: a start cell moved, removed or resized stops the stage
eco_report_changes $results_dir/spare_changes.txt
if {$drc_count > 0 || [llength $changed_wires] > 0} {
    error "spares: $drc_count routing DRC errors, [llength $changed_wires] start nets rerouted"
}

# Write the layout before extraction, which drops the router's patches
save_checkpoint 6_final
write_def $results_dir/6_final.def
write_verilog $results_dir/6_final.v
write_verilog -include_pwr_gnd $results_dir/6_final_power.v

# Extract and time the final layout as the start's final stage does. The kit
# has one set of extraction rules, so every corner gets the same file.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
if {$env(FLOW_LEVEL) ne "top"} {
    read_constraints
    set_propagated_clock [all_clocks]
}
foreach corner {slow typical fast} {
    write_spef $results_dir/6_final_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $results_dir/6_final_$corner.spef
}
if {$env(FLOW_LEVEL) eq "top"} {
    read_constraints
    set_propagated_clock [all_clocks]
}
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1
if {$env(FLOW_LEVEL) eq "top"} {
    source $flow_dir/report_stage.tcl
    source $flow_dir/top_report.tcl
} else {
    puts [format "report: worst hold slack (fast) %.1f ps" [worst_slack -min]]
    source $flow_dir/report_stage.tcl
    source $flow_dir/check_slices.tcl
}
