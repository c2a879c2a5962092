# Top functional ECO on the routed layout

source [file join [file dirname [info script]] top_setup.tcl]
source $flow_dir/eco_procs.tcl

# Load the routed start and note where every cell stands
set clock_tree_built 1
read_timing_libraries
read_db $env(ECO_START)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
eco_record_start

# Open the router's session of edits, then apply the netlist patch
global_route -start_incremental
source $env(ECO_EDITS)
eco_check_edits

# Place the new cells in free sites next to the cells that they connect
# to, with every start cell locked
eco_place_new_cells
eco_check_start_places placement

# Give the long nets of the patch repeaters
set eco_repeater_cell BUFx4f_ASAP7_75t_R
set eco_repeater_distance 40.0
eco_lock_start
eco_buffer_long_nets
eco_unlock_start
eco_place_new_cells
eco_legalize
check_placement
eco_check_start_places legalization

# Hang each new flop on the nearest leaf of its own clock and splice it into
# the scan chain of its clock's group
foreach flop $eco_new_flops {
    eco_join_clock_and_chain $flop
}

# Route the nets whose pins changed
eco_destroy_changed_wires
global_route -end_incremental -congestion_report_file $results_dir/eco_congestion.rpt
detailed_route -output_drc $results_dir/eco_route_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 0
eco_check_start_places routing

# Time the routed patch on extracted wires
eco_extract_and_time
eco_report_timing before_repair

# Repair any miss with added buffers and delay cells, and route them
set eco_hold_cell HB3xp67_ASAP7_75t_R
set eco_hold_cell_delay 25.0
unset_dont_use $hold_cells
if {[eco_repair_by_insertion]} {
    eco_check_start_places repair
    eco_legalize
    eco_check_start_places "legalization after repair"
    check_placement
    eco_destroy_changed_wires
    global_route -end_incremental -congestion_report_file $results_dir/eco_repair_congestion.rpt
    detailed_route -output_drc $results_dir/eco_repair_route_drc.rpt \
        -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 0
    eco_extract_and_time
}
eco_report_timing after_repair

# Fill the gaps that the new cells left, join the supplies and check
filler_placement -prefix ECO_FILLER_ [concat {*}[lmap flavor {L R SL} {list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor}]]
global_connect
check_placement
eco_report_changes $results_dir/eco_changes.txt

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
