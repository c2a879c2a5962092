# Top timing of the final layout in one mode

source [file join [file dirname [info script]] top_setup.tcl]
set sdc_file $env(TIMING_SDC)
load_checkpoint 6_final 1 0
foreach corner {slow fast} {
    read_spef -corner $corner $results_dir/6_final_$corner.spef
}
read_constraints
set_propagated_clock [all_clocks]
puts "timing: constraints $sdc_file"

# Worst setup at the slow corner and hold at the fast corner
foreach {kind scene} {max slow min fast} {
    set path [lindex [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        error "timing: no $kind path at the $scene corner"
    }
    puts [format "timing: worst %s slack (%s) %.1f ps, from %s to %s" [dict get {max setup min hold} $kind] $scene \
        [expr {[$path slack] * 1e12}] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
report_tns -digits 1
source $flow_dir/top_report.tcl
report_hold_groups
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1

# Clock arrival at a pin at one corner, midway between early and late
proc clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\((?:clk|axi_clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "timing: no rising clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

# Insertion delay of the tile at a corner, from its Liberty view, at the
# sharpest clock edge
proc tile_insertion {scene} {
    set channel [open [dict get $::tile_libs $scene]]
    set text [read $channel]
    close $channel
    if {![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} $text -> value]} {
        error "timing: no clock tree path in the tile's $scene view"
    }
    return $value
}

# Clock arrivals of the top's registers of each clock and of the tiles'
# registers (clock pin and insertion), at each corner. The divider register
# is clocked early on purpose and left out, as are spare flops, whose clock
# pins sit on tie cells.
foreach scene {slow fast} {
    set groups [dict create]
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        if {[string match u_tile_* $name] || [string match *u_macro/* $name] || [string match *axi_divider* $name]} {
            continue
        }
        if {[llength [get_property $pin clocks]] == 0} {
            continue
        }
        dict lappend groups [get_name [lindex [get_property $pin clocks] 0]] [clock_arrival $pin $scene]
    }
    set insertion [tile_insertion $scene]
    for {set tile 0} {$tile < 16} {incr tile} {
        dict lappend groups tiles [expr {[clock_arrival [get_pins u_tile_$tile/clk] $scene] + $insertion}]
    }
    set all {}
    dict for {group values} $groups {
        set values [lsort -real $values]
        lappend all {*}$values
        puts [format "timing: %s clock arrival (%s) of %d %s from %.1f to %.1f ps" \
            [expr {$group eq "tiles" ? "tile" : $group}] $scene [llength $values] \
            [expr {$group eq "tiles" ? "tiles, insertion $insertion ps included," : "registers"}] \
            [lindex $values 0] [lindex $values end]]
    }
    set all [lsort -real $all]
    puts [format "timing: core clock arrivals (%s) span %.1f ps" $scene [expr {[lindex $all end] - [lindex $all 0]}]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
