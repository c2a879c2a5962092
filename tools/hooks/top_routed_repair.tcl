# Top routed timing repair

# As the tile's repair on extracted parasitics, with the router's own command,
# but hold repair pads only the ends under the margin (see top_hold_repair.tcl).
repair_routed_timing -hold_margin $::extracted_hold_margin -hold_args "-hold_missed_only" \
    -extract_args "-ext_model_file $::platform_dir/rcx_patterns.rules"
