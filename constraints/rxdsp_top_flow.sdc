# rxdsp_top layout constraints

# The layout runs at the functional clock with scan_en free, so that the scan
# shift paths get their hold repair too.
set sdc_mode flow
set clock_period 1000
source [file join [file dirname [info script]] rxdsp_top.sdc]

# scan_en switches only in test, where every flop shifts on clk at the 10 ns
# shift period (axi_clk is then clk as well). Its setup therefore gets ten
# periods of clk, five of the divided axi_clk that the layout sees, and its
# hold check stays at the launch edge, so that hold repair still covers it.
# Both count cycles of the capturing clock (-end), because the launching
# clock of the port is clk.
# The functional and shift modes hold scan_en constant, so this is the only
# place where its edge is timed.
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
