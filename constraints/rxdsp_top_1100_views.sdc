# rxdsp_top timing views, 1.1 GHz speed grade

# As the layout constraints, without driving cells, which the timing model
# would count into every arc.

set sdc_mode views
set clock_period 909
source [file join [file dirname [info script]] rxdsp_top_1100_grade.tcl]
source [file join [file dirname [info script]] rxdsp_top.sdc]
