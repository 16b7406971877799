source [file join [file dirname [info script]] partitions.tcl]

# FLOORPLAN
set die_size       $top_die_size
set core_margin    $top_core_margin
set core_size      [list [expr {[lindex $top_die_size 0] - 2 * $top_core_margin}] \
                         [expr {[lindex $top_die_size 1] - 2 * $top_core_margin}]]
set target_utilization {}
set partition_masters {xbar order_slice}
set macro_halo     2.16   ;# covers the link channel, so no cell lands between the partitions
# The slice column stands 2.16 um west of where the partitions' grid puts it,
# so the link channel is 2.16 um wide and the crossbar's halo alone covers
# it. The slices keep a halo of 0.54 um, which leaves 1.73 um of rows between
# their east edges and the core edge: the top's buffers for the ds ports
# stand there beside their pins, rather than in the channels up to 50 um
# away, whose wires missed the second stepping's 80 ps (r08).
set slice_column_x 47.088
set partition_halos {order_slice 0.54}

# LAYERS
set signal_layers  M2-M7
set clock_layers   M4-M7
set top_layer      M7
set supply_layer   M7

# PINS
set pin_sides {
  re*        west
  ds*        east
  pt_in*     north
  pt_out*    south
  apb_*      south
  pclk       south
  presetn    south
  clk        south
  rst_n      south
  scan_*     south
  test_mode  south
}
set horizontal_pin_layer M4
set vertical_pin_layer   M5

# TAPS
set tap_master   TAPCELL_ASAP7_75t_R
set tap_distance 25

# POWER GRID
# M5 straps feed the rails in the channels. M6 and M7 run over the whole die,
# and M6 lands on the partitions' M5 supply pins. The drop analysis feeds each
# partition's whole current in at one point of its pins, so M6 and M7 are
# twice as dense as the channels need (2.11% on VDD at half this density).
set rail_pitch 0.54
set straps {
  M5 {width 0.12  spacing 0.072 pitch 5.4  offset 0.3}
  M6 {width 0.288 spacing 0.096 pitch 2.7  offset 0.513}
  M7 {width 0.544 spacing 0.192 pitch 5.4  offset 2.0}
}
set partition_connect {M5 M6}

# SCAN
set scan_chains {clk {20 21} pclk {22}}   ;# clock root and its scan port bits
set scan_exclude {*.stage1_q* *.stage2_q*}

# PLACEMENT
# Each pass-through flop is placed under its own pin, stage 1 in the north
# channel and stage 2 in the south channel, six rows deep, since six pins span
# one flop's width.
set place_density 0.55
set pass_stages {
  {u_pass_through.stage1_data_q} north
  {u_pass_through.stage2_data_q} south
}
set pass_rows 6
# The repeaters and the inverter between the stages drive one slice of M7
# each (about 65 um), and the second stepping's 80 ps must hold there in the
# first stepping already, since the ECO may only size them in place. BUFx4
# and INVx4 read up to 98 ps there, and where no larger size fitted beside
# its neighbours two nets stayed above 80 ps after the ECO (a trial build
# before run r13: 93.95 and 83.20 ps). BUFx6f and INVx6 give about a third
# less transition into the same wire (the kit's SS tables at 23 fF: 61
# against 91 ps, 62 against 87 ps).
set pass_repeater BUFx6f_ASAP7_75t_R
set pass_inverter INVx6_ASAP7_75t_R

# PORT BUFFERS
# Every input register here sits beside its port. Hold repair gives each the
# delay that it still needs once the output stage runs late (see below), which
# is less than the largest hold cell would give as the port buffer.
set input_buffer  BUFx2_ASAP7_75t_R
set output_buffer BUFx4_ASAP7_75t_R   ;# the output ports' load, held to 80 ps

# CLOCK TREE
# SLVT buffers keep the insertion delay short, since the 5% derates on it
# come back as hold buffers at every port. A leaf cluster wider than about
# 10 um could straddle a macro and have its wire go the long way round.
set clock_buffers          {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer      BUFx24_ASAP7_75t_SL
set clock_max_skew         40
set clock_cluster_diameter 10

# The output stage of the pass-through bus is clocked after the mean, so that
# the input registers sit before it. Hold at the outputs gains and the bus has
# setup to spare. The sign-off allows 5% of the period (47 ps) from the mean.
# The offset applies to each leaf group's latest register. Extraction later
# reads up to 6 ps more than this estimate (44.8 ps here became 50.5 ps), so
# no group goes past the cap, and buffers from slow to fast land each group
# between the two. Every picosecond of lag saves hold cells at the inputs.
set late_port_registers {u_pass_through.stage2_data_q*}
set late_port_offset    34
set late_port_cap       39
set late_port_cells     {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# REPAIR
# Slew is repaired toward 80 ps for the second stepping's figures. The port
# registers here are balanced against the partitions' own registers, so the
# 5% derates on that long tree cost hold delay at every input. The kit's hold
# cells give that delay in less area than buffers.
set slew_margin  33
set setup_margin 0
# Hold is repaired at the fast corner alone (see flow/hold.tcl), where the
# port budgets' reference register is the one that sign-off picks. A hold
# margin of exactly 0 still pads ends that meet hold narrowly, which on the
# r04 top added 1,911 hold buffers at global route for 5 failing ends, so the
# margin sits just under 0 before routing.
set hold_corner  fast
set hold_margin  -2
# The top has about 1,100 input ends, each on its own port, and up to half of
# them (499 in r08) met the first stepping's 5 ps of uncertainty by less than
# 5 ps. In the
# second stepping's ECO each would take a change of its own, against 3% of
# the cells (about 390). So the post-route repair (flow/post_route_eco.tcl),
# which times the routed wires with the sign-off extraction, repairs hold
# here against the second stepping's 10 ps already, growing the hold cell in
# front of an end where it fits, at a quarter of a new cell's area.
# Flat timing across the levels counts the port budgets from the mean of all
# the registers, the partitions' included, whose nearest register at FF
# arrives 6.3 ps before the one that the top's own SDC (and sign-off, and the
# hand-off) names (run r13: scan_in[18] into the crossbar at -4.1 ps flat and
# +2.2 ps from the hand-off SDC, second stepping). The repair therefore aims
# 8 ps above the second stepping's 10 ps: those 6.3 ps and about 2 ps more,
# as run r12 kept against the 1.3 ps that flat timing read lower then. The
# second stepping's ECO keeps the same aim.
set eco_hold_uncertainty 18
set hold_cells   {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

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
