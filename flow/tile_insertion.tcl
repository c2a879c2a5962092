# Tile clock insertion and port timing

source [file join [file dirname [info script]] setup.tcl]
set stage [expr {[info exists env(INSERTION_STAGE)] ? $env(INSERTION_STAGE) : "4_cts"}]

# Extracted parasitics of a routed stage, estimates of a placed one
if {$stage eq "6_final"} {
    load_checkpoint 6_final 1 0
    foreach corner {slow fast} {
        read_spef -corner $corner $results_dir/6_final_$corner.spef
    }
    read_constraints
    set_propagated_clock [all_clocks]
} else {
    load_checkpoint $stage 1
    estimate_parasitics -placement
}
puts "insertion: $results_dir/$stage.odb"
set output [open $env(INSERTION_REPORT) w]
puts $output "corner\tfigure\tvalue_ps"

# Worst slack of each port group, which moves with the views' port timing
set groups {
    core_inputs {rst_n beat_* coef_*} from
    pass_inputs {dac_in_*} from
    core_outputs {dec_*} to
    pass_outputs {dac_out_*} to
}
foreach scene {slow fast} {
    foreach {group ports direction} $groups {
        foreach {delay check} {max setup min hold} {
            set path [lindex [find_timing_paths -$direction [get_ports $ports] -path_delay $delay -scenes $scene] 0]
            if {$path eq ""} {
                error "insertion: no $check path for $group at the $scene corner"
            }
            set slack [get_property $path slack]
            puts [format "insertion: %s corner, %s worst %s slack %.1f ps" $scene $group $check $slack]
            puts $output [format "%s\t%s_%s_slack\t%.1f" $scene $group $check $slack]
        }
    }
}

# Measure the tree itself, without the derates of the timing checks
unset_timing_derate

proc clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "insertion: no rising clk arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

# Earliest, mean and latest arrival at the registers, clock gates and spare
# flops left out
foreach scene {slow fast} {
    set earliest 1e30
    set latest -1e30
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_clock_gate] || [string match spare_* [get_full_name $cell]]} {
            continue
        }
        lassign [clock_arrival $pin $scene] early late
        set earliest [expr {min($earliest, $early)}]
        set latest [expr {max($latest, $late)}]
        set sum [expr {$sum + ($early + $late) / 2.0}]
        incr count
    }
    if {$count < 3000} {
        error "insertion: only $count registers"
    }
    set mean [expr {$sum / $count}]
    puts [format "insertion: %s corner, %d registers, earliest %.1f, mean %.1f, latest %.1f ps" \
        $scene $count $earliest $mean $latest]
    foreach figure {earliest mean latest} {
        puts $output [format "%s\t%s_arrival\t%.1f" $scene $figure [set $figure]]
    }
}
close $output
