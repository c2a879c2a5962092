# Hand-off timing of one mode and corner

source [file join [file dirname [info script]] handoff_setup.tcl]
set sdc $env(HANDOFF_SDC)

# Read the hand-off constraints alone, or a mode's own constraints as the
# flow reads them, behind the built tree
if {$env(HANDOFF_READ) eq "flow"} {
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
} else {
    read_sdc $sdc
}
puts "handoff: constraints $sdc ($env(HANDOFF_READ))"

# Write the constraints as the timer holds them, for a line by line comparison
write_sdc $env(HANDOFF_WRITTEN_SDC)

# Report the worst slack of all paths, of paths from inputs and of paths to outputs
foreach {kind check} {max setup min hold} {
    foreach {class selection} [list all {} inputs [list -from [all_inputs]] outputs [list -to [all_outputs]]] {
        set worst ""
        foreach path [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1 {*}$selection] {
            set slack [$path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set ends "[get_full_name [$path startpoint]] to [get_full_name [$path endpoint]]"
            }
        }
        if {$worst eq ""} {
            puts "slack: $check $class none"
        } else {
            puts [format "slack: %s %s %.3f ps, %s" $check $class [sta::time_sta_ui $worst] $ends]
        }
    }
}
