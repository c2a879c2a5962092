# Routing

source [file join [file dirname [info script]] setup.tcl]
load_checkpoint 4_cts 1

# Global routing with a quarter of every layer kept back for the detailed router
set_global_routing_layer_adjustment M2-M6 0.25
if {[info exists env(ROUTE_HOOK)]} {
    source $env(ROUTE_HOOK)
}
global_route -congestion_report_file $results_dir/congestion.rpt

# Repair on global routes, then route the changes again
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -congestion_report_file $results_dir/congestion_repaired.rpt

# Detailed routing from M2, so that no router patch on M1 widens a cell pin
# next to its V0 cut (V0.M1.AUX.3)
detailed_route -output_drc $results_dir/route_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 0
if {[info exists env(ROUTED_HOOK)]} {
    source $env(ROUTED_HOOK)
}

estimate_parasitics -global_routing
source $flow_dir/report_stage.tcl
source $flow_dir/check_slices.tcl
save_checkpoint 5_route
