# rxdsp_tile scan shift mode

set sdc_mode shift
set clock_period 10000
source [file join [file dirname [info script]] rxdsp_tile.sdc]
