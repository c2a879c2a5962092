# Tap and cell of each SRAM clock gate

# Read each SRAM's lead on the top's clk registers in release 1.4's clock
# tree stage, at the same point of the stage
set aims [dict create]
set channel [open $sram_lead_reference]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match #* $line] || [string match macro\t* $line]} {
        continue
    }
    lassign [split $line \t] macro lead
    dict set aims $macro $lead
}
close $channel
if {[dict size $aims] != 12} {
    error "cts: [dict size $aims] SRAMs in $sram_lead_reference, expected 12"
}
set register_mean [lindex [register_arrivals clk] 1]

# Hang each gate on the level of its branch and give it the cell that bring
# its pin nearest that lead. The levels lie 25 to 45 ps apart and the gate
# cells span about 15 ps, so the two together reach a few picoseconds.
dict for {gate_name gate_target} $sram_gates {
    lassign $gate_target inst term
    set macro [string map {\\ {}} [$inst getName]]
    set pin [get_pins [$inst getName]/$term]
    set aim [dict get $aims $macro]
    if {[dict exists $sram_lead_correction $macro/$term]} {
        set aim [expr {$aim + [dict get $sram_lead_correction $macro/$term]}]
    }
    set gate [$block findInst $gate_name]
    set input [$gate findITerm CLK]
    set net [[$gate_leaf($gate_name) findITerm A] getNet]
    set best ""
    for {set level 1} {$level <= 4} {incr level} {
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        foreach cell $sram_gate_cells {
            $gate swapMaster [[ord::get_db] findMaster $cell]
            set lead [expr {$register_mean - [get_property $pin arrival_max_rise]}]
            set error [expr {abs($lead - $aim)}]
            if {$best eq "" || $error < $best_error} {
                set best [list $net $cell $level $lead]
                set best_error $error
            }
        }
        set upper [$net getFirstOutput]
        if {$upper eq "NULL" || ![string match clkbuf* [[$upper getInst] getName]]} {
            break
        }
        set net [[[$upper getInst] findITerm A] getNet]
    }
    lassign $best net cell level lead
    $input disconnect
    $input connect $net
    $gate swapMaster [[ord::get_db] findMaster $cell]
    puts [format "cts: %s/%s gate %s on %d levels above its leaf, %s, lead %.1f ps, aim %.1f ps" \
        $macro $term $gate_name $level $cell $lead $aim]
}
estimate_parasitics -placement

# The pins keep their gates, so the buffer step below has nothing to move
array unset sram_leaf
