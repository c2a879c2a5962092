# Top clock tree

source [file join [file dirname [info script]] top_setup.tcl]
load_checkpoint 3_place
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock net. The tree builder would put
# them on the tree of the macros, ahead of the registers that drive and
# read them, which costs hold buffers on every SRAM input.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    foreach term {rclk wclk} {
        set iterm [$inst findITerm $term]
        lappend sram_clock_pins $iterm
        $iterm disconnect
    }
}

# Build the tree. The tiles are sinks with their own insertion delay,
# which the tree allows for, and the skew bound holds the top's registers
# together for the port budgets.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_skew

# Hang each SRAM's clock pins on the leaf net of the nearest register, so
# that the SRAM is clocked with the registers beside it
proc nearest_register_clock {inst} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach other [$::block getInsts] {
        if {![string match SDFH* [[$other getMaster] getName]]} {
            continue
        }
        set other_box [$other getBBox]
        set distance [expr {abs([$other_box xMin] - $x) + abs([$other_box yMin] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    return [[$best findITerm CLK] getNet]
}

foreach iterm $sram_clock_pins {
    set net [nearest_register_clock [$iterm getInst]]
    $iterm connect $net
    puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName]"
}

# Even out the leaves that took on the SRAMs' load
estimate_parasitics -placement
repair_clock_tree

# Read the constraints again against the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Repair setup, then hold at both corners
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

report_clock_skew -include_internal_latency
report_clock_latency -include_internal_latency
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1
report_macros
source $flow_dir/report_stage.tcl
source $flow_dir/top_report.tcl
save_checkpoint 4_cts
write_def $results_dir/4_cts.def
