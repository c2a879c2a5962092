# rxdsp_tile timing views

# As the layout constraints, without driving cells: the timing model would
# count the port driver into every arc, and the top puts its own driver there.
set sdc_mode views
set clock_period 1000
source [file join [file dirname [info script]] rxdsp_tile.sdc]
