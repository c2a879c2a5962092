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
# through the divider register and the mux, about 230 ps after the divider's
# own clock pin, so the divider takes its clock from the root net, which the
# root buffer drives from beside it, through a chain of its own. A tap part
# way up the tree does not work here: the tree runs out across the core and
# back before it reaches the divider, and the long stub back from any higher
# level costs as much as the level gains.
set divider [$block findInst {u_clock_reset.axi_divider_q$_DFF_P_}]
if {$divider eq "NULL"} {
    error "cts: no divider register"
}
set divider_clock [$divider findITerm CLK]

proc axi_gap {} {
    estimate_parasitics -placement
    return [expr {[lindex [register_arrivals axi_clk] 1] - [lindex [register_arrivals clk] 1]}]
}
set gap [axi_gap]
puts [format "cts: divider clock on %s, axi_clk %.1f ps from clk" [[$divider_clock getNet] getName] $gap]

# Find the root net
set root_net [$divider_clock getNet]
while 1 {
    set driver [$root_net getFirstOutput]
    if {$driver eq "NULL"} {
        error "cts: no clock buffer above [$root_net getName]"
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    if {[$upper getFirstOutput] eq "NULL"} {
        break
    }
    set root_net $upper
}
$divider_clock disconnect
$divider_clock connect $root_net
set gap [axi_gap]
puts [format "cts: divider clock on %s, axi_clk %.1f ps from clk" [$root_net getName] $gap]

# Add one buffer in front of the divider
proc add_divider_buffer {master name x y} {
    set lower [$::divider_clock getNet]
    set buffer [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $lower
    [$buffer findITerm Y] connect $net
    $::divider_clock disconnect
    $::divider_clock connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Take the last buffer in front of the divider out again
proc remove_divider_buffer {buffer} {
    set net [$::divider_clock getNet]
    $::divider_clock disconnect
    $::divider_clock connect [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}

# Build the chain from tree buffers that drive long wires, out to a point
# across the SRAM row and back, so that its delay follows the tree's from
# corner to corner. A chain of small buffers alone, which has hardly any
# wire, ran 66 ps early at the fast corner when it was level at the slow one.
# Hops are added while the gap stays negative, and small buffers beside the
# divider trim the rest.
lassign [$divider getLocation] divider_x divider_y
lassign $divider_hop_offset offset_x offset_y
set hop_x [expr {$divider_x + [ord::microns_to_dbu $offset_x]}]
set hop_y [expr {$divider_y + [ord::microns_to_dbu $offset_y]}]
set hop_master [[ord::get_db] findMaster $divider_hop_buffer]
set hops 0
while {$gap < 0} {
    set x [expr {$hops % 2 ? $hop_x : $divider_x}]
    set y [expr {$hops % 2 ? $hop_y : $divider_y}]
    set buffer [add_divider_buffer $hop_master clkbuf_divider_hop_$hops $x $y]
    set new_gap [axi_gap]
    puts [format "cts: divider clock through %d hops, axi_clk %.1f ps from clk" [expr {$hops + 1}] $new_gap]
    if {$new_gap > 0} {
        remove_divider_buffer $buffer
        set gap [axi_gap]
        break
    }
    set gap $new_gap
    incr hops
}
set trim_master [[ord::get_db] findMaster $divider_trim_buffer]
set trims 0
while {$gap < 0} {
    set buffer [add_divider_buffer $trim_master clkbuf_divider_trim_$trims $divider_x $divider_y]
    set new_gap [axi_gap]
    puts [format "cts: divider clock through %d hops and %d trim buffers, axi_clk %.1f ps from clk" \
        $hops [expr {$trims + 1}] $new_gap]
    if {abs($new_gap) >= abs($gap)} {
        remove_divider_buffer $buffer
        set gap [axi_gap]
        break
    }
    set gap $new_gap
    incr trims
}
detailed_placement
estimate_parasitics -placement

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
