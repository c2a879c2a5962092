# rxdsp_tile layout constraints, 1.1 GHz speed grade

# The layout runs at the functional clock with scan_en and test_mode free, so
# that the scan shift paths get their hold repair too.

set sdc_mode flow
set clock_period 909
source [file join [file dirname [info script]] rxdsp_tile_1100_budgets.tcl]
source [file join [file dirname [info script]] rxdsp_tile.sdc]
