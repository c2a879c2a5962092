# Top setup repair on global routes

# Repair only the cells of the paths that fail. At this step the layout tool
# otherwise sizes every cell together once any end misses, and one end that
# missed by 15 ps on an ADC input took 5,800 buffers with it.
repair_timing -setup -few_cells
