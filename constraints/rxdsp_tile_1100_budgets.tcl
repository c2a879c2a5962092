# rxdsp_tile port budgets, 1.1 GHz grade

# Time outside the tile in ps of the 909 ps clock. The 1.0 GHz split scaled to
# the period: 60 % outside for the spine ports, 75 % before dac_in and 70 %
# after dac_out.
set grade_budgets [dict create core 545 pass_in 682 pass_out 636]
