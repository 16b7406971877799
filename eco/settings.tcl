# SECOND STEPPING
set eco_sdc_files   [list [file join $project_root eco stepping2.sdc]]
set eco_hold_margin 1
set eco_slew_limit  80

# The top's 419 edits must cover 116 hold ends and 158 slow nets of its base,
# and 212 ends lie below 1 ps with 247 nets above 77 ps, so it aims closer.
# The ECO times its rounds with sign-off's own extraction and timer, so the
# margins cover only the wires that later rounds route anew.
if {$level eq "quad_xbar"} {
  set eco_hold_margin 0.5
  set eco_slew_margin 1
}
