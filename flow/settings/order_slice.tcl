source [file join [file dirname [info script]] partitions.tcl]

# FLOORPLAN
set die_size       $slice_die_size
set core_margin    $slice_core_margin
set core_size      $slice_core_size
set target_utilization    52

# LAYERS
set signal_layers  M2-M5
set clock_layers   M4-M5
set top_layer      M5
set supply_layer   M5

# PINS
# Ports not placed by rule are spread by the pin placer on their side.
set pin_sides {
  src*       west
  out_*      east
  clk        south
  rst_n      south
  scan_*     south
  test_mode  south
  stat_*     south
}
set horizontal_pin_layer M4
set vertical_pin_layer   M5

# MACROS
# Eight macros in one row against the north core edge, as four pairs that
# face each other across a channel for their queue's write and read logic.
set macro_master        fakeregfile_128x64
set macro_west_margin   5.4
set macro_channel_width 21.6
set macro_halo          2.0

# TAPS
set tap_master   TAPCELL_ASAP7_75t_R
set tap_distance 25

# POWER GRID
set rail_pitch 0.54
set straps {
  M5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
}
set macro_connect {M4 M5}   ;# macro supplies are on M4, under the M5 straps

# SCAN
set scan_chains {clk {0 1 2 3}}   ;# clock root and its scan port bits
set scan_exclude {*.stage1_q* *.stage2_q*}

# PLACEMENT
set place_density 0.62
