source [file join [file dirname [info script]] common.tcl]

load_checkpoint 5_scan_stitch 6_detail_place
set_cell_rules
check_constraints 6_detail_place

# SCAN ENABLE
# The swap left scan_en on every scan flop. The SDC holds it constant, and
# design repair leaves a constant net alone, so the case is lifted in this
# session and a fanout limit makes repair build the net's buffer tree.
unset_case_analysis [get_ports scan_en]
set_max_fanout 24 [get_ports scan_en]

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup
global_connect

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

check_macros
check_supplies
estimate_parasitics -placement
report_stage 6_detail_place
save_checkpoint 6_detail_place
