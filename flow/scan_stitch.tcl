# Scan chain stitching

# The scan flops are cut into four strips of equal count from west to east,
# one chain each. A chain runs up and down columns of its strip, an even
# number of them, so that it starts and ends at the south edge beside the
# scan pins. Each SDFH has only QN, so every stage of a chain inverts.
set chain_count 4
set columns_per_chain 8
set block [ord::get_db_block]

# Collect the scan flops with their placed centres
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

# The chain must not end on a synchronizer's first stage or on a flop whose
# output is already a port: move such a flop towards the start.
proc usable_end {flop} {
    set inst [lindex $flop 0]
    if {[string match *first_q* [$inst getName]]} {
        return 0
    }
    set net [[$inst findITerm QN] getNet]
    return [expr {$net ne "NULL" && [llength [$net getBTerms]] == 0}]
}

set chain_index 0
foreach strip [cut_into $flops $chain_count 1] {
    # Order the strip as a serpentine over its columns
    set order {}
    set column_index 0
    foreach column [cut_into $strip $columns_per_chain 1] {
        set column [lsort -integer -index 2 $column]
        if {$column_index % 2} {
            set column [lreverse $column]
        }
        lappend order {*}$column
        incr column_index
    }
    set last [expr {[llength $order] - 1}]
    set end $last
    while {![usable_end [lindex $order $end]]} {
        incr end -1
        if {$end < 0} {
            error "scan stitch: chain $chain_index has no flop that may end it"
        }
    }
    if {$end != $last} {
        set moved [lindex $order $end]
        set order [lreplace $order $end $end]
        lappend order $moved
    }

    # Join scan_in, the flops and scan_out
    set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
    set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan stitch: no scan ports for chain $chain_index"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain_index\]"]
        $scan_in connect $previous
    }
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # Free scan_out from its tie cell and drive it from the last QN
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }
    $scan_out connect $previous
    puts "scan stitch: chain $chain_index has [llength $order] flops, ends on [[lindex $order end 0] getName]"
    incr chain_index
}
