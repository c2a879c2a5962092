# Level views against the layout

set flow_dir [file dirname [file normalize [info script]]]
set side $env(HANDOFF_SIDE)
set level $env(HANDOFF_LEVEL)
set corner $env(HANDOFF_CORNER)
set design [dict get {tile rxdsp_tile top rxdsp_top} $level]
set view_dir $env(HANDOFF_VIEW_DIR)

# Ports whose worst paths are compared, all on clk
set probes [dict create \
    tile {inputs {dac_in_data[0] beat_data[0] coef_apply} outputs {dac_out_data[0] dec_valid dec_data[0]}} \
    top {inputs {adc_data[0] adc_valid dac_in_valid} outputs {fec_data[0] fec_valid dac_out_data[0]}}]
set inputs [dict get $probes $level inputs]
set outputs [dict get $probes $level outputs]

# Load the layout, or the level's view in a wrapper of its own ports
if {$side eq "layout"} {
    source $flow_dir/handoff_setup.tcl
} else {
    set channel [open $view_dir/${design}_sim.v]
    set header [read $channel 200000]
    close $channel
    set declarations [regexp -all -inline -line {^\s*(?:input|output)\s*(?:\[\d+:\d+\])?\s*\w+;} $header]
    set names [lmap line $declarations { string trimright [lindex $line end] ";" }]
    if {"clk" ni $names} {
        error "handoff: no port declarations read from $view_dir/${design}_sim.v"
    }
    set wrapper $env(HANDOFF_WORK)/${design}_view.v
    set channel [open $wrapper w]
    puts $channel "module ${design}_view ([join $names {, }]);"
    foreach line $declarations {
        puts $channel "  [string trim $line]"
    }
    puts $channel "  $design u_view ([join [lmap name $names { string cat .$name ($name) }] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_liberty $view_dir/${design}_$corner.lib
    read_verilog $wrapper
    link_design ${design}_view
    puts "handoff: $design view at the $corner corner, [llength $names] ports"
}

# Time the ports from an ideal clock at the clk port, at the level's locked
# period, with no outside delay
create_clock -name clk -period $env(HANDOFF_PERIOD) [get_ports clk]
set_load 5 [all_outputs]
set_input_delay 0 -clock clk [get_ports $inputs]
set_output_delay 0 -clock clk [get_ports $outputs]

# Propagate the clock on both sides. The view's arcs count from the end of
# its own clock tree, whose insertion delay the timer adds only to a
# propagated clock.
set_propagated_clock [all_clocks]

# Derate both sides as the constraints do, the view as the next level up
# derates every cell, the view's own instance too
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Give the layout test_mode low at the top, as the views constraints did when
# the views were written
if {$side eq "layout"} {
    if {$level eq "top"} {
        set sram_cells [get_lib_cells */fakeregfile_128x64]
        set_timing_derate -early 0.90 -cell_delay $sram_cells
        set_timing_derate -late 1.10 -cell_delay $sram_cells
        set_case_analysis 0 [get_ports test_mode]
    }
}

# Report the worst setup and hold path of each port, and whether it meets an SRAM
foreach {direction ports} [list from $inputs to $outputs] {
    foreach port $ports {
        foreach {kind check} {max setup min hold} {
            set path [lindex [find_timing_paths -path_delay $kind -$direction [get_ports $port] \
                -group_path_count 1 -endpoint_path_count 1] 0]
            if {$path eq ""} {
                puts "view: $direction $port $check none"
                continue
            }
            set sram 0
            foreach pin [[$path path] pins] {
                if {![$pin is_top_level_port] && [string match fakeregfile* [get_property [$pin instance] ref_name]]} {
                    set sram 1
                }
            }
            set other [expr {$direction eq "from" ? [$path endpoint] : [$path startpoint]}]
            puts [format "view: %s %s %s %.3f ps, %s%s" $direction $port $check [sta::time_sta_ui [$path slack]] \
                [get_full_name $other] [expr {$sram ? ", through an SRAM" : ""}]]
        }
    }
}
