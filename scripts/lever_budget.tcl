# Tile power levers

# Each lever is priced on the signed-off spare tile with the sign-off's own
# workload activity, typical corner and extracted parasitics, by changing the
# activity or the cell of the pins and instances that the lever touches and
# summing every instance's power again. The clock tree's share of a gated
# register is taken from its clock pins' capacitance and its leaf nets' wire
# capacitance, since the timer charges a net's switching to its driver.
set signoff_dir $env(BUDGET_SIGNOFF)
set def_file $env(BUDGET_DEF)
set platform_dir $env(PLATFORM_DIR)
set out_file $env(BUDGET_OUT)
set supply 0.7
set clock_hz 1.0e9

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
    read_lef $lef
}
read_def $def_file
foreach flavor {R L SL} {
    foreach group {AO_%VT_TT_nldm_211120.lib.gz INVBUF_%VT_TT_nldm_220122.lib.gz OA_%VT_TT_nldm_211120.lib.gz
                   SEQ_%VT_TT_nldm_220123.lib SIMPLE_%VT_TT_nldm_211120.lib.gz} {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % $flavor] $group]
    }
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $signoff_dir/parasitics/TT.spef] 1]
read_spef $signoff_dir/parasitics/TT.spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff_dir/power/ports.sdc
namespace eval ::so {}
source $signoff_dir/activity/activity.tcl

# Sum of every instance, in mW
proc tile_power {} {
    set total 0.0
    foreach inst [sta::network_leaf_instances] {
        set total [expr {$total + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
    }
    return [expr {$total * 1e3}]
}

proc activity_of {name} {
    if {![info exists ::so::activity($name)]} {
        error "lever budget: no workload activity for $name"
    }
    return $::so::activity($name)
}

proc set_activity {pin values} {
    sta::set_power_pin_activity $pin {*}$values
}

proc pin_name {pin} {
    return [string map {\\ {} / .} [get_full_name $pin]]
}

# Swap cells and return the instances swapped
proc swap_cells {instances from_pattern to_format} {
    set swapped {}
    foreach inst $instances {
        set cell [get_property $inst ref_name]
        if {[regexp $from_pattern $cell -> size flavor]} {
            replace_cell $inst [format $to_format $size $flavor]
            lappend swapped $inst
        }
    }
    return $swapped
}

# Clock pins of a register group at a gate's rate, with the group's share of
# the leaf nets, less one gate priced as u_input.u_beat_gate
proc gate_group {lever flops activity note {also {}}} {
    set before [tile_power]
    set share [expr {[lindex $activity 0] / [lindex [activity_of clk] 0]}]
    set pin_cap 0.0
    set leaves {}
    foreach flop $flops {
        set clock_pin [get_pins -of_objects $flop -filter "lib_pin_name == CLK"]
        set_activity $clock_pin $activity
        set pin_cap [expr {$pin_cap + [get_property [get_lib_pins */[get_property $flop ref_name]/CLK] capacitance]}]
        dict incr leaves [get_full_name [get_nets -of_objects $clock_pin]]
    }
    uplevel #0 $also
    set after [tile_power]
    set tree [expr {[leaf_share $leaves $pin_cap] * (1.0 - $share)}]
    set cells [expr {$before - $after}]
    set saving [expr {$cells + $tree - $::gate_cost}]
    set ::running [expr {$::running - $saving}]
    puts $::report [format "%s\t%d\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%s, clock pins at %.4f of cycles" \
        $lever [llength $flops] $cells $tree [expr {-$::gate_cost}] $saving $::running $note $share]
    puts "lever budget: $lever saves [format %.4f $saving] mW ([llength $flops] instances)"
    return $after
}

# Switching power of the given clock pins and their share of the leaf wires
proc leaf_share {leaves pin_cap} {
    set wire_share 0.0
    dict for {net count} $leaves {
        set sinks [llength [get_pins -of_objects [get_nets $net] -filter "direction == input"]]
        report_net -digits 6 $net > $::out_file.net
        set channel [open $::out_file.net]
        set text [read $channel]
        close $channel
        if {![regexp {Wire capacitance: (?:[0-9.eE+]+-)?([0-9.eE+]+)\n} $text -> wire]} {
            error "lever budget: no wire capacitance for $net"
        }
        set wire_share [expr {$wire_share + $wire * $count / $sinks}]
    }
    return [expr {($pin_cap + $wire_share) * 1e-12 * $::supply * $::supply * $::clock_hz * 1e3}]
}

set report [open $out_file w]
puts $report "lever\tinstances\tcells_mw\ttree_mw\tgates_mw\tsaving_mw\ttile_mw\tnote"
set base [tile_power]
set running $base
puts "lever budget: workload power of the start tile [format %.4f $base] mW"
puts $report [format "start\t-\t0\t0\t0\t0\t%.4f\tsum over the sign-off's instance table" $base]
set gate_cost [expr {[lindex [sta::instance_power [get_cells u_input.u_beat_gate.u_icg] [sta::cmd_scene]] 3] * 1e3}]

proc record {lever count before note {taken 1}} {
    set after [tile_power]
    set saving [expr {$before - $after}]
    set total -
    if {$taken} {
        set ::running [expr {$::running - $saving}]
        set total [format %.4f $::running]
    }
    puts $::report [format "%s\t%s\t%.4f\t0\t0\t%.4f\t%s\t%s" $lever $count $saving $saving $total $note]
    puts "lever budget: $lever saves [format %.4f $saving] mW ($count instances)"
    return $after
}

proc group {pattern count} {
    set flops [get_cells -quiet $pattern]
    if {[llength $flops] != $count} {
        error "lever budget: [llength $flops] cells match $pattern, not $count"
    }
    return $flops
}

# Port register loaded only with beat_valid, its outputs then change once a beat
proc quiet_port_outputs {} {
    foreach flop [get_cells {beat_data_q*}] {
        regexp {^beat_data_q\[(\d+)\]} [get_full_name $flop] -> bit
        set copy [activity_of "u_input.beat\[$bit\]\$_DFF_P_.QN"]
        set output [get_pins -of_objects $flop -filter "lib_pin_name == QN"]
        set_activity $output $copy
        foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            set_activity $load $copy
        }
    }
}
gate_group port_register [group {beat_data_q*} 288] [activity_of u_input.u_beat_gate.u_icg.GCLK] \
    "beat_data_q on beat_valid, outputs at the input stage copy's rate" quiet_port_outputs

# Expected levels of both detectors loaded only on an apply or in reset
gate_group detector_levels [group {u_detector_*.u_branch_metric.g_prev*.g_curr*.level_q*} 256] \
    [activity_of u_postfilter.u_alpha_gate.u_icg.GCLK] "level_q on take_alpha or reset, rate of the post-filter's alpha gate"
set running [expr {$running + $gate_cost}]
puts $report [format "detector_levels_second_gate\t1\t0\t0\t%.4f\t%.4f\t%.4f\tone gate in each detector" \
    [expr {-$gate_cost}] [expr {-$gate_cost}] $running]

# Decision word loaded only when a word is done, once a dec_valid pulse
set word [activity_of "u_packer.dec_valid_q\$_SDFF_PP0_.D"]
gate_group decision_word [group {u_packer.word_q*} 64] [list [expr {2.0e9 * [lindex $word 1]}] [expr {[lindex $word 1] / 2.0}]] \
    "word_q on word_done, at dec_valid's duty"

# Coefficient port registers loaded only with coef_write
set after_gates [gate_group coefficient_port [group {coef_index_q* coef_value_q*} 13] {0 0} \
    "coef_index_q and coef_value_q on coef_write, never high in the workload"]

# Hold cells as hold buffers of the same Vt
set swapped [swap_cells [get_cells hold*] {^BUFx(2|4)_ASAP7_75t_(R|L|SL)$} HB1xp67_ASAP7_75t_%2\$s]
set after_hold [record hold_cells_hb1 [llength $swapped] $after_gates "BUFx2 and BUFx4 hold cells as HB1xp67 of the same Vt"]

# Port buffers of the data inputs as hold buffers
set port_buffers {}
foreach inst [get_cells input*] {
    set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
    if {[regexp {^(beat_data|dac_in_data)\[} [get_full_name $net]]} {
        lappend port_buffers $inst
    }
}
set swapped [swap_cells $port_buffers {^BUFx(2|3|4)_ASAP7_75t_(R|L|SL)$} HB1xp67_ASAP7_75t_%2\$s]
set chosen [record data_port_buffers_hb1 [llength $swapped] $after_hold "beat_data and dac_in_data port buffers as HB1xp67"]

puts $report [format "chosen\t-\t-\t-\t-\t%.4f\t%.4f\tthe levers above together" [expr {$base - $running}] $running]
puts "lever budget: chosen levers save [format %.4f [expr {$base - $running}]] mW, to [format %.4f $running] mW"

# Levers priced but not taken, each on top of the chosen ones
set swapped [swap_cells [get_cells -hierarchical *] {^SDFH(x1)_ASAP7_75t_(L)$} SDFH%s_ASAP7_75t_R]
set after_flops [record not_taken_flops_lvt_to_rvt [llength $swapped] $chosen "SDFHx1 LVT to RVT" 0]
set swapped [swap_cells [get_cells clkbuf*] {^BUFx(4|8|12)_ASAP7_75t_(L)$} BUFx%s_ASAP7_75t_R]
record not_taken_clock_buffers_rvt [llength $swapped] $after_flops "clock buffers LVT to RVT" 0

# Scan link hold cells and scan inputs, the most that gating the links could save
set link_power 0.0
set link_count 0
set channel [open $env(BUDGET_LINK_CELLS)]
foreach name [split [string trim [read $channel]] \n] {
    set link_power [expr {$link_power + [lindex [sta::instance_power [get_cells $name] [sta::cmd_scene]] 3] * 1e3}]
    incr link_count
}
close $channel
puts $report [format "not_taken_scan_link_cells\t%d\t%.4f\t0\t0\t%.4f\t-\tpower of the hold cells on scan links after the swap, before the link gates' own cost" \
    $link_count $link_power $link_power]
set before [tile_power]
foreach pin [get_pins -hierarchical */SI] {
    set_activity $pin {0 0}
}
record not_taken_quiet_scan_inputs [llength [get_pins -hierarchical */SI]] $before "every SI pin still" 0

close $report
file delete $out_file.net
puts "lever budget: written $out_file"
