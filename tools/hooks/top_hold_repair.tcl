# Top hold repair

# Pad only the ends under the margin. By default the layout tool also keeps
# slack in hand at ends that already meet it, which at the top added about
# 2,000 buffers for ends within a few picoseconds of the margin.
repair_timing -hold -hold_margin $::hold_repair_margin -hold_missed_only
