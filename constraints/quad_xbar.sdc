# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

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
set wide_loads [get_ports {re?_credit pt_out*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 15 $wide_loads
set_load 5 [get_ports {ds?_valid ds?_data* apb_prdata* apb_pready apb_pslverr scan_out*}]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# CLK: RASTER LINKS
set raster_budget 510
set raster_inputs [get_ports {re?_valid re?_end re?_data*}]
set raster_outputs [get_ports re?_credit]
set_input_delay {*}$core_edge -max $raster_budget $raster_inputs
set_input_delay {*}$core_edge -min 0 $raster_inputs
set_output_delay {*}$core_edge -max $raster_budget $raster_outputs
set_output_delay {*}$core_edge -min 0 $raster_outputs

# CLK: PASS-THROUGH BUS
set pass_budget 420
set_input_delay {*}$core_edge -max $pass_budget [get_ports pt_in*]
set_input_delay {*}$core_edge -min 0 [get_ports pt_in*]
set_output_delay {*}$core_edge -max $pass_budget [get_ports pt_out*]
set_output_delay {*}$core_edge -min 0 [get_ports pt_out*]

# CLK: DEPTH SLICES
set depth_budget 330
set depth_outputs [get_ports {ds?_valid ds?_data*}]
set_input_delay {*}$core_edge -max $depth_budget [get_ports ds?_ready]
set_input_delay {*}$core_edge -min 0 [get_ports ds?_ready]
set_output_delay {*}$core_edge -max $depth_budget $depth_outputs
set_output_delay {*}$core_edge -min 0 $depth_outputs

# CLK: SCAN
# Shift mode gives the scan ports the specification's 5 ns. Outside shift the
# chains still end at timed scan pins, so func mode times the core chains as if
# a register sat outside, with the share that a partition leaves to the world.
set scan_budget [expr {$test_pins ? 5000 : 350}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 22} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge -max $scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]

# PCLK: APB
set apb_budget 5000
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max $apb_budget $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max $apb_budget $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# PCLK: SCAN
set_input_delay {*}$apb_edge -max $apb_budget [get_ports {scan_in[22]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[22]}]
set_output_delay {*}$apb_edge -max $apb_budget [get_ports {scan_out[22]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[22]}]

# RESETS
# rst_n and presetn assert asynchronously and release through two-flop
# synchronizers (or pass raw in test), so each is bounded to one period of the
# clock that samples it, without a hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $apb_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# CLOCK CROSSINGS
# clk and pclk are asynchronous. Every path between them ends at a synchronizer
# or carries held data that a synchronized request qualifies, so each is bounded
# to one core period, without a hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
