# rxdsp_top layout constraints

# The layout runs at the functional clock with scan_en free, so that the scan
# shift paths get their hold repair too.
set sdc_mode flow
set clock_period 1000
source [file join [file dirname [info script]] rxdsp_top.sdc]
