# rxdsp_tile functional mode

set sdc_mode func
set clock_period 1000
source [file join [file dirname [info script]] rxdsp_tile.sdc]
