# Top fill, extraction and hand-off files

source [file join [file dirname [info script]] top_setup.tcl]
load_checkpoint 5_route 1 0

# Fill the gaps with plain fillers of each threshold. Decaps are left out,
# because after routing they can break spacing to the wires.
filler_placement [concat {*}[lmap flavor {L R SL} {list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor}]]
global_connect
check_placement

# Write the layout before extraction, which drops the router's patches
save_checkpoint 6_final
write_def $results_dir/6_final.def
write_verilog $results_dir/6_final.v
write_verilog -include_pwr_gnd $results_dir/6_final_power.v

# Extract and time the final layout. The kit has one set of
# extraction rules, so every corner gets the same file.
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
