# Top flow setup

source [file join [file dirname [info script]] setup.tcl]

# Read the tile's own view at each corner after the common libraries
rename read_timing_libraries read_common_libraries
proc read_timing_libraries {} {
    read_common_libraries
    foreach corner {slow fast} {
        read_liberty -corner $corner [dict get $::tile_libs $corner]
    }
}

# Report each macro's place
proc report_macros {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            puts [format "macro: %-32s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
                [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
        }
    }
}

# Count the ends that miss hold at the fast corner, by the modules or ports
# at both ends of their paths
proc report_hold_groups {} {
    set counts [dict create]
    set worst [dict create]
    foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 20000 -endpoint_path_count 1 -slack_max 0] {
        set key ""
        foreach pin [list [$path startpoint] [$path endpoint]] {
            set name [get_full_name $pin]
            regsub {[.\[/].*} $name {} name
            lappend key $name
        }
        set key [join $key " to "]
        set slack [expr {[$path slack] * 1e12}]
        dict incr counts $key
        if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
            dict set worst $key $slack
        }
    }
    dict for {key count} $counts {
        puts [format "hold: %-44s %5d ends, worst %7.1f ps" $key $count [dict get $worst $key]]
    }
}

# Repair setup on global routes through the flow's hook where it has one
proc repair_setup {} {
    if {[info exists ::env(SETUP_HOOK)]} {
        source $::env(SETUP_HOOK)
    } else {
        repair_timing -setup
    }
}

# Repair hold with the cells that the flow frees for it, through the flow's
# hook where it has one
proc repair_hold {margin} {
    unset_dont_use $::hold_cells
    if {[info exists ::env(HOLD_HOOK)]} {
        set ::hold_repair_margin $margin
        source $::env(HOLD_HOOK)
    } else {
        repair_timing -hold -hold_margin $margin
    }
}
