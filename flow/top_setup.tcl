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
