# rxdsp_tile constraints

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
if {$sdc_mode eq "func"} {
    # Mission mode: the test controller holds scan_en low, so the scan inputs
    # of the flops carry no path.
    set_case_analysis 0 [get_ports scan_en]
    # Mission mode: test_mode is low, so the clock gates follow their own
    # enables.
    set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
    # Shift mode: scan_en is held high, so every flop loads its scan input and
    # every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: test_mode is high throughout scan, as at the top.
    set_case_analysis 1 [get_ports test_mode]
}

# Port drive and load
if {$sdc_mode ne "views"} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port groups
set core_inputs [get_ports {rst_n beat_data[*] beat_valid beat_first coef_write coef_index[*] coef_value[*] coef_apply}]
set core_outputs [get_ports {dec_data[*] dec_valid}]
set pass_inputs [get_ports {dac_in_data[*] dac_in_valid}]
set pass_outputs [get_ports {dac_out_data[*] dac_out_valid}]
set test_inputs [get_ports {scan_en test_mode}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Budgets outside the tile. In the functional modes at 1.0 GHz they come from
# the spine: 600 ps for beat, coefficient, decision and scan ports, 750 ps
# before dac_in and 700 ps after dac_out. A speed grade's mode files set its
# own in grade_budgets. In shift mode every port has half of the
# 10 ns period outside. Minimum delays are 0, which leaves the whole hold
# margin inside the tile.
if {$sdc_mode eq "shift"} {
    set core_budget 5000
    set pass_in_budget 5000
    set pass_out_budget 5000
} elseif {[info exists grade_budgets]} {
    # A speed grade's own budgets, set by its mode files
    set core_budget [dict get $grade_budgets core]
    set pass_in_budget [dict get $grade_budgets pass_in]
    set pass_out_budget [dict get $grade_budgets pass_out]
} else {
    set core_budget 600
    set pass_in_budget 750
    set pass_out_budget 700
}
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max $core_budget $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max $core_budget $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

set_input_delay {*}$outside -max $pass_in_budget $pass_inputs
set_input_delay {*}$outside -min 0 $pass_inputs
set_output_delay {*}$outside -max $pass_out_budget $pass_outputs
set_output_delay {*}$outside -min 0 $pass_outputs

set_input_delay {*}$outside -max $core_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $core_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# scan_en and test_mode get the spine budget wherever no case analysis holds
# them
if {$sdc_mode in {flow views}} {
    set_input_delay {*}$outside -max $core_budget $test_inputs
    set_input_delay {*}$outside -min 0 $test_inputs
}
