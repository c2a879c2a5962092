# Top routing

source [file join [file dirname [info script]] top_setup.tcl]
load_checkpoint 4_cts 1

# Global routing with a quarter of every signal layer kept back for the
# detailed router
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $results_dir/congestion.rpt

# Repair on global routes, then route the changes again
estimate_parasitics -global_routing
repair_setup
repair_hold $routed_hold_margin
detailed_placement
check_placement
global_route -congestion_report_file $results_dir/congestion_repaired.rpt

# Detailed routing from M2, so that no router patch on M1 widens a cell pin
# next to its V0 cut, as in the tile. Then repair on extracted wires, where
# the flow has a hook for it.
detailed_route -output_drc $results_dir/route_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 0
if {[info exists env(ROUTED_HOOK)]} {
    source $env(ROUTED_HOOK)
}

estimate_parasitics -global_routing
report_macros
source $flow_dir/report_stage.tcl
source $flow_dir/top_report.tcl
save_checkpoint 5_route
write_def $results_dir/5_route.def
