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
  slice*     east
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
# The top's drop analysis feeds the crossbar's whole current in at one point
# of these straps, which are its supply pins, so they are over twice the
# slice's width.
set rail_pitch 0.54
set straps {
  M5 {width 0.312 spacing 0.072 pitch 5.4 offset 0.3}
}

# SCAN
set scan_chains {clk {0 1 2 3}}   ;# clock root and its scan port bits
set scan_exclude {*.stage1_q* *.stage2_q*}

# PLACEMENT
set place_density 0.6
set pin_registers {slice?_oldest*}   ;# captured beside the pins, see place.tcl

# PORT BUFFERS
set input_buffer  BUFx2_ASAP7_75t_R
set output_buffer BUFx4_ASAP7_75t_R   ;# drives a link into a slice pin

# CLOCK TREE
# SLVT buffers keep the insertion delay short, since the 5% derates on it
# come back as hold buffers at every port. A leaf cluster wider than about
# 10 um could straddle a macro and have its wire go the long way round.
set clock_buffers          {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer      BUFx24_ASAP7_75t_SL
set clock_max_skew         40
set clock_cluster_diameter 10

# REPAIR
# Slew is repaired toward 80 ps and hold to 5 ps beyond the limits, where
# that is cheap, for the second stepping's figures.
set slew_margin  33
set setup_margin 0
set hold_margin  5

# ROUTING
set routing_adjustment 0.25
set drive_ladders {
  BUF {x2 x3 x4 x4f x6f x8 x10 x12f x16f x24}
  INV {x1 x2 x3 x4 x5 x6 x8 x11 x13}
}
set slew_buffer        BUFx4_ASAP7_75t_R
set post_route_slew    110   ;# ps, below the 120 of the SDC
set post_route_rounds  4
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
