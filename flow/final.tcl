# Fill, extraction and hand-off files

source [file join [file dirname [info script]] setup.tcl]
load_checkpoint 5_route 1 0

# Fill the gaps with plain fillers of each threshold, which a gap's neighbours
# decide. Decaps are left out, because after routing they can break spacing
# to the wires.
filler_placement [concat {*}[lmap flavor {L R SL} {list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor}]]
global_connect
check_placement

# Write the layout before extraction, which drops the router's patches
save_checkpoint 6_final
write_def $results_dir/6_final.def
write_verilog $results_dir/6_final.v
write_verilog -include_pwr_gnd $results_dir/6_final_power.v

# Extract and time the routed tile
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
read_constraints
set_propagated_clock [all_clocks]
# The kit has one set of extraction rules, so both corners get the same file
foreach corner {slow typical fast} {
    write_spef $results_dir/6_final_$corner.spef
}

# Time on the written parasitics, since the extraction alone leaves the timer
# without wires
foreach corner {slow fast} {
    read_spef -corner $corner $results_dir/6_final_$corner.spef
}
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1
puts [format "report: worst hold slack (fast) %.1f ps" [worst_slack -min]]
source $flow_dir/report_stage.tcl
source $flow_dir/check_slices.tcl
