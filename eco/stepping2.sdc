# SECOND STEPPING
# Read after each mode's constraints. The transition limit is set on the
# design, so that it holds nets on no clocked path as well (scan_en, test_mode
# and the reset ports' nets). The timer takes the tightest limit at a pin and
# holds a propagated clock's pins to it too, so the frozen clock network is
# held to 80 ps as built.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 80 [current_design]
