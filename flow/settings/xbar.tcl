source [file join [file dirname [info script]] partitions.tcl]

# FLOORPLAN
set die_size       $xbar_die_size
set core_margin    $xbar_core_margin
set core_size      $xbar_core_size
set target_utilization    50

# LAYERS
set signal_layers  M2-M5
set clock_layers   M4-M5
set top_layer      M5
set supply_layer   M5

# PINS
set pin_sides {
  re*        west
  link*      east
  clk        south
  rst_n      south
  scan_*     south
  test_mode  south
  cfg_*      south
  stat_*     south
}
set horizontal_pin_layer M4
set vertical_pin_layer   M5

# TAPS
set tap_master   TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo   2.0

# POWER GRID
set rail_pitch 0.54
set straps {
  M5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
}

# SCAN
set scan_chains {clk {0 1 2 3}}   ;# clock root and its scan port bits
set scan_exclude {*.stage1_q* *.stage2_q*}

# PLACEMENT
set place_density 0.6
