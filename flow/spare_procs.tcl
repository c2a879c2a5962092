# Spare cell procedures

# Sites that moved spares left, which no spare takes again
set spare_vacated {}

# A register's name as the slice list gives it, without escapes and without
# the cell kind that synthesis appends (name$_DFF_P_)
proc spare_register_name {inst} {
    set name [string map {\\ {}} [$inst getName]]
    regsub {\$_[A-Z0-9_]+_$} $name {} name
    return $name
}

proc spare_read_slices {file} {
    if {![file exists $file]} {
        error "spares: $file is missing"
    }
    set channel [open $file]
    gets $channel
    set slices [dict create]
    while {[gets $channel line] >= 0} {
        dict set slices [lindex [split $line \t] 0] 1
    }
    close $channel
    if {[dict size $slices] == 0} {
        error "spares: $file lists no slice register"
    }
    return $slices
}

# Control registers: sequential cells that are neither macros, slice
# registers nor spares, each as {name x y} with its centre in microns
proc spare_control_registers {slices} {
    set registers {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match spare_* [$inst getName]]} {
            continue
        }
        set name [spare_register_name $inst]
        if {[dict exists $slices $name]} {
            continue
        }
        lassign [eco_center $inst] x y
        lappend registers [list $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    return $registers
}

# Registers whose names match any of the patterns. A column names the tile
# whose column, widened by half a channel on each side, bounds the query.
proc spare_query {registers patterns column} {
    set left -1e9
    set right 1e9
    if {$column ne "-"} {
        set box [[eco_inst $column] getBBox]
        set left [expr {[ord::dbu_to_microns [$box xMin]] - $::tile_channel / 2}]
        set right [expr {[ord::dbu_to_microns [$box xMax]] + $::tile_channel / 2}]
    }
    set found {}
    foreach register $registers {
        lassign $register name x y
        if {$x < $left || $x >= $right} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $register
                break
            }
        }
    }
    return $found
}

# The aim of a cluster: the centroid of its registers, or within a column the
# middle of their extent
proc spare_aim {registers column} {
    set xs [lmap register $registers { lindex $register 1 }]
    set ys [lmap register $registers { lindex $register 2 }]
    if {$column eq "-"} {
        return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
    return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# The wire of every routed net, as its opcodes and data
proc spare_wire_prints {} {
    set prints [dict create]
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set print {}
        set count [$wire count]
        for {set index 0} {$index < $count} {incr index} {
            lappend print [$wire getOpcode $index] [$wire getData $index]
        }
        dict set prints [$net getName] $print
    }
    return $prints
}

# Start nets whose wires differ from the start or are gone
proc spare_changed_wires {start} {
    set now [spare_wire_prints]
    set changed {}
    dict for {name print} $start {
        if {![dict exists $now $name] || [dict get $now $name] ne $print} {
            lappend changed $name
        }
    }
    return $changed
}

# Violations in a report of the detailed router. An empty report has none;
# a report with text but no violation read is an error.
proc spare_drc_count {file} {
    if {![file exists $file]} {
        error "spares: no routing report $file"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[string trim $text] eq ""} {
        return 0
    }
    set count [regexp -all -line {^\s*violation type:} $text]
    if {$count == 0} {
        error "spares: $file holds text but no violation that could be read"
    }
    return $count
}

# Spares that take part in the violations of a router's report: named
# cells, and for a spare net the cell on it nearest the violation
proc spare_drc_culprits {file} {
    if {[spare_drc_count $file] == 0} {
        return {}
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set culprits {}
    foreach {match sources x_min y_min x_max y_max} [regexp -all -inline -line \
            {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        set x [ord::microns_to_dbu [expr {($x_min + $x_max) / 2}]]
        set y [ord::microns_to_dbu [expr {($y_min + $y_max) / 2}]]
        foreach source $sources {
            if {[regexp {^inst:(spare_\S+)$} $source -> name]} {
                lappend culprits $name
            } elseif {[regexp {^net:(spare_\S+)$} $source -> name]} {
                set nearest ""
                foreach iterm [[$::block findNet $name] getITerms] {
                    lassign [eco_center [$iterm getInst]] inst_x inst_y
                    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
                    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                        set nearest [list $distance [[$iterm getInst] getName]]
                    }
                }
                lappend culprits [lindex $nearest 1]
            }
        }
    }
    return [lsort -unique $culprits]
}

# Move spares to the free sites nearest the rest of their cluster, keeping
# them off the sites they leave, and drop the wires of their nets
proc spare_move_cells {names clusters} {
    set moving {}
    foreach name $names {
        set inst [eco_inst $name]
        set others {}
        dict for {cluster fields} $clusters {
            set insts [lmap cell [dict get $fields cells] { lindex $cell 0 }]
            if {$inst in $insts} {
                set others [lsearch -all -inline -not -exact $insts $inst]
            }
        }
        set xs [lmap other $others { lindex [eco_center $other] 0 }]
        set ys [lmap other $others { lindex [eco_center $other] 1 }]
        set box [$inst getBBox]
        lappend ::spare_vacated [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} {
                eco_mark [$iterm getNet]
            }
        }
        dict set ::eco_fixed_aims $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        $inst setPlacementStatus NONE
        lappend moving $inst
    }
    puts "spares: moving $names"
    spare_place $moving
    eco_check_start_places "moves for routing"
}

# The span of a row that a master's shapes on a layer take, widened by the
# layer's spacing, as {low high} above the row's foot in either orientation
proc spare_master_band {master layer_name} {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    set lows {}
    set highs {}
    foreach box $boxes {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
            lappend lows [$box yMin]
            lappend highs [$box yMax]
        }
    }
    if {[llength $lows] == 0} {
        return {}
    }
    set low [tcl::mathfunc::min {*}$lows]
    set high [tcl::mathfunc::max {*}$highs]
    set height [$master getHeight]
    set spacing [[[$::block getTech] findLayer $layer_name] getSpacing]
    return [list [expr {min($low, $height - $high) - $spacing}] [expr {max($high, $height - $low) + $spacing}]]
}

# Keep-clear boxes for the placer: the stretch of each row in the windows
# where a routed wire or via on the layer lies within the band
proc spare_wire_obstacles {layer_name band windows} {
    lassign $band low high
    set rows [$::block getRows]
    set row_foot [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] yMin }]]
    set row_height [[[lindex $rows 0] getSite] getHeight]
    set spacing [[[$::block getTech] findLayer $layer_name] getSpacing]
    set obstacles {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set box [$wire getBBox]
        if {![eco_in_windows $windows [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            continue
        }
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                if {$layer_name ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
                    continue
                }
            } elseif {[[$shape getTechLayer] getName] ne $layer_name} {
                continue
            }
            set first [expr {$row_foot + (([$shape yMin] - $row_foot) / $row_height) * $row_height}]
            for {set row_y $first} {$row_y < [$shape yMax]} {incr row_y $row_height} {
                if {[$shape yMax] > $row_y + $low && [$shape yMin] < $row_y + $high} {
                    lappend obstacles [list [expr {[$shape xMin] - $spacing}] $row_y \
                        [expr {[$shape xMax] + $spacing}] [expr {$row_y + $row_height}]]
                }
            }
        }
    }
    return $obstacles
}

# Boxes {left bottom right top} as obstacles {left right 0 ""} of the rows
# that they meet, clipped to each row. A row that ends at a macro must not
# take a box beyond its end, or its free span would seem to go on past it.
proc spare_row_obstacles {rows boxes} {
    set rows_at [dict create]
    dict for {name row} $rows {
        dict lappend rows_at [dict get $row y] $name
    }
    set obstacles [dict create]
    foreach box $boxes {
        lassign $box left bottom right top
        set names [expr {[dict exists $rows_at $bottom] ? [dict get $rows_at $bottom] : [dict keys $rows]}]
        foreach name $names {
            set y [dict get $rows $name y]
            set x_min [dict get $rows $name x_min]
            set x_max [dict get $rows $name x_max]
            if {$bottom < $y + [dict get $rows $name height] && $top > $y && $left < $x_max && $right > $x_min} {
                dict lappend obstacles $name [list [expr {max($left, $x_min)}] [expr {min($right, $x_max)}] 0 ""]
            }
        }
    }
    return $obstacles
}

# Place cells at the free sites nearest their aims, taking out the fill
# there, off the sites that moved spares left. A cell with shapes on M2 also
# keeps off the routed M2 wires that those shapes would meet.
proc spare_place {insts} {
    set margin [ord::microns_to_dbu 10.0]
    set windows [lmap inst $insts {
        lassign [dict get $::eco_fixed_aims [$inst getName]] x y
        list [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]
    }]
    set rows [eco_rows_in $windows]
    dict for {name obstacles} [spare_row_obstacles $rows $::spare_vacated] {
        dict set rows $name cells [concat [dict get $rows $name cells] $obstacles]
    }
    set on_m2 {}
    foreach inst $insts {
        if {[llength [spare_master_band [$inst getMaster] M2]] > 0} {
            lappend on_m2 $inst
        }
    }
    set wires [dict create]
    if {[llength $on_m2] > 0} {
        set band [spare_master_band [[lindex $on_m2 0] getMaster] M2]
        set wires [spare_row_obstacles $rows [spare_wire_obstacles M2 $band $windows]]
    }

    # Take cells on M2 first, then the widest
    set order [lsort -integer -decreasing -index 1 [lmap inst $insts {
        list $inst [expr {([lsearch -exact $on_m2 $inst] >= 0) * 1000000 + [[$inst getMaster] getWidth]}]
    }]]
    foreach item $order {
        set inst [lindex $item 0]
        set clear [expr {[lsearch -exact $on_m2 $inst] >= 0}]
        set width [[$inst getMaster] getWidth]
        lassign [dict get $::eco_fixed_aims [$inst getName]] x y
        set best ""
        set best_cost ""
        dict for {name row} $rows {
            set dy [expr {abs([dict get $row y] + [dict get $row height] / 2 - $y)}]
            if {$best_cost ne "" && $dy >= $best_cost} {
                continue
            }
            if {$clear && [dict exists $wires $name]} {
                dict set row cells [concat [dict get $row cells] [dict get $wires $name]]
            }
            set free [eco_free_x $row $width $x]
            if {$free eq ""} {
                continue
            }
            set cost [expr {$dy + abs($free + $width / 2 - $x)}]
            if {$best_cost eq "" || $cost < $best_cost} {
                set best [list $name $free]
                set best_cost $cost
            }
        }
        if {$best eq ""} {
            error "spares: no free sites near [$inst getName]"
        }
        lassign $best name free
        $inst setOrient [dict get $rows $name orient]
        $inst setLocation $free [dict get $rows $name y]
        $inst setPlacementStatus PLACED

        # Take out the fill under the cell and mark the span taken
        set kept {}
        foreach cell [dict get $rows $name cells] {
            lassign $cell left right fill other
            if {$fill && $left < $free + $width && $right > $free} {
                lappend ::eco_removed_cells [$other getName]
                odb::dbInst_destroy $other
                continue
            }
            lappend kept $cell
        }
        lappend kept [list $free [expr {$free + $width}] 0 $inst]
        dict set rows $name cells $kept
        puts [format "spares: %-26s %-20s at %8.3f %8.3f, %5.2f um from its aim%s" [$inst getName] \
            [[$inst getMaster] getName] [ord::dbu_to_microns $free] [ord::dbu_to_microns [dict get $rows $name y]] \
            [ord::dbu_to_microns $best_cost] [expr {$clear ? ", clear of M2 wires" : ""}]]
    }
}
