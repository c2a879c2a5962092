# rxdsp_tile functional mode, 1.1 GHz speed grade

set sdc_mode func
set clock_period 909
source [file join [file dirname [info script]] rxdsp_tile_1100_budgets.tcl]
source [file join [file dirname [info script]] rxdsp_tile.sdc]
