# Top scan chain stitching

# Each of the sixteen top chains runs from scan_in[c] through the four chains
# of u_tile_c, as the netlist already has it, and then through a share of the
# top's own scan flops to scan_out[c]. The flops are cut into sixteen strips
# of equal count from west to east, given to the chains in the order of their
# tiles along the spine (u_tile_0, u_tile_8, u_tile_1, u_tile_9 and so on),
# and each strip is stitched as a serpentine over four columns.
set block [ord::get_db_block]
set chain_count 16
set columns_per_chain 4

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
if {[llength $flops] < $chain_count * $columns_per_chain} {
    error "scan stitch: only [llength $flops] scan flops"
}

# Name the source of a flop's clock: the port, or the first cell on the way
# back that is neither a buffer nor a clock gate (the AXI clock mux)
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        if {[llength [$net getBTerms]] > 0} {
            return port
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "scan stitch: the clock of [$inst getName] has no driver"
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return [$driver getName]
        }
    }
}

# Cut a list, sorted by the given index, into parts of nearly equal size
proc cut_into {items count index} {
    set sorted [lsort -integer -index $index $items]
    set parts {}
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * [llength $sorted] / $count}]
        set last [expr {($part + 1) * [llength $sorted] / $count - 1}]
        lappend parts [lrange $sorted $first $last]
    }
    return $parts
}

# A chain must not end on a synchronizer's first stage, nor on a flop that
# already drives a port
proc usable_end {flop} {
    set inst [lindex $flop 0]
    if {[string match *first_q* [$inst getName]]} {
        return 0
    }
    set net [[$inst findITerm QN] getNet]
    return [expr {$net ne "NULL" && [llength [$net getBTerms]] == 0}]
}

set strip_index 0
foreach strip [cut_into $flops $chain_count 1] {
    set chain [expr {$strip_index / 2 + ($strip_index % 2) * 8}]
    incr strip_index

    # Order the strip as a serpentine over its columns, the flops on the
    # AXI clock first. That clock comes later than the core clock, so that
    # shifting from it into core flops cannot break hold.
    set late {}
    set early {}
    foreach flop $strip {
        if {[clock_source [lindex $flop 0]] eq "port"} {
            lappend early $flop
        } else {
            lappend late $flop
        }
    }
    set order {}
    foreach group [list $late $early] {
        if {$group eq ""} {
            continue
        }
        set column_index 0
        foreach column [cut_into $group [expr {min($columns_per_chain, [llength $group])}] 1] {
            set column [lsort -integer -index 2 $column]
            if {$column_index % 2} {
                set column [lreverse $column]
            }
            lappend order {*}$column
            incr column_index
        }
    }
    set last [expr {[llength $order] - 1}]
    set end $last
    while {![usable_end [lindex $order $end]]} {
        incr end -1
        if {$end < 0} {
            error "scan stitch: chain $chain has no flop that may end it"
        }
    }
    if {$end != $last} {
        set moved [lindex $order $end]
        set order [lreplace $order $end $end]
        lappend order $moved
    }

    # Take scan_out[c] off the tile's last chain output, which the strip now follows
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tile_out [[$block findInst u_tile_$chain] findITerm "scan_out\[3\]"]
    if {$scan_out eq "NULL" || $tile_out eq "NULL"} {
        error "scan stitch: no scan_out\[$chain\] or u_tile_$chain/scan_out\[3\]"
    }
    set previous [$tile_out getNet]
    if {$previous eq "NULL" || [$scan_out getNet] ne $previous} {
        error "scan stitch: scan_out\[$chain\] is not driven by u_tile_$chain/scan_out\[3\]"
    }
    $scan_out disconnect

    # Rename the tile's chain end, whose net still carries the port's name, so
    # that a netlist written from the layout does not drive scan_out[c] twice
    $previous rename "u_tile_${chain}_scan_end"

    # Join the flops and drive scan_out[c] from the last QN
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
        }
        set previous [$output getNet]
    }
    $scan_out connect $previous
    puts [format "scan stitch: chain %d takes %d top flops (%d on the AXI clock) from x %.1f to %.1f um, ends on %s" \
        $chain [llength $order] [llength $late] [ord::dbu_to_microns [lindex $strip 0 1]] \
        [ord::dbu_to_microns [lindex $strip end 1]] [[lindex $order end 0] getName]]
}
