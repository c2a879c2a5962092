# rxdsp_top functional mode, 1.1 GHz speed grade

set sdc_mode func
set clock_period 909
source [file join [file dirname [info script]] rxdsp_top_1100_grade.tcl]
source [file join [file dirname [info script]] rxdsp_top.sdc]
