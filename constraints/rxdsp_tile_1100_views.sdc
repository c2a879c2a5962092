# rxdsp_tile timing views, 1.1 GHz speed grade

# As the layout constraints, without driving cells: the timing model would
# count the port driver into every arc, and the top puts its own driver there.

set sdc_mode views
set clock_period 909
source [file join [file dirname [info script]] rxdsp_tile_1100_budgets.tcl]
source [file join [file dirname [info script]] rxdsp_tile.sdc]
