# Clock tree

source [file join [file dirname [info script]] setup.tcl]
load_checkpoint 3_place

# Build the tree from LVT buffers. The skew bound keeps the port registers
# within 30 ps of the mean arrival, which the port budgets count from.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_skew
set_propagated_clock [all_clocks]

# Read the constraints again against the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Repair setup, then hold at both corners
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

report_clock_skew
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1
source $flow_dir/report_stage.tcl
source $flow_dir/check_slices.tcl
save_checkpoint 4_cts
