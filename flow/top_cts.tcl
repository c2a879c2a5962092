# Top clock tree

source [file join [file dirname [info script]] top_setup.tcl]
load_checkpoint 3_place
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock net. The tree builder would put
# them on the tree of the macros, ahead of the registers that drive and
# read them, which costs hold buffers on every SRAM input.
# With gated SRAM clocks each pin stays on its gate, and the gates come off
# the clock net instead.
set sram_gated [expr {[info exists sram_gated_clocks] && $sram_gated_clocks}]
set sram_clock_pins {}
set sram_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    foreach term {rclk wclk} {
        set iterm [$inst findITerm $term]
        if {$sram_gated} {
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
                error "cts: [$inst getName]/$term is not driven by a clock gate"
            }
            set gate [$driver getInst]
            dict set sram_gates [$gate getName] [list $inst $term]
            [$gate findITerm CLK] disconnect
            continue
        }
        lappend sram_clock_pins $iterm
        $iterm disconnect
    }
}
if {$sram_gated && [dict size $sram_gates] != 24} {
    error "cts: [dict size $sram_gates] SRAM clock gates, expected 24"
}

# Build the tree. The tiles are sinks with their own insertion delay,
# which the tree allows for, and the skew bound holds the top's registers
# together for the port budgets.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_skew

# Whether a clock net comes from the clk port through buffers alone
proc on_clock_root {net} {
    while {1} {
        if {[llength [$net getBTerms]] > 0} {
            return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Find the buffer that drives the clock pin of the register nearest to a
# point, among the registers on clk's own tree. A register behind a clock
# gate or on axi_clk would give the SRAM another clock.
proc nearest_leaf_buffer {x y} {
    set best ""
    set best_distance 0
    foreach inst [$::block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL" || ![on_clock_root $clock] || [llength [$clock getBTerms]] > 0} {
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

# Give each SRAM a clock buffer of its own just outside its clock pins,
# sram_clock_level levels above the leaf that clocks the nearest register.
# Each SRAM clock pin loads 25 fF, so on a register leaf the four pins of a
# pair slowed that leaf past the slew limit and clocked the SRAMs late. One
# level further up clocks the SRAMs early, which relieves the hold of their
# write data, whose registers now stand beside their pins.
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
    set sram_leaf($inst) $leaf
    for {set level 1} {$level < $sram_clock_level} {incr level} {
        set upper [$parent getFirstOutput]
        if {$upper eq "NULL" || ![string match clkbuf* [[$upper getInst] getName]]} {
            break
        }
        set parent [[[$upper getInst] findITerm A] getNet]
    }
    if {$sram_gated} {
        foreach term {rclk wclk} {
            set gate [[[[$inst findITerm $term] getNet] getFirstOutput] getInst]
            [$gate findITerm CLK] connect $parent
            $gate setLocation $x $y
            $gate setPlacementStatus PLACED
            set gate_leaf([$gate getName]) $leaf
            puts "cts: [$inst getName]/$term gated by [$gate getName] from [$parent getName]"
        }
        continue
    }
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

# Clock pins of the registers below a net of the tree
proc tree_sinks {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} {
            lappend pins {*}[tree_sinks [[$inst findITerm Y] getNet]]
        } elseif {[string match SDFH* $master]} {
            lappend pins "[$inst getName]/CLK"
        }
    }
    return $pins
}
proc mean_arrival {pins} {
    set values [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Lift each clock gate with a tree of its own up the tree above it while that
# brings its registers nearer to gate_lead ahead of the others of its clock.
# The tree builder balances a gated branch only roughly, and after routing
# the coefficient snapshot registers came 10 to 15 ps later than the tree's
# estimate.
estimate_parasitics -placement
set gate_pins {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gate_pins {*}[tree_sinks [[$inst findITerm GCLK] getNet]]
    }
}
foreach clock {clk axi_clk} {
    set others {}
    foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
        set name [get_full_name $pin]
        if {![string match u_tile_* $name] && [lsearch -exact $gate_pins $name] < 0
            && [string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend others $name
        }
    }
    set target($clock) [mean_arrival $others]
}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set pins [tree_sinks [[$inst findITerm GCLK] getNet]]
    if {[llength $pins] <= $gate_tree_sinks} {
        continue
    }
    set clock [get_name [lindex [get_property [get_pins [lindex $pins 0]] clocks] 0]]
    set gap [expr {[mean_arrival $pins] - $target($clock) + $gate_lead}]
    set lifts 0
    while {$gap > 0} {
        set input [$inst findITerm CLK]
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
            break
        }
        set current [$input getNet]
        set upper [[[$driver getInst] findITerm A] getNet]
        $input disconnect
        $input connect $upper
        estimate_parasitics -placement
        set new_gap [expr {[mean_arrival $pins] - $target($clock) + $gate_lead}]
        if {abs($new_gap) >= abs($gap)} {
            $input disconnect
            $input connect $current
            break
        }
        set gap $new_gap
        incr lifts
    }
    puts [format "cts: %s lifted %d levels, its registers %.1f ps from the rest of %s" [$inst getName] $lifts [expr {$gap - $gate_lead}] $clock]
}
estimate_parasitics -placement

# Move each SRAM's clock buffer up or down the branch of its nearest
# register's leaf, to the level that clocks the SRAM nearest to sram_lead
# ahead of the top's clk registers. The lead relieves the hold of the
# SRAMs' write data; the levels of the tree lie 25 to 45 ps apart.
set sram_target [expr {[lindex [register_arrivals clk] 1] - $sram_lead}]
if {$sram_gated} {
    source $flow_dir/sram_gates.tcl
}
foreach inst [array names sram_leaf] {
    set buffer [[[$inst findITerm rclk] getNet] getFirstOutput]
    set buffer [$buffer getInst]
    set input [$buffer findITerm A]
    set net [[$sram_leaf($inst) findITerm A] getNet]
    set best ""
    set best_error 0
    for {set level 1} {$level <= 3} {incr level} {
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set arrival [get_property [get_pins [$inst getName]/rclk] arrival_max_rise]
        set error [expr {abs($arrival - $sram_target)}]
        if {$best eq "" || $error < $best_error} {
            set best $net
            set best_error $error
            set best_level $level
            set best_arrival $arrival
        }
        set upper [$net getFirstOutput]
        if {$upper eq "NULL" || ![string match clkbuf* [[$upper getInst] getName]]} {
            break
        }
        set net [[[$upper getInst] findITerm A] getNet]
    }
    $input disconnect
    $input connect $best
    puts [format "cts: %s clocked %d levels above its leaf at %.1f ps, aim %.1f ps" [$inst getName] $best_level $best_arrival $sram_target]
}
estimate_parasitics -placement

# Bring the tiles' registers level with the top's. The tiles' views give
# their latest insertion delay, which the tree builder balances against, so
# the tiles' registers came about 20 ps ahead of the top's.
# Each step puts one more buffer in front of every tile's clock pin while
# the gap shrinks.
proc tile_gap {} {
    estimate_parasitics -placement
    set pins [get_pins u_tile_*/clk]
    set tiles [expr {[tcl::mathop::+ {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] / [llength $pins]}]
    return [expr {[lindex [register_arrivals clk] 1] - $tiles - $::tile_clock_latency}]
}
proc delay_tiles {step} {
    set master [[ord::get_db] findMaster $::tile_delay_buffer]
    set added {}
    for {set tile 0} {$tile < 16} {incr tile} {
        set pin [[$::block findInst u_tile_$tile] findITerm clk]
        set upper [$pin getNet]
        set buffer [odb::dbInst_create $::block $master clkbuf_tile_delay_${step}_$tile]
        set net [odb::dbNet_create $::block [$buffer getName]_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $upper
        [$buffer findITerm Y] connect $net
        $pin disconnect
        $pin connect $net
        set box [$pin getBBox]
        $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $buffer setPlacementStatus PLACED
        lappend added $buffer
    }
    return $added
}
proc undo_tile_delay {buffers} {
    foreach buffer $buffers {
        set net [[$buffer findITerm Y] getNet]
        set upper [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $upper
        }
        odb::dbNet_destroy $net
    }
}
set gap [tile_gap]
puts [format "cts: top clk registers %.1f ps from the tiles' registers" $gap]
set step 0
while {$gap > 0} {
    set added [delay_tiles $step]
    set new_gap [tile_gap]
    puts [format "cts: %d delay buffers in front of each tile, top clk registers %.1f ps from the tiles' registers" \
        [expr {$step + 1}] $new_gap]
    if {abs($new_gap) >= abs($gap)} {
        undo_tile_delay $added
        set gap [tile_gap]
        break
    }
    set gap $new_gap
    incr step
}
detailed_placement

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
# Give the hops the rule of the tree's upper nets. The tree came out 70 ps
# faster on extracted wires than on the estimate, and the hops without the
# rule 1 ps; with it the axi_clk registers came out 8 ps earlier.
for {set hop 0} {$hop < $hops} {incr hop} {
    assign_ndr -ndr CTS_NDR_0 -net clkbuf_divider_hop_${hop}_net
}
set trim_master [[ord::get_db] findMaster $divider_trim_buffer]
set trims 0
while {$gap < 0} {
    set buffer [add_divider_buffer $trim_master clkbuf_divider_trim_$trims $divider_x $divider_y]
    set new_gap [axi_gap]
    puts [format "cts: divider clock through %d hops and %d trim buffers, axi_clk %.1f ps from clk" \
        $hops [expr {$trims + 1}] $new_gap]
    if {$new_gap > 0} {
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
