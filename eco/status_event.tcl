# Netlist patch: STATUS overflow event bit

# Each block of cells below is one statement of the RTL patch
# (status_event.patch), built from the start's nets found by name. Registers
# take the names that synthesis gives the patched RTL, so that the proofs pair
# them with the new netlist. A register's QN pin carries its inverted value.
set dispatcher_anchor {u_dispatcher.overflow_q$_SDFFE_PP0P_}
set write_anchor {u_axi.bresp_q[1]$_DFFE_PP_}
set read_anchor {u_axi.rdata_q[2]$_DFFE_PP_}
set copy_anchor {u_axi.overflow_q$_DFFE_PP_}

# Splice no new flop next to the clock divider and its phase register,
# whose neighbourhood sets the arrival of every axi_clk register
set eco_scan_neighbour_exclude {u_clock_reset.axi_*}

# Keep new cells off the axi_clk divider, its inverter and the clock mux,
# whose wires set the arrival of every axi_clk register
eco_keep_clear_between {u_clock_reset.axi_divider_q$_DFF_P_} {u_clock_reset.u_axi_clock_mux.u_mux} 1.5

# New registers' outputs
set event_q_n [eco_net eco_overflow_event_q_n_net]
set clear_q_n [eco_net eco_event_clear_q_n_net]
set copy_q_n [eco_net eco_overflow_event_copy_q_n_net]

# dispatcher: |lost_q, as an AND of the inverted outputs
set lost_n {}
for {set bit 0} {$bit < 18} {incr bit} {
    lappend lost_n [eco_signal register "u_dispatcher.lost_q\[$bit\]\$_SDFF_PP0_" inverted $dispatcher_anchor]
}
set none_lost_0 [eco_net eco_none_lost_0_net]
set none_lost_1 [eco_net eco_none_lost_1_net]
set none_lost_2 [eco_net eco_none_lost_2_net]
set none_lost_3 [eco_net eco_none_lost_3_net]
set none_lost [eco_net eco_none_lost_net]
eco_gate eco_none_lost_0 AND5x1_ASAP7_75t_R Y $none_lost_0 \
    A [lindex $lost_n 0] B [lindex $lost_n 1] C [lindex $lost_n 2] D [lindex $lost_n 3] E [lindex $lost_n 4]
eco_gate eco_none_lost_1 AND5x1_ASAP7_75t_R Y $none_lost_1 \
    A [lindex $lost_n 5] B [lindex $lost_n 6] C [lindex $lost_n 7] D [lindex $lost_n 8] E [lindex $lost_n 9]
eco_gate eco_none_lost_2 AND4x1_ASAP7_75t_R Y $none_lost_2 \
    A [lindex $lost_n 10] B [lindex $lost_n 11] C [lindex $lost_n 12] D [lindex $lost_n 13]
eco_gate eco_none_lost_3 AND4x1_ASAP7_75t_R Y $none_lost_3 \
    A [lindex $lost_n 14] B [lindex $lost_n 15] C [lindex $lost_n 16] D [lindex $lost_n 17]
eco_gate eco_none_lost AND4x1_ASAP7_75t_R Y $none_lost \
    A $none_lost_0 B $none_lost_1 C $none_lost_2 D $none_lost_3

# axi_lite_slave: overflow_event_clear = event_clear_q & axi_first_half,
# made beside the slave, so that only the pulse crosses to the dispatcher
set phase_n [eco_signal register {u_clock_reset.axi_phase_q$_DFF_P_} inverted $copy_anchor]
set event_clear [eco_net eco_overflow_event_clear_net]
eco_aim [eco_gate eco_overflow_event_clear NOR2x1_ASAP7_75t_R Y $event_clear A $clear_q_n B $phase_n] $copy_anchor

# dispatcher: overflow_event_q, set by |lost_q, else cleared by
# overflow_clear, and reset by reset_n. D = ~(reset | none_lost & (~event | clear))
set core_reset [eco_signal register {u_clock_reset.u_core_reset_sync.second_q$_DFF_P_} inverted $dispatcher_anchor]
set event_next_n [eco_net eco_overflow_event_next_n_net]
set event_d [eco_net eco_overflow_event_d_net]
eco_aim [eco_gate eco_overflow_event_next_n OA21x2_ASAP7_75t_R Y $event_next_n A1 $event_q_n A2 $event_clear B $none_lost] $dispatcher_anchor
eco_aim [eco_gate eco_overflow_event_d NOR2x1_ASAP7_75t_R Y $event_d A $core_reset B $event_next_n] $dispatcher_anchor
eco_flop {u_dispatcher.overflow_event_q$_SDFFE_PP0P_} SDFHx1_ASAP7_75t_R $event_d $event_q_n $dispatcher_anchor

# axi_lite_slave: overflow_event_q copy, loaded in the first half of the
# axi_clk cycle. D = axi_first_half ? event : copy
set copy_d [eco_net eco_overflow_event_copy_d_net]
set phase [eco_signal register {u_clock_reset.axi_phase_q$_DFF_P_} true $copy_anchor]
eco_aim [eco_gate eco_overflow_event_copy_d OAI22x1_ASAP7_75t_R Y $copy_d \
    A1 $phase_n A2 $event_q_n B1 $phase B2 $copy_q_n] $copy_anchor
eco_flop {u_axi.overflow_event_q$_DFFE_PP_} SDFHx1_ASAP7_75t_R $copy_d $copy_q_n $copy_anchor

# axi_lite_slave: write_fire & write_status, with the STATUS word 0x021 on
# awaddr[11:2]
proc write_port {name} {
    return [eco_signal port $name true $::write_anchor]
}
set write_mid [eco_net eco_write_status_mid_net]
set write_high [eco_net eco_write_status_high_net]
set write_select_n [eco_net eco_write_status_select_n_net]
set write_other [eco_net eco_write_status_other_net]
set write_valid_n [eco_net eco_write_valid_n_net]
set fire_status [eco_net eco_write_fire_status_net]
set fire_status_n [eco_net eco_write_fire_status_n_net]
eco_gate eco_write_status_mid OR4x1_ASAP7_75t_R Y $write_mid \
    A [write_port {s_axi_awaddr[3]}] B [write_port {s_axi_awaddr[4]}] \
    C [write_port {s_axi_awaddr[5]}] D [write_port {s_axi_awaddr[6]}]
eco_gate eco_write_status_high OR4x1_ASAP7_75t_R Y $write_high \
    A [write_port {s_axi_awaddr[8]}] B [write_port {s_axi_awaddr[9]}] \
    C [write_port {s_axi_awaddr[10]}] D [write_port {s_axi_awaddr[11]}]
eco_gate eco_write_status_select_n NAND3x1_ASAP7_75t_R Y $write_select_n \
    A [write_port {s_axi_awaddr[2]}] B [write_port {s_axi_awaddr[7]}] C [write_port s_axi_awvalid]
eco_gate eco_write_status_other OR4x1_ASAP7_75t_R Y $write_other \
    A $write_mid B $write_high C $write_select_n \
    D [eco_signal register {u_axi.write_ready_q$_DFF_P_} inverted $write_anchor]
eco_gate eco_write_valid_n INVx1_ASAP7_75t_R Y $write_valid_n A [write_port s_axi_wvalid]
eco_gate eco_write_fire_status NOR2x1_ASAP7_75t_R Y $fire_status A $write_other B $write_valid_n
eco_gate eco_write_fire_status_n OR2x2_ASAP7_75t_R Y $fire_status_n A $write_other B $write_valid_n

# axi_lite_slave: write_error without the STATUS word, as bresp_q[1] & ~(write_fire & write_status)
set bresp [eco_inst {u_axi.bresp_q[1]$_DFFE_PP_}]
set bresp_d [eco_net eco_bresp_1_d_net]
eco_gate eco_bresp_1_d AND2x2_ASAP7_75t_R Y $bresp_d A [eco_net_of $bresp D] B $fire_status_n
eco_reconnect $bresp D $bresp_d

# axi_lite_slave: event_clear_q, with the AXI domain's reset
set axi_reset_n [eco_net eco_axi_reset_n_net]
eco_gate eco_axi_reset_n NOR2x1_ASAP7_75t_R Y $axi_reset_n \
    A [eco_signal register {u_clock_reset.u_axi_own_reset_sync.second_q$_DFF_P_} inverted $write_anchor] \
    B [eco_signal register {u_clock_reset.u_axi_block_reset_sync.second_q$_DFF_P_} inverted $write_anchor]
set clear_d [eco_net eco_event_clear_d_net]
eco_gate eco_event_clear_d AND4x1_ASAP7_75t_R Y $clear_d \
    A $fire_status B $axi_reset_n C [write_port {s_axi_wstrb[0]}] D [write_port {s_axi_wdata[2]}]
eco_flop {u_axi.event_clear_q$_DFF_P_} SDFHx1_ASAP7_75t_R $clear_d $clear_q_n {u_axi.write_ready_q$_DFF_P_}

# axi_lite_slave: read_value[2] of the STATUS word, as rdata_q[2] | read_fire & read_status & copy
proc read_port {name} {
    return [eco_signal port $name true $::read_anchor]
}
set read_mid [eco_net eco_read_status_mid_net]
set read_high [eco_net eco_read_status_high_net]
set read_select_n [eco_net eco_read_status_select_n_net]
set read_other [eco_net eco_read_status_other_net]
set read_event [eco_net eco_read_status_event_net]
eco_gate eco_read_status_mid OR4x1_ASAP7_75t_R Y $read_mid \
    A [read_port {s_axi_araddr[3]}] B [read_port {s_axi_araddr[4]}] \
    C [read_port {s_axi_araddr[5]}] D [read_port {s_axi_araddr[6]}]
eco_gate eco_read_status_high OR4x1_ASAP7_75t_R Y $read_high \
    A [read_port {s_axi_araddr[8]}] B [read_port {s_axi_araddr[9]}] \
    C [read_port {s_axi_araddr[10]}] D [read_port {s_axi_araddr[11]}]
eco_gate eco_read_status_select_n NAND3x1_ASAP7_75t_R Y $read_select_n \
    A [read_port {s_axi_araddr[2]}] B [read_port {s_axi_araddr[7]}] C [read_port s_axi_arvalid]
eco_gate eco_read_status_other OR3x1_ASAP7_75t_R Y $read_other A $read_mid B $read_high C $read_select_n
eco_gate eco_read_status_event NOR3x1_ASAP7_75t_R Y $read_event \
    A [eco_signal register {u_axi.read_ready_q$_DFF_P_} inverted $read_anchor] B $copy_q_n C $read_other
set rdata [eco_inst {u_axi.rdata_q[2]$_DFFE_PP_}]
set rdata_d [eco_net eco_rdata_2_d_net]
eco_gate eco_rdata_2_d OR2x2_ASAP7_75t_R Y $rdata_d A [eco_net_of $rdata D] B $read_event
eco_reconnect $rdata D $rdata_d
