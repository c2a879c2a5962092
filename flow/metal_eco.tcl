# Metal-only ECO of the top on its spare base

source [file join [file dirname [info script]] top_setup.tcl]
source $flow_dir/eco_procs.tcl
source $flow_dir/metal_procs.tcl

# Load the spare base and note every cell and fill cell
set clock_tree_built 1
read_timing_libraries
read_db $env(METAL_START)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
eco_record_start
metal_record_fill
metal_read_spares $env(SPARE_LIST)

# Open the router's session of edits, then wire the spares
global_route -start_incremental
source $env(METAL_EDITS)
eco_check_edits
eco_check_start_places edits
metal_check_fill edits

# Time the new paths on the spare base's parasitics, where the new nets have
# no wire yet and so the least delay that routing can give them
foreach corner {slow fast} {
    read_spef -corner $corner $env(METAL_START_SPEF_PREFIX)_$corner.spef
}
read_constraints
set_propagated_clock [all_clocks]
eco_report_timing before_routing
metal_check_new_paths before_routing

# Route the changed nets below M8
eco_destroy_changed_wires
global_route -end_incremental -congestion_report_file $results_dir/metal_congestion.rpt
detailed_route -output_drc $results_dir/metal_route_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 0
eco_check_start_places routing
metal_check_fill routing

# Time the routed patch on extracted wires
eco_extract_and_time
eco_report_timing after_routing
metal_check_new_paths after_routing

# Join the supplies and report what changed
global_connect
eco_report_changes $results_dir/eco_changes.txt
metal_write_used $results_dir/spares_used.tsv

# Write the layout before extraction, which drops the router's patches
save_checkpoint 6_final
write_def $results_dir/6_final.def
write_verilog $results_dir/6_final.v
write_verilog -include_pwr_gnd $results_dir/6_final_power.v

# Extract and time the final layout, as the start's final stage does
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow typical fast} {
    write_spef $results_dir/6_final_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $results_dir/6_final_$corner.spef
}
read_constraints
set_propagated_clock [all_clocks]
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1
source $flow_dir/report_stage.tcl
source $flow_dir/top_report.tcl
