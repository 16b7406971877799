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
  src*         west
  stat_oldest* west
  out_*        east
  clk          south
  rst_n        south
  scan_*       south
  test_mode    south
  stat_*       south
}
set horizontal_pin_layer M4
set vertical_pin_layer   M5

# MACROS
# Eight macros in one row against the north core edge, as four pairs that
# face each other across a channel for their queue's write and read logic.
# The link pins of sources 0 and 1 stand beside the row, so the strip west of
# it is wide enough to carry their wires down past the row.
set macro_master        fakeregfile_128x64
set macro_west_margin   11.34
set macro_channel_width 21.6
set macro_halo          2.0
set crossing_layers     {M2 M3 M4}   ;# closed above the macro row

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

# PORT BUFFERS
set input_buffer  BUFx2_ASAP7_75t_R
set output_buffer BUFx6f_ASAP7_75t_R   ;# drives a long net at the top, held to 80 ps

# CLOCK TREE
# SLVT buffers keep the insertion delay short, since the 5% derates on it
# come back as hold buffers at every port. A leaf cluster wider than about
# 10 um could straddle a macro and have its wire go the long way round.
set clock_buffers          {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer      BUFx24_ASAP7_75t_SL
set clock_max_skew         40
set clock_cluster_diameter 10

# MACRO CLOCKS
# Macro pins lead the registers that write them by macro_clock_lead at the
# fast corner. Their branch leaves the clock port through a spine, a buffer
# for each half of the row and a buffer a macro pair, and the register tree's
# root waits behind delay buffers.
set macro_clock_pins      {rclk wclk}
set macro_gate_cell       ICGx4_ASAP7_75t_SL
set macro_spine_cell      BUFx24_ASAP7_75t_SL
set macro_pair_cell       BUFx6f_ASAP7_75t_SL
set macro_delay_cell      BUFx2_ASAP7_75t_R
set root_delay_cell       BUFx4_ASAP7_75t_R
set macro_clock_lead      30
set macro_clock_tolerance 6
set macro_spine_y         22.0   ;# just below the macro row, um
set macro_spine_groups    2      ;# spine branches, each for the pairs of half the row

# REPAIR
# Slew is repaired toward 80 ps and hold to 5 ps beyond the limits, where
# that is cheap, for the second stepping's figures.
set slew_margin  33
set setup_margin 10
set hold_margin  5

# ROUTING
set routing_adjustment 0.25
set drive_ladders {
  BUF {x2 x3 x4 x4f x6f x8 x10 x12f x16f x24}
  INV {x1 x2 x3 x4 x5 x6 x8 x11 x13}
}
set slew_buffer        BUFx4_ASAP7_75t_R
set post_route_slew    110   ;# ps, below the 120 of the SDC
set post_route_rounds  6
set macro_pin_cover    M5   ;# closed over the macro pin edges
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
