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

# Find the buffer that drives the clock pin of the register nearest to a point
proc nearest_leaf_buffer {x y} {
    set best ""
    set best_distance 0
    foreach inst [$::block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return [[[[$best findITerm CLK] getNet] getFirstOutput] getInst]
}

# Give each SRAM a clock buffer of its own just outside its clock pins, on
# the parent net of the leaf that clocks the nearest register. Each SRAM
# clock pin loads 25 fF, so on a register leaf the four pins of a pair
# slowed that leaf past the slew limit and clocked the SRAMs late.
set clock_pin_y 31.7
set buffer_offset 2.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    set box [$inst getBBox]
    set y [expr {[$box yMin] + [ord::microns_to_dbu $clock_pin_y]}]
    if {[$inst getOrient] eq "MY"} {
        set pin_x [$box xMax]
        set x [expr {$pin_x + [ord::microns_to_dbu $buffer_offset]}]
    } else {
        set pin_x [$box xMin]
        set x [expr {$pin_x - [ord::microns_to_dbu $buffer_offset]}]
    }
    set leaf [nearest_leaf_buffer $pin_x $y]
    set parent [[$leaf findITerm A] getNet]
    set name [string map {. _ \\ {} [ _ ] _} [$inst getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] clkbuf_sram_$name]
    set net [odb::dbNet_create $block clknet_sram_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach term {rclk wclk} {
        [$inst findITerm $term] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "cts: [$inst getName] clocked by [$buffer getName] from [$parent getName]"
}
detailed_placement

# Late clock arrivals at the top's own registers of one clock, derates
# included: least, mean and most
proc register_arrivals {clock} {
    set values {}
    foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
        if {[string match u_tile_* [get_full_name $pin]]} {
            continue
        }
        lappend values [get_property $pin arrival_max_rise]
    }
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [lindex $values 0] $mean [lindex $values end]]
}

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Bring the axi_clk registers level with those of clk. Their clock comes
# through the divider register and the mux, about 100 ps after the
# divider's own clock pin, so the divider's clock pin is moved up the tree,
# one level at a time, while that brings the two means closer. The nets
# near the root run far from the divider, and a tap on them slows the whole
# tree, so the walk stops at the first level that gains nothing.
set divider [$block findInst {u_clock_reset.axi_divider_q$_DFF_P_}]
if {$divider eq "NULL"} {
    error "cts: no divider register"
}
set divider_clock [$divider findITerm CLK]
set gap [expr {[lindex [register_arrivals axi_clk] 1] - [lindex [register_arrivals clk] 1]}]
puts [format "cts: divider clock on %s, axi_clk %.1f ps from clk" [[$divider_clock getNet] getName] $gap]
while 1 {
    set lower [$divider_clock getNet]
    set driver [$lower getFirstOutput]
    if {$driver eq "NULL"} {
        break
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    $divider_clock disconnect
    $divider_clock connect $upper
    estimate_parasitics -placement
    set new_gap [expr {[lindex [register_arrivals axi_clk] 1] - [lindex [register_arrivals clk] 1]}]
    if {abs($new_gap) >= abs($gap)} {
        $divider_clock disconnect
        $divider_clock connect $lower
        estimate_parasitics -placement
        break
    }
    set gap $new_gap
    puts [format "cts: divider clock on %s, axi_clk %.1f ps from clk" [$upper getName] $gap]
}

# Split the scan path off the divider's output. That net is part of the
# clock network, which hold repair leaves alone, and the early divider
# clock now launches the next scan flop's input too soon.
set divider_output [get_nets -of_objects [get_pins {u_clock_reset.axi_divider_q$_DFF_P_/QN}]]
foreach pin [get_pins -of_objects $divider_output] {
    if {[get_property $pin direction] eq "input" && [string match */SI [get_full_name $pin]]} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name divider_scan -net_name divider_scan
    }
}

# Report the clock arrivals of both clocks
foreach clock {clk axi_clk} {
    lassign [register_arrivals $clock] least mean most
    puts [format "cts: %s registers clocked from %.1f to %.1f ps, mean %.1f ps (slow)" $clock $least $most $mean]
}

# Count the hold misses by group, then repair setup, and hold at both corners
report_hold_groups
repair_timing -setup
repair_hold $hold_margin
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
