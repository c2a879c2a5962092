# Routed timing repair

# Repair setup and hold on extracted parasitics after detailed routing, with
# the router's own command, which routes and extracts again after each round.
# Hold then needs only a small margin in the earlier stages.
repair_routed_timing -hold_margin 5 \
    -extract_args "-ext_model_file $::platform_dir/rcx_patterns.rules"
