# INFO layout revision, wired from the AXI slave's spare cluster

# rdata_q[24] loads the INFO hit on a read and holds otherwise. Its start D
# net is the hold gate's output, rdata_q[24] AND NOT read_fire, and the D net
# of rdata_q[20] carries the INFO hit whenever read_fire is high, since only
# INFO sets bit 20. The mux is NAND(NAND(read_fire, hit), NOT hold).
set revision_flop {u_axi.rdata_q[24]$_DFFE_PP_}
set hit_flop {u_axi.rdata_q[20]$_DFFE_PP_}
set hold_net [eco_net_of [eco_inst $revision_flop] D]
set hit_net [eco_net_of [eco_inst $hit_flop] D]

# Find read_fire behind the hold gate's inverted copy of it
set hold_gate [metal_driver $hold_net]
if {[[$hold_gate getMaster] getName] ne "AND2x2_ASAP7_75t_R"} {
    error "metal: the hold gate of $revision_flop is [[$hold_gate getMaster] getName]"
}
set fire_net [metal_source_of [eco_net_of $hold_gate B] 1]
puts "metal: hold gate [$hold_gate getName] on [$hold_net getName], read_fire on [$fire_net getName], hit on [$hit_net getName]"

# Take the three gates from the cluster nearest to the register
set cluster [metal_nearest_cluster $revision_flop]
set load_gate [metal_take_spare $cluster nand2]
set hold_inverter [metal_take_spare $cluster inv]
set mux_gate [metal_take_spare $cluster nand2]

# Wire the mux and move the register's D pin onto it
set load_n [eco_net revision_load_n]
set hold_n [eco_net revision_hold_n]
set revision_d [eco_net revision_d]
eco_connect $load_gate A $fire_net
eco_connect $load_gate B $hit_net
eco_connect $load_gate Y $load_n
eco_connect $hold_inverter A $hold_net
eco_connect $hold_inverter Y $hold_n
eco_connect $mux_gate A $load_n
eco_connect $mux_gate B $hold_n
eco_connect $mux_gate Y $revision_d
eco_reconnect [eco_inst $revision_flop] D $revision_d
