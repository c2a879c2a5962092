# Deliberate test bug: a metal patch with a hold miss

# rdata_q[24] takes s_axi_arvalid through one spare inverter, a path from an
# input with no minimum delay outside, which the stage must refuse
set revision_flop {u_axi.rdata_q[24]$_DFFE_PP_}
set port_net [[$block findBTerm s_axi_arvalid] getNet]
set cluster [metal_nearest_cluster $revision_flop]
set inverter [metal_take_spare $cluster inv]
set revision_d [eco_net revision_d]
eco_connect $inverter A $port_net
eco_connect $inverter Y $revision_d
eco_reconnect [eco_inst $revision_flop] D $revision_d
