# rxdsp_tile scan shift mode, 1.1 GHz speed grade

# Shift runs at 10 ns in both grades.

set sdc_mode shift
set clock_period 10000
source [file join [file dirname [info script]] rxdsp_tile_1100_budgets.tcl]
source [file join [file dirname [info script]] rxdsp_tile.sdc]
