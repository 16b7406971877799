# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# TEST PINS
# scan_en and test_mode never move within a mode: both low in func, both high in shift.
set_case_analysis $test_pins [get_ports scan_en]
set_case_analysis $test_pins [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DESIGN RULES
set_max_transition 120 [current_design]

# DRIVERS AND LOADS
set channel_load 5                                         ;# 12 um of M4 and the far port buffer
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load $channel_load [all_outputs]

# PORT BUDGETS
set register_share 350                                     ;# register to pin, or pin to register, inside a partition
set wiring_share 215                                       ;# 943 - 28 - 2 x 350, for top wires and skew between levels
set link_delay [expr {$register_share + $wiring_share}]
set scan_delay [expr {5000 + 500}]                         ;# the top's budget plus a run to the south edge

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# CLK: RASTER LINKS FROM THE TOP
set raster_inputs [get_ports {re?_valid re?_end re?_data*}]
set_input_delay {*}$core_edge -max $link_delay $raster_inputs
set_input_delay {*}$core_edge -min 0 $raster_inputs
set_output_delay {*}$core_edge -max $link_delay [get_ports re?_credit]
set_output_delay {*}$core_edge -min 0 [get_ports re?_credit]

# CLK: SLICE LINKS AND OLDEST BOUNDS
set link_inputs [get_ports {link??_credit slice?_oldest*}]
set link_outputs [get_ports {link??_valid link??_end link??_data*}]
set_input_delay {*}$core_edge -max $link_delay $link_inputs
set_input_delay {*}$core_edge -min 0 $link_inputs
set_output_delay {*}$core_edge -max $link_delay $link_outputs
set_output_delay {*}$core_edge -min 0 $link_outputs

# CLK: RESET, CONFIGURATION AND STATUS
set control_inputs [get_ports {rst_n cfg_tile_size* cfg_slice_map*}]
set_input_delay {*}$core_edge -max $link_delay $control_inputs
set_input_delay {*}$core_edge -min 0 $control_inputs
set_output_delay {*}$core_edge -max $link_delay [get_ports stat_idle]
set_output_delay {*}$core_edge -min 0 [get_ports stat_idle]

# CLK: SCAN
# Outside shift the chains still end at timed scan pins, so func mode times the
# scan ports like the links.
set scan_ports_delay [expr {$test_pins ? $scan_delay : $link_delay}]
set_input_delay {*}$core_edge -max $scan_ports_delay [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max $scan_ports_delay [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]
