# SRAM clock pin arrivals of a routed top

source [file join [file dirname [info script]] top_setup.tcl]
set sdc_file $env(TIMING_SDC)
set stage [expr {[info exists env(ARRIVAL_STAGE)] ? $env(ARRIVAL_STAGE) : "6_final"}]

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
}
puts "arrival: $results_dir/$stage.odb"

# Clock arrival at a pin at one corner, midway between early and late
proc clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "arrival: no rising clk arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

# Rising transition at a pin at one corner, the larger of early and late
proc pin_slew {pin scene} {
    with_output_to_variable text [list report_slews -scenes $scene $pin]
    if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "arrival: no rising transition at [get_full_name $pin]"
    }
    return [expr {max($early, $late)}]
}

# Lead of each SRAM clock pin on the mean of the top's own clk registers, as
# the clock tree stage aims it. Tiles, SRAMs, spare flops and the divider,
# which is clocked early on purpose, are left out of the mean.
set output [open $env(ARRIVAL_REPORT) w]
puts $output "pin\tcorner\tarrival_ps\tregister_mean_ps\tlead_ps\tslew_ps"
foreach scene {slow fast} {
    set values {}
    foreach pin [all_registers -clock clk -clock_pins] {
        set name [get_full_name $pin]
        if {[string match u_tile_* $name] || [string match *u_macro/* $name] || [string match *axi_divider* $name]} {
            continue
        }
        if {[get_name [get_property $pin clocks]] ne "clk"} {
            continue
        }
        lappend values [clock_arrival $pin $scene]
    }
    if {[llength $values] < 1000} {
        error "arrival: only [llength $values] top registers on clk"
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "arrival: %d top registers on clk, mean %.1f ps (%s)" [llength $values] $mean $scene]
    set pins {}
    foreach cell [get_cells -filter "ref_name == fakeregfile_128x64" *] {
        lappend pins "[get_full_name $cell]/rclk" "[get_full_name $cell]/wclk"
    }
    set pins [lsort $pins]
    if {[llength $pins] != 24} {
        error "arrival: [llength $pins] SRAM clock pins, expected 24"
    }
    foreach name $pins {
        set arrival [clock_arrival [get_pins $name] $scene]
        set slew [pin_slew [get_pins $name] $scene]
        puts $output [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f" $name $scene $arrival $mean [expr {$mean - $arrival}] $slew]
        puts [format "arrival: %-44s %s %7.1f ps, lead %6.1f ps, transition %5.1f ps" $name $scene $arrival \
            [expr {$mean - $arrival}] $slew]
    }
}
close $output
