# SECOND STEPPING
# Read after each mode's constraints. The clock network keeps the 120 ps of
# the base constraints, since the tree is frozen.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 80 -data_path [all_clocks]
