# SECOND STEPPING
set eco_sdc_files   [list [file join $project_root eco stepping2.sdc]]
set eco_hold_margin 1
set eco_slew_limit  80

# The top times hold at 18 ps in every repair (eco_hold_uncertainty in its
# layout settings: the second stepping's 10 ps and 8 ps more, which flat
# timing across the levels reads below sign-off at the top's inputs, 6.3 ps in
# run r13). Its ECO adds 0.5 ps to that, an aim of 18.5 ps, where the other
# levels add 1 ps to 10 ps: the 8 ps already cover what the default margin is
# for, and each picosecond more costs hold cells against the 8% bar. Its slew
# aim is 1 ps under the 80 ps limit, since the ECO times with sign-off's own
# extraction and timer.
if {$level eq "quad_xbar"} {
  set eco_hold_margin 0.5
  set eco_slew_margin 1
}
