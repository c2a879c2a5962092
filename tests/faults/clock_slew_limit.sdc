# Clock-path slew limit

create_clock -name clk -period 1000 [get_ports clk]
set_max_transition -clock_path 60 [get_clocks clk]
