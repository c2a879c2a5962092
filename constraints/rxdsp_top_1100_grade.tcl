# rxdsp_top grade settings, 1.1 GHz

# The port budgets stay the specification's in ps, because the delays outside
# the ports do not scale with the core clock. The resets' spread is one period
# of the 909 ps clock.
set reset_spread 909
