# Pass-through routing

# Keep the pass-through wires on M4, where their pins sit, so that they run
# straight across the tile in the band that the pins span. set_net_routing is
# the router's own command.
set pass_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match dac_out_* [$bterm getName]]} {
        continue
    }
    # Walk back from the port through buffers and inverters to the flop
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        lappend pass_nets [$net getName]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
}
puts "pass-through routing: [llength $pass_nets] nets kept on M4"
set_net_routing -layers M4 [get_nets $pass_nets]
