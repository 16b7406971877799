# SECOND STEPPING
set eco_sdc_files   [list [file join $project_root eco stepping2.sdc]]
set eco_hold_margin 1
set eco_slew_limit  80

# The top's hold cells stand close to its 8% bar, so its repairs aim closer
# to the limits. The ECO times its rounds with sign-off's
# own extraction and timer, so the margins cover only the wires that later
# rounds route anew.
if {$level eq "quad_xbar"} {
  set eco_hold_margin 0.5
  set eco_slew_margin 1
}
