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
