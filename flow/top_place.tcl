# Top placement

source [file join [file dirname [info script]] top_setup.tcl]
load_checkpoint 3_slices

# Rough placement for the scan chains
global_placement -density $place_density
source $flow_dir/top_scan_stitch.tcl

# Timing-driven placement of the stitched netlist
global_placement -timing_driven -keep_resize_below_overflow 0 -routability_driven -density $place_density

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_design
detailed_placement
check_placement

# Setup repair on the legal placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

report_macros
source $flow_dir/report_stage.tcl
source $flow_dir/top_report.tcl

# Route a copy globally to see whether the placement will route
set routable [check_routability -report_file $results_dir/3_place_congestion.rpt]
puts "report: routability check [expr {$routable ? "passes" : "fails"}], crowded places in 3_place_congestion.rpt"
save_checkpoint 3_place
write_def $results_dir/3_place.def
