# rxdsp_top timing views

# As the layout constraints, without driving cells, which the timing model
# would count into every arc.
set sdc_mode views
set clock_period 1000
source [file join [file dirname [info script]] rxdsp_top.sdc]
