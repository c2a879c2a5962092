# Metal-only ECO procedures

# A metal-only patch takes cells from the spare list with metal_take_spare
# and wires them with eco_connect and eco_reconnect. Every cell, fill
# included, keeps its master and place, so only wires and vias change.
set metal_spares [dict create]
set metal_used {}

# Read the spare list that the spare stage wrote
proc metal_read_spares {file} {
    set channel [open $file]
    set header ""
    while {[gets $channel line] >= 0} {
        if {[string match #* $line] || $line eq ""} {
            continue
        }
        set fields [split $line \t]
        if {$header eq ""} {
            set header $fields
            if {$header ne {cluster group instance master role x_um y_um}} {
                error "metal: $file has the header '$line'"
            }
            continue
        }
        if {[llength $fields] != 7} {
            error "metal: cannot read '$line' in $file"
        }
        lassign $fields cluster group instance master role x y
        dict set ::metal_spares $instance [dict create cluster $cluster master $master role $role x $x y $y]
    }
    close $channel
    if {[dict size $::metal_spares] == 0} {
        error "metal: $file lists no spares"
    }
    puts "metal: [dict size $::metal_spares] spare and tie cells listed in $file"
}

# The cluster whose centre lies nearest to a cell
proc metal_nearest_cluster {name} {
    lassign [eco_center [eco_inst $name]] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    set sums [dict create]
    dict for {instance row} $::metal_spares {
        dict lappend sums [dict get $row cluster] [list [dict get $row x] [dict get $row y]]
    }
    set best ""
    dict for {cluster points} $sums {
        set cx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set cy [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        set distance [expr {hypot($cx - $x, $cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $cluster
            set best_distance $distance
        }
    }
    puts [format "metal: cluster %s is nearest to %s, %.1f um" $best $name $best_distance]
    return $best
}

# Take an unused spare of a role from a cluster: clear its dont_touch and
# free its inputs from the tie nets, whose wires are then routed again
proc metal_take_spare {cluster role} {
    dict for {instance row} $::metal_spares {
        if {[dict get $row cluster] ne $cluster || [dict get $row role] ne $role || $instance in $::metal_used} {
            continue
        }
        set inst [eco_inst $instance]
        if {[[$inst getMaster] getName] ne [dict get $row master]} {
            error "metal: $instance is [[$inst getMaster] getName], listed as [dict get $row master]"
        }
        if {![$inst isDoNotTouch]} {
            error "metal: spare $instance is not dont_touch, so it may have been used"
        }
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {$net ne "NULL"} {
                    error "metal: spare $instance drives [$net getName]"
                }
                continue
            }
            eco_mark $net lost
            $iterm disconnect
        }
        lappend ::metal_used $instance
        lappend ::eco_new_cells $inst
        puts "metal: took $instance ([dict get $row master]) from cluster $cluster, dont_touch cleared"
        return $inst
    }
    error "metal: cluster $cluster has no unused $role left"
}

# The net of a signal of the wanted polarity behind a chain of buffers and
# inverters that ends on a given net
proc metal_source_of {net inversions} {
    while {$inversions > 0 || [metal_driver_is_buffer $net]} {
        set driver [metal_driver $net]
        set master [[$driver getMaster] getName]
        if {[regexp {^(INV|CKINV)} $master]} {
            incr inversions -1
        } elseif {![regexp {^(BUF|HB)} $master]} {
            error "metal: [$net getName] is driven by $master, not a buffer or an inverter"
        }
        set net [eco_net_of $driver A]
    }
    return $net
}

proc metal_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "metal: [$net getName] has no driving cell"
}

proc metal_driver_is_buffer {net} {
    return [regexp {^(BUF|HB)} [[[metal_driver $net] getMaster] getName]]
}

# Note every fill cell, which a metal-only change keeps as it is
proc metal_record_fill {} {
    set ::metal_fill [dict create]
    foreach inst [$::block getInsts] {
        if {[eco_is_fill [[$inst getMaster] getName]]} {
            dict set ::metal_fill [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    puts "metal: start has [dict size $::metal_fill] fill cells"
}

proc metal_check_fill {step} {
    set changed 0
    set count 0
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {![eco_is_fill $master]} {
            continue
        }
        incr count
        set name [$inst getName]
        if {![dict exists $::metal_fill $name] || [dict get $::metal_fill $name] ne [list $master {*}[$inst getLocation] [$inst getOrient]]} {
            incr changed
        }
    }
    if {$changed > 0 || $count != [dict size $::metal_fill]} {
        error "metal: $step changed $changed fill cells ($count now, [dict size $::metal_fill] at the start)"
    }
    puts "metal: every fill cell kept by $step"
}

# List the spares used and those left, by cluster
proc metal_write_used {file} {
    set channel [open $file w]
    puts $channel "# Generated by flow/metal_eco.tcl; do not edit"
    puts $channel [join {cluster instance master role state} \t]
    dict for {instance row} $::metal_spares {
        if {[dict get $row role] in {tielo tiehi}} {
            continue
        }
        set state [expr {$instance in $::metal_used ? "used" : "free"}]
        puts $channel [join [list [dict get $row cluster] $instance [dict get $row master] [dict get $row role] $state] \t]
    }
    close $channel
    puts "metal: [llength $::metal_used] spares used, list in $file"
}

# Stop when a path through the used spares misses setup or hold, since a
# metal-only change has no delay cell or resize to mend it with
proc metal_check_new_paths {tag} {
    foreach {kind scene} {max slow min fast} {
        foreach path [find_timing_paths -path_delay $kind -scenes $scene -through [eco_new_pins] \
                -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
            error [format "metal: %s: %s slack %.1f ps through the used spares to %s" $tag \
                [dict get {max setup min hold} $kind] [expr {[$path slack] * 1e12}] [get_full_name [$path endpoint]]]
        }
    }
    puts "metal: $tag: every path through the used spares meets setup and hold"
}
