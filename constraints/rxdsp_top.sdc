# rxdsp_top constraints

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# AXI4-Lite clock, outside shift mode. The divider register loads
# axi_clk_phase on every clk edge and the clock mux passes it on, so the clock
# is declared on the mux output, after the register.
if {$sdc_mode ne "shift"} {
    create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 \
        [get_pins u_clock_reset.u_axi_clock_mux.u_mux/Y]
    set_clock_uncertainty -setup 30 [get_clocks axi_clk]
    set_clock_uncertainty -hold 10 [get_clocks axi_clk]
}

# On-chip variation, with 10 % on the SRAMs, which have a typical view only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# The SRAMs' setup checks 10 % harder in the timed modes. No early check
# derate, which would make their hold checks easier. The layout mode leaves
# it out, because the released tops were placed without it and it moves the
# timing-driven placement.
if {$sdc_mode ne "flow"} {
    set_timing_derate -late 1.10 -cell_check $sram_cells
}

# Test controls
if {$sdc_mode eq "func"} {
    # Mission mode: the test controller holds scan_en low, so the scan inputs
    # of the flops carry no path.
    set_case_analysis 0 [get_ports scan_en]
}
if {$sdc_mode in {func flow views}} {
    # Mission mode: test_mode is low, so the clock mux passes the divided
    # clock and clk does not reach the AXI4-Lite registers as well.
    set_case_analysis 0 [get_ports test_mode]
}
if {$sdc_mode eq "shift"} {
    # Shift mode: scan_en is held high, so every flop loads its scan input and
    # every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: test_mode is high, so the clock mux passes clk and every
    # flop shifts on it.
    set_case_analysis 1 [get_ports test_mode]
}

# Port drive and load
if {$sdc_mode ne "views"} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port groups
set adc_inputs [get_ports {adc_data[*] adc_valid}]
set fec_outputs [get_ports {fec_data[*] fec_valid}]
set pass_inputs [get_ports {dac_in_data[*] dac_in_valid}]
set pass_outputs [get_ports {dac_out_data[*] dac_out_valid}]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
                           s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
                            s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set phase_input [get_ports axi_clk_phase]
set reset_inputs [get_ports {rst_n axi_rst_n}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Budgets outside the block. In the functional modes they are the
# specification's for the ADC, FEC, pass-through and AXI4-Lite ports, 500 ps
# for axi_clk_phase, which leaves a register on the SoC's copy of clk, and for
# the scan ports. In shift mode every port has half of the 10 ns period
# outside, and the AXI4-Lite ports count from clk, which the clock mux passes.
if {$sdc_mode eq "shift"} {
    foreach name {adc fec pass_in pass_out axi phase scan} {
        set budget($name) 5000
    }
} else {
    array set budget {adc 500 fec 400 pass_in 550 pass_out 450 axi 800 phase 500 scan 500}
}
set outside [at_mean_arrival clk]
if {$sdc_mode eq "shift"} {
    set axi_outside $outside
} else {
    set axi_outside [at_mean_arrival axi_clk]
}

set_input_delay {*}$outside -max $budget(adc) $adc_inputs
set_input_delay {*}$outside -min 0 $adc_inputs
set_output_delay {*}$outside -max $budget(fec) $fec_outputs
set_output_delay {*}$outside -min 0 $fec_outputs

set_input_delay {*}$outside -max $budget(pass_in) $pass_inputs
set_input_delay {*}$outside -min 0 $pass_inputs
set_output_delay {*}$outside -max $budget(pass_out) $pass_outputs
set_output_delay {*}$outside -min 0 $pass_outputs

set_input_delay {*}$axi_outside -max $budget(axi) $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max $budget(axi) $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

set_input_delay {*}$outside -max $budget(phase) $phase_input
set_input_delay {*}$outside -min 0 $phase_input

set_input_delay {*}$outside -max $budget(scan) $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $budget(scan) $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Mission mode: scan_en is held low, so a scan input reaches no register's
# data. The top's own scan flops show this through the case analysis, but the
# tile's timing model carries scan_in straight to a setup check, so the paths
# into the tiles' scan_in pins are cut here. Every scan flop's SE pin is
# scan_en (the project's chain check), which makes these paths false.
if {$sdc_mode eq "func"} {
    set_false_path -from $scan_inputs
}

# Mission mode: a scan output only shows the last flop of its chain, and the
# test controller reads it only while shifting, which the shift mode times at
# 10 ns. Its paths in mission mode carry nothing that anyone reads.
if {$sdc_mode eq "func"} {
    set_false_path -to $scan_outputs
}

# scan_en gets the scan budget wherever no case analysis holds it
if {$sdc_mode in {flow views}} {
    set_input_delay {*}$outside -max $budget(scan) [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
}

# Resets: rst_n and axi_rst_n are asynchronous and enter only the first stages
# of their synchronizers. One clk period of the functional clock bounds their
# spread over the spine, so that both domains leave reset within a cycle of
# each other, and no hold check applies. A speed grade's files set
# reset_spread to its own period; it is 1,000 ps at 1.0 GHz.
if {![info exists reset_spread]} {
    set reset_spread 1000
}
set_input_delay -clock clk 0 $reset_inputs
set_max_delay -ignore_clock_latency $reset_spread -from $reset_inputs
set_false_path -hold -from $reset_inputs

if {$sdc_mode eq "flow"} {
    # scan_en switches only in test, where every flop shifts on clk at the 10 ns
    # shift period (axi_clk is then clk as well). Its setup therefore gets ten
    # periods of clk, five of the divided axi_clk that the layout sees, and its
    # hold check stays at the launch edge, so that hold repair still covers it.
    # Both count cycles of the capturing clock (-end), because the launching
    # clock of the port is clk.
    # The functional and shift modes hold scan_en constant, so this is the only
    # place where its edge is timed. At the 1.1 GHz grade ten periods of clk
    # are 9.09 ns, inside the 10 ns shift period, so the same counts hold.
    set_multicycle_path -setup -end 10 -from [get_ports scan_en] -to [get_clocks clk]
    set_multicycle_path -hold -end 9 -from [get_ports scan_en] -to [get_clocks clk]
    set_multicycle_path -setup -end 5 -from [get_ports scan_en] -to [get_clocks axi_clk]
    set_multicycle_path -hold -end 4 -from [get_ports scan_en] -to [get_clocks axi_clk]

    # The scan ports carry data only while shifting, at the 10 ns shift period,
    # and sign-off times them in the shift mode with half that period outside
    # and as false paths in the functional mode. The layout gives them the same
    # ten clk periods of setup as scan_en, so that repair does not chase a
    # core-clock budget on paths that cross the whole spine. Their hold check
    # stays at the launch edge.
    set_multicycle_path -setup -end 10 -from [get_ports {scan_in[*]}]
    set_multicycle_path -hold -end 9 -from [get_ports {scan_in[*]}]
    set_multicycle_path -setup 10 -to [get_ports {scan_out[*]}]
    set_multicycle_path -hold 9 -to [get_ports {scan_out[*]}]
}
