# Functional ECO procedures

# A netlist patch calls eco_inst, eco_signal, eco_cell, eco_net, eco_connect,
# eco_reconnect and eco_flop. The stage then places, clocks, stitches, routes
# and repairs what they made, and leaves every start cell where it was.
set eco_new_cells {}
set eco_new_flops {}
set eco_changed_nets [dict create]
set eco_routed_nets [dict create]
set eco_removed_cells {}
set eco_inserted_cells {}
set eco_fixed_aims [dict create]
set eco_repeater_count 0
set eco_scan_neighbour_exclude {}
set eco_keep_clear {}

proc eco_is_fill {master_name} {
    return [expr {[string match FILLER* $master_name] || [string match DECAP* $master_name]}]
}

proc eco_placed {inst} {
    return [expr {[$inst getPlacementStatus] ni {NONE UNPLACED}}]
}

proc eco_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Note the master, place and status of every start cell
proc eco_record_start {} {
    set ::eco_start [dict create]
    set ::eco_start_fill 0
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {[eco_is_fill $master]} {
            incr ::eco_start_fill
            continue
        }
        dict set ::eco_start [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    puts "eco: start has [dict size $::eco_start] cells and $::eco_start_fill fill cells"
}

# Find a start cell by its full name
proc eco_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name"
    }
    return $inst
}

proc eco_net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    return [$iterm getNet]
}

# Note a net whose pins changed: "gained" where it only took new pins, whose
# wires the router extends, "lost" where a pin left it, whose wires go
proc eco_mark {net {change lost}} {
    if {$net eq "NULL"} {
        return
    }
    set name [$net getName]
    if {![dict exists $::eco_changed_nets $name] || [dict get $::eco_changed_nets $name] eq "gained"} {
        dict set ::eco_changed_nets $name $change
    }
}

# Return the copy of a signal that lies nearest to an anchor cell. The
# signal is a register's value (through its QN pin) or an input port, and its
# copies are the nets that buffer and inverter chains make of it. Only nets
# that feed logic count, so that a port's copy has its input and hold
# buffers in front. Polarity is "true" or "inverted".
proc eco_signal {kind name polarity anchor} {
    if {$kind eq "register"} {
        set net [eco_net_of [eco_inst $name] QN]
        set parity 1
    } elseif {$kind eq "port"} {
        set bterm [$::block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "eco: no port $name"
        }
        set net [$bterm getNet]
        set parity 0
    } else {
        error "eco: signal kind $kind is neither register nor port"
    }
    set want [expr {$polarity eq "inverted" ? 1 : 0}]
    lassign [eco_center [eco_inst $anchor]] anchor_x anchor_y
    set best ""
    set best_distance ""
    set queue [list [list $net $parity]]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net parity
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set feeds_logic 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                lappend queue [list [eco_net_of $inst Y] $parity]
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                lappend queue [list [eco_net_of $inst Y] [expr {1 - $parity}]]
            } else {
                set feeds_logic 1
            }
        }
        if {!$feeds_logic || $parity != $want} {
            continue
        }
        set driver_x $anchor_x
        set driver_y $anchor_y
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [eco_center [$iterm getInst]] driver_x driver_y
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set distance [expr {abs($driver_x - $anchor_x) + abs($driver_y - $anchor_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no $polarity copy of $kind $name feeds logic"
    }
    puts [format "eco: %s %s %s -> net %s, %.1f um from %s" $kind $name $polarity [$best getName] \
        [ord::dbu_to_microns $best_distance] $anchor]
    return $best
}

# Make a cell, a net and connections
proc eco_cell {name master_name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell type $master_name"
    }
    if {[$::block findInst $name] ne "NULL"} {
        error "eco: a cell named $name is already there"
    }
    set inst [odb::dbInst_create $::block $master $name]
    lappend ::eco_new_cells $inst
    return $inst
}

proc eco_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "eco: a net named $name is already there"
    }
    set net [odb::dbNet_create $::block $name]
    eco_mark $net
    return $net
}

proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        error "eco: [$inst getName]/$pin is already connected"
    }
    $iterm connect $net
    eco_mark $net gained
}

# Move a start cell's input from its net to another
proc eco_reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    eco_mark $old lost
    $iterm disconnect
    $iterm connect $net
    eco_mark $net gained
    puts "eco: [$inst getName]/$pin moved from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [$net getName]"
}

# Make a gate whose inputs are given as pin net pairs, driving a new net
proc eco_gate {name master_name output_pin output_net args} {
    set inst [eco_cell $name $master_name]
    foreach {pin net} $args {
        eco_connect $inst $pin $net
    }
    eco_connect $inst $output_pin $output_net
    return $inst
}

# Keep new cells out of the box around two start cells, widened by a margin
proc eco_keep_clear_between {first second margin} {
    set margin [ord::microns_to_dbu $margin]
    set box_first [[eco_inst $first] getBBox]
    set box_second [[eco_inst $second] getBBox]
    lappend ::eco_keep_clear [list \
        [expr {min([$box_first xMin], [$box_second xMin]) - $margin}] \
        [expr {min([$box_first yMin], [$box_second yMin]) - $margin}] \
        [expr {max([$box_first xMax], [$box_second xMax]) + $margin}] \
        [expr {max([$box_first yMax], [$box_second yMax]) + $margin}]]
}

# Aim a new cell at a start cell, for a cell whose connections lie far apart
proc eco_aim {inst anchor} {
    dict set ::eco_fixed_aims [$inst getName] [eco_center [eco_inst $anchor]]
}

# Make a scan flop clocked like a reference register and placed next to it.
# Its clock, scan enable and scan input are joined once it is placed.
proc eco_flop {name master_name d_net q_net reference} {
    set inst [eco_cell $name $master_name]
    eco_connect $inst D $d_net
    eco_connect $inst QN $q_net
    set reference_inst [eco_inst $reference]
    lappend ::eco_new_flops [list $inst [eco_clock_root $reference_inst]]
    dict set ::eco_fixed_aims $name [eco_center $reference_inst]
    return $inst
}

# Every pin of a new cell is connected, but the clock and scan pins of new
# flops, which the stage joins
proc eco_check_edits {} {
    set open 0
    foreach inst $::eco_new_cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* [[$inst getMaster] getName]] && $pin in {CLK SE SI}} {
                continue
            }
            if {[$iterm getNet] eq "NULL"} {
                puts "eco: [$inst getName]/$pin is not connected"
                incr open
            }
        }
    }
    if {$open > 0} {
        error "eco: $open pins of new cells are open"
    }
    puts "eco: patch made [llength $::eco_new_cells] cells ([llength $::eco_new_flops] flops) and touched [dict size $::eco_changed_nets] nets"
}

# The clock root of a flop: the clock port or the first cell on the way back
# that is neither a buffer nor an inverter, with "gated" where a clock gate
# stands between
proc eco_clock_root {inst} {
    set net [eco_net_of $inst CLK]
    set gated 0
    set parity 0
    while {1} {
        if {[llength [$net getBTerms]] > 0} {
            return [list port:[[lindex [$net getBTerms] 0] getName] $gated $parity]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "eco: the clock of [$inst getName] has no driver"
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set gated 1
            set net [eco_net_of $driver CLK]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [eco_net_of $driver A]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            set parity [expr {1 - $parity}]
            set net [eco_net_of $driver A]
        } else {
            return [list [$driver getName] $gated $parity]
        }
    }
}

# Rows that meet any of the windows {x_min y_min x_max y_max}, with the cells
# that stand in them
proc eco_in_windows {windows x_min y_min x_max y_max} {
    foreach window $windows {
        lassign $window left bottom right top
        if {$x_max > $left && $x_min < $right && $y_max > $bottom && $y_min < $top} {
            return 1
        }
    }
    return 0
}

proc eco_rows_in {windows} {
    set rows [dict create]
    set rows_at [dict create]
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {![eco_in_windows $windows [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            continue
        }
        set site [$row getSite]
        dict set rows [$row getName] [dict create y [$box yMin] x_min [$box xMin] x_max [$box xMax] \
            orient [$row getOrient] step [$site getWidth] height [$site getHeight] cells {}]
        dict lappend rows_at [$box yMin] [$row getName]
        set row_height [$site getHeight]
    }
    if {[dict size $rows] == 0} {
        error "eco: no rows near the new cells"
    }
    set cells [dict create]
    foreach inst [$::block getInsts] {
        set box [$inst getBBox]
        if {![eco_placed $inst] || ![eco_in_windows $windows [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            continue
        }
        set fill [eco_is_fill [[$inst getMaster] getName]]
        set row_ys [dict keys $rows_at]
        if {[dict exists $rows_at [$box yMin]] && [$box dy] <= $row_height} {
            set row_ys [list [$box yMin]]
        }
        foreach y $row_ys {
            if {$y < [$box yMin] || $y >= [$box yMax]} {
                continue
            }
            foreach name [dict get $rows_at $y] {
                if {[$box xMin] < [dict get $rows $name x_max] && [$box xMax] > [dict get $rows $name x_min]} {
                    dict lappend cells $name [list [$box xMin] [$box xMax] $fill $inst]
                }
            }
        }
    }
    dict for {name cell_list} $cells {
        dict set rows $name cells $cell_list
    }

    # Boxes kept clear stand as obstacles in the rows they cross
    foreach box $::eco_keep_clear {
        lassign $box left bottom right top
        dict for {name row} $rows {
            set y [dict get $row y]
            if {$y < $top && $y + [dict get $row height] > $bottom} {
                dict set rows $name cells [linsert [dict get $row cells] end [list $left $right 0 ""]]
            }
        }
    }
    return $rows
}

# The free span of a row nearest to x for a cell of the given width, where
# free means empty or fill
proc eco_free_x {row width x} {
    set obstacles [lsort -integer -index 0 [lmap cell [dict get $row cells] {
        if {[lindex $cell 2]} { continue }
        lrange $cell 0 1
    }]]
    set step [dict get $row step]
    set origin [dict get $row x_min]
    set best ""
    set start $origin
    foreach obstacle [concat $obstacles [list [list [dict get $row x_max] [dict get $row x_max]]]] {
        lassign $obstacle left right
        if {$left - $start >= $width} {
            set wanted [expr {max($start, min($x - $width / 2, $left - $width))}]
            set snapped [expr {$origin + (($wanted - $origin + $step / 2) / $step) * $step}]
            if {$snapped < $start} {
                incr snapped $step
            }
            if {$snapped + $width > $left} {
                incr snapped -$step
            }
            if {$snapped >= $start && $snapped + $width <= $left} {
                if {$best eq "" || abs($snapped + $width / 2 - $x) < abs($best + $width / 2 - $x)} {
                    set best $snapped
                }
            }
        }
        set start [expr {max($start, $right)}]
    }
    return $best
}

# Place each new cell at the free sites nearest to the middle of the cells
# that it connects to, and take out the fill that stood there
proc eco_place_new_cells {} {
    set unplaced {}
    foreach inst $::eco_new_cells {
        if {![eco_placed $inst]} {
            lappend unplaced $inst
        }
    }
    if {[llength $unplaced] == 0} {
        return
    }

    # Aim at the middle of the connected cells, new ones once they have an aim
    set aim [dict create]
    foreach inst $unplaced {
        if {[dict exists $::eco_fixed_aims [$inst getName]]} {
            dict set aim [$inst getName] [dict get $::eco_fixed_aims [$inst getName]]
        }
    }
    for {set round 0} {$round < 4} {incr round} {
        foreach inst $unplaced {
            if {[dict exists $::eco_fixed_aims [$inst getName]]} {
                continue
            }
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} {
                    continue
                }
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst} {
                        continue
                    }
                    if {[dict exists $aim [$other_inst getName]]} {
                        lassign [dict get $aim [$other_inst getName]] x y
                    } elseif {[eco_placed $other_inst]} {
                        lassign [eco_center $other_inst] x y
                    } else {
                        continue
                    }
                    lappend xs $x
                    lappend ys $y
                }
            }
            if {[llength $xs] > 0} {
                dict set aim [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
            }
        }
    }

    # Gather the rows around the aims
    set margin [ord::microns_to_dbu 10.0]
    set windows {}
    foreach inst $unplaced {
        if {![dict exists $aim [$inst getName]]} {
            error "eco: [$inst getName] connects to no placed cell"
        }
        lassign [dict get $aim [$inst getName]] x y
        lappend windows [list [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]]
    }
    set rows [eco_rows_in $windows]

    # Take the largest cells first
    set order [lsort -integer -decreasing -index 1 [lmap inst $unplaced { list $inst [[$inst getMaster] getWidth] }]]
    foreach item $order {
        lassign $item inst width
        lassign [dict get $aim [$inst getName]] x y
        set best ""
        set best_cost ""
        dict for {row_name row} $rows {
            set row_y [dict get $row y]
            set dy [expr {abs($row_y + [dict get $row height] / 2 - $y)}]
            if {$best_cost ne "" && $dy >= $best_cost} {
                continue
            }
            set free [eco_free_x $row $width $x]
            if {$free eq ""} {
                continue
            }
            set cost [expr {$dy + abs($free + $width / 2 - $x)}]
            if {$best_cost eq "" || $cost < $best_cost} {
                set best [list $row_name $free]
                set best_cost $cost
            }
        }
        if {$best eq ""} {
            error "eco: no free sites near [$inst getName]"
        }
        lassign $best row_name free
        set row_y [dict get $rows $row_name y]
        $inst setOrient [dict get $rows $row_name orient]
        $inst setLocation $free $row_y
        $inst setPlacementStatus PLACED

        # Take out the fill under the new cell and mark the span taken
        set kept {}
        foreach cell [dict get $rows $row_name cells] {
            lassign $cell left right fill other
            if {$fill && $left < $free + $width && $right > $free} {
                lappend ::eco_removed_cells [$other getName]
                odb::dbInst_destroy $other
                continue
            }
            lappend kept $cell
        }
        lappend kept [list $free [expr {$free + $width}] 0 $inst]
        dict set rows $row_name cells $kept
        puts [format "eco: %-36s %-22s at %8.3f %8.3f, %5.2f um from its aim" [$inst getName] [[$inst getMaster] getName] \
            [ord::dbu_to_microns $free] [ord::dbu_to_microns $row_y] [ord::dbu_to_microns $best_cost]]
    }
}

# Legalize the new cells with every start cell locked
proc eco_lock_start {} {
    set ::eco_locked {}
    foreach inst [$::block getInsts] {
        set status [$inst getPlacementStatus]
        if {$status ni {PLACED FIRM}} {
            continue
        }
        if {[dict exists $::eco_start [$inst getName]] || [eco_is_fill [[$inst getMaster] getName]]} {
            $inst setPlacementStatus LOCKED
            lappend ::eco_locked [list $inst $status]
        }
    }
    puts "eco: [llength $::eco_locked] start and fill cells locked"
}

proc eco_unlock_start {} {
    foreach item $::eco_locked {
        lassign $item inst status
        $inst setPlacementStatus $status
    }
    set ::eco_locked {}
}

proc eco_legalize {} {
    eco_lock_start
    detailed_placement
    eco_unlock_start
}

# Hang a new flop on the nearest leaf of its clock, with no clock gate
# between, and splice it into the scan chain behind that leaf's flop
proc eco_join_clock_and_chain {item} {
    lassign $item flop root
    lassign $root root_name root_gated root_parity
    lassign [eco_center $flop] x y
    set candidates {}
    dict for {name start} $::eco_start {
        if {![string match SDFH* [lindex $start 0]]} {
            continue
        }
        set inst [$::block findInst $name]
        lassign [eco_center $inst] other_x other_y
        lappend candidates [list $inst [expr {abs($other_x - $x) + abs($other_y - $y)}]]
    }
    set neighbour ""
    foreach candidate [lsort -integer -index 1 $candidates] {
        set inst [lindex $candidate 0]
        set excluded 0
        foreach pattern $::eco_scan_neighbour_exclude {
            if {[string match $pattern [$inst getName]]} {
                set excluded 1
            }
        }
        if {$excluded} {
            continue
        }
        lassign [eco_clock_root $inst] name gated parity
        if {$name eq $root_name && !$gated && $parity == $root_parity} {
            set neighbour $inst
            break
        }
    }
    if {$neighbour eq ""} {
        error "eco: no ungated flop on the clock of [$flop getName]"
    }

    # Clock and scan enable from the neighbour
    foreach pin {CLK SE} {
        eco_connect $flop $pin [eco_net_of $neighbour $pin]
    }

    # Splice the flop into the chain behind its neighbour
    set link [eco_net_of $neighbour QN]
    set next ""
    foreach iterm [$link getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $flop} {
            lappend next $iterm
        }
    }
    foreach bterm [$link getBTerms] {
        lappend next $bterm
    }
    if {[llength $next] != 1} {
        error "eco: the chain link after [$neighbour getName] has [llength $next] scan loads"
    }
    set flop_out [eco_net_of $flop QN]
    set next [lindex $next 0]
    $next disconnect
    eco_mark $link lost
    $next connect $flop_out
    eco_connect $flop SI $link
    eco_mark $flop_out gained
    puts "eco: [$flop getName] clocked by [[eco_net_of $flop CLK] getName] from $root_name, scan after [$neighbour getName]"
}

# Drive the far loads of nets that the patch made or extended through
# repeaters, one each repeater_distance along the way from the driver, as
# the flow's own design repair spaces them
proc eco_buffer_long_nets {} {
    set step [ord::microns_to_dbu $::eco_repeater_distance]
    set added 0
    dict for {name unused} $::eco_changed_nets {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || [llength [$net getBTerms]] > 0} {
            continue
        }
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$driver eq ""} {
            continue
        }
        set new_driver [expr {[lsearch -exact $::eco_new_cells [$driver getInst]] >= 0}]
        while {1} {
            lassign [eco_center [$driver getInst]] x y
            set far {}
            set far_x 0
            set far_y 0
            foreach load $loads {
                if {!$new_driver && [lsearch -exact $::eco_new_cells [$load getInst]] < 0} {
                    continue
                }
                lassign [eco_center [$load getInst]] load_x load_y
                if {abs($load_x - $x) + abs($load_y - $y) > $step} {
                    lappend far $load
                    incr far_x $load_x
                    incr far_y $load_y
                }
            }
            if {[llength $far] == 0} {
                break
            }
            set far_x [expr {$far_x / [llength $far]}]
            set far_y [expr {$far_y / [llength $far]}]
            set length [expr {abs($far_x - $x) + abs($far_y - $y)}]
            set repeater_x [expr {round($x + ($far_x - $x) * double($step) / $length)}]
            set repeater_y [expr {round($y + ($far_y - $y) * double($step) / $length)}]
            set repeater_name eco_repeater_[incr ::eco_repeater_count]
            set inst [insert_buffer -buffer_cell $::eco_repeater_cell -load_pins [lmap load $far { eco_sta_pin $load }] \
                -buffer_name $repeater_name -net_name ${repeater_name}_net]
            set inst [$::block findInst [string map {\\ {}} [get_full_name $inst]]]
            dict set ::eco_fixed_aims [$inst getName] [list $repeater_x $repeater_y]
            lappend ::eco_new_cells $inst
            lappend ::eco_inserted_cells [$inst getName]
            foreach iterm [$inst getITerms] {
                eco_mark [$iterm getNet]
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            $inst setLocation $repeater_x $repeater_y
            $inst setPlacementStatus NONE
            set loads $far
            set new_driver 1
            incr added
            puts [format "eco: %s drives %d loads of %s from %.1f %.1f um" [$inst getName] [llength $far] $name \
                [ord::dbu_to_microns $repeater_x] [ord::dbu_to_microns $repeater_y]]
        }
    }
    puts "eco: $added repeaters on long nets"
    return $added
}

# Drop the wires of every net that lost a pin, for the router. Nets that
# only gained pins keep their wires, and the router extends them, so that
# the wires around them stay as they were.
proc eco_destroy_changed_wires {} {
    set count 0
    set kept 0
    dict for {name change} $::eco_changed_nets {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        if {$change eq "gained"} {
            if {[$net getWire] ne "NULL"} {
                incr kept
            }
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    puts "eco: wires of $count of [dict size $::eco_changed_nets] changed nets dropped for routing, $kept kept and extended"
    set ::eco_routed_nets [dict merge $::eco_routed_nets $::eco_changed_nets]
    set ::eco_changed_nets [dict create]
}

# Pins between the timer and the database, by name
proc eco_db_pin {pin} {
    set name [string map {\\ {}} [get_full_name $pin]]
    set slash [string last / $name]
    if {$slash < 0} {
        return NULL
    }
    set inst [$::block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        return NULL
    }
    return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

proc eco_sta_pin {iterm} {
    set name [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
        error "eco: the timer has no single pin $name"
    }
    return $pin
}

# Extract the layout and read it at both corners, as the final stage does
proc eco_extract_and_time {} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    set spef $::results_dir/eco_work.spef
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    read_constraints
    set_propagated_clock [all_clocks]
}

# Paths from the scan ports, which sign-off holds constant or times in the
# shift mode's own constraints, and which the layout constraints only relax
proc eco_path_is_scan_control {path} {
    return [string match scan_* [get_full_name [$path startpoint]]]
}

# Paths through a new cell
proc eco_path_is_new {path} {
    foreach pin [[$path path] pins] {
        set iterm [eco_db_pin $pin]
        if {$iterm ne "NULL" && [lsearch -exact $::eco_new_cells [$iterm getInst]] >= 0} {
            return 1
        }
    }
    return 0
}

proc eco_report_timing {tag} {
    set setup [find_timing_paths -path_delay max -scenes slow -group_path_count 20000 -endpoint_path_count 1 -slack_max 0]
    set misses 0
    foreach path $setup {
        if {![string match scan_* [get_full_name [$path startpoint]]] && ![string match scan_* [get_full_name [$path endpoint]]]} {
            incr misses
        }
    }
    set hold [find_timing_paths -path_delay min -scenes fast -group_path_count 20000 -endpoint_path_count 1 -slack_max 0]
    puts [format "eco: %s: setup misses %d outside the scan ports, hold misses %d, worst hold %.1f ps" \
        $tag $misses [llength $hold] [expr {[sta::worst_slack_cmd min] * 1e12}]]
    foreach new_path [find_timing_paths -path_delay max -scenes slow -through [eco_new_pins] -group_path_count 10 -endpoint_path_count 1] {
        puts [format "eco: %s: new logic setup %.1f ps to %s" $tag [expr {[$new_path slack] * 1e12}] [get_full_name [$new_path endpoint]]]
    }
    foreach new_path [find_timing_paths -path_delay min -scenes fast -through [eco_new_pins] -group_path_count 10 -endpoint_path_count 1] {
        puts [format "eco: %s: new logic hold %.1f ps to %s" $tag [expr {[$new_path slack] * 1e12}] [get_full_name [$new_path endpoint]]]
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

proc eco_new_pins {} {
    set pins {}
    foreach inst $::eco_new_cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend pins [eco_sta_pin $iterm]
            }
        }
    }
    return $pins
}

# Pad hold misses of paths through the patch with delay cells on the new
# cell's input where the path enters the patch. Paths outside the patch are
# the start's, signed off with it. Setup misses in the new logic stop the
# stage, since no added buffer mends them without resizing.
proc eco_repair_by_insertion {} {
    global_route -start_incremental
    eco_lock_start
    set inserted 0
    set margin $::extracted_hold_margin
    foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 2000 -endpoint_path_count 1 \
            -slack_max $margin] {
        set slack [expr {[$path slack] * 1e12}]
        if {![eco_path_is_new $path] || [eco_path_is_scan_control $path]} {
            continue
        }
        set target ""
        foreach pin [[$path path] pins] {
            set iterm [eco_db_pin $pin]
            if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
                continue
            }
            if {[lsearch -exact $::eco_new_cells [$iterm getInst]] >= 0} {
                set target $iterm
                break
            }
        }
        if {$target eq ""} {
            set target [eco_db_pin [[$path path] pin]]
        }
        set count [expr {int(ceil(($margin - $slack) / $::eco_hold_cell_delay))}]
        for {set index 0} {$index < $count} {incr index} {
            set name eco_hold_[llength $::eco_inserted_cells]
            set inst [insert_buffer -buffer_cell $::eco_hold_cell -load_pins [list [eco_sta_pin $target]] \
                -buffer_name $name -net_name ${name}_net]
            set inst [$::block findInst [string map {\\ {}} [get_full_name $inst]]]
            $inst setPlacementStatus NONE
            lappend ::eco_new_cells $inst
            lappend ::eco_inserted_cells [$inst getName]
            foreach iterm [$inst getITerms] {
                eco_mark [$iterm getNet]
            }
            incr inserted
        }
        puts [format "eco: hold %.1f ps at %s, %d delay cells before %s/%s" $slack \
            [get_full_name [$path endpoint]] $count [[$target getInst] getName] [[$target getMTerm] getName]]
    }
    foreach path [find_timing_paths -path_delay max -scenes slow -through [eco_new_pins] -group_path_count 100 \
            -endpoint_path_count 1 -slack_max 0] {
        error [format "eco: setup miss %.1f ps through the patch to %s" [expr {[$path slack] * 1e12}] \
            [get_full_name [$path endpoint]]]
    }
    eco_unlock_start
    if {$inserted > 0} {
        eco_place_new_cells
    }
    puts "eco: repair added $inserted cells"
    return $inserted
}

# Stop at the first step that moves a start cell
proc eco_check_start_places {step} {
    set moved {}
    dict for {name start} $::eco_start {
        lassign $start master x y orient
        set inst [$::block findInst $name]
        if {$inst eq "NULL" || [$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
            lappend moved $name
        }
    }
    if {[llength $moved] > 0} {
        error "eco: $step moved or removed start cells: [lrange $moved 0 19]"
    }
    puts "eco: no start cell moved by $step"
}

# Count what the ECO changed against the start
proc eco_report_changes {file} {
    set added 0
    set added_fill 0
    set moved {}
    set resized {}
    set present [dict create]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $::eco_start $name]} {
            if {[eco_is_fill $master]} {
                incr added_fill
            } else {
                incr added
            }
            continue
        }
        dict set present $name 1
        lassign [dict get $::eco_start $name] start_master x y orient status
        if {$master ne $start_master} {
            lappend resized $name
        }
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
            lappend moved $name
            puts "eco: $name moved from $x $y $orient to [$inst getLocation] [$inst getOrient]"
        }
    }
    set removed {}
    dict for {name unused} $::eco_start {
        if {![dict exists $present $name]} {
            lappend removed $name
        }
    }
    set channel [open $file w]
    puts $channel "cells added $added"
    puts $channel "fill cells added $added_fill"
    puts $channel "fill cells removed [llength $::eco_removed_cells]"
    puts $channel "start cells removed [llength $removed]"
    puts $channel "start cells resized [llength $resized]"
    puts $channel "start cells moved [llength $moved]"
    puts $channel "delay cells added by repair [llength $::eco_inserted_cells]"
    puts $channel "nets with changed pins [dict size $::eco_routed_nets]"
    foreach inst $::eco_new_cells {
        puts $channel "added [$inst getName] [[$inst getMaster] getName]"
    }
    foreach name $::eco_removed_cells {
        puts $channel "removed fill $name"
    }
    foreach name [concat $removed $resized $moved] {
        puts $channel "changed start cell $name"
    }
    dict for {name change} $::eco_routed_nets {
        puts $channel "net $name $change"
    }
    close $channel
    puts "eco: $added cells added, [llength $::eco_removed_cells] fill cells removed, [llength $removed] start cells removed, [llength $resized] resized, [llength $moved] moved"
    if {[llength $removed] + [llength $resized] + [llength $moved] > 0} {
        error "eco: start cells were removed, resized or moved: [concat $removed $resized $moved]"
    }
}
