name,figure,value
order_slice,bench_slice_quads_per_cycle,1
order_slice,cell_area_um2,2737.58
order_slice,core_area_um2,9541.33
order_slice,die_area_um2,9783.24
order_slice,excepted_endpoints,0
order_slice,exceptions,2
order_slice,hold_slack_ns,0.009673
order_slice,period_ns,0.943
order_slice,power_mw,29.8648
order_slice,setup_slack_ns,0.016424
order_slice,synth_cells,11974
order_slice,timed_endpoints,18220
order_slice,wire_length_um,176153
xbar,bench_slice_quads_per_cycle,1
xbar,cell_area_um2,4382.21
xbar,core_area_um2,8334.04
xbar,die_area_um2,8643.26
xbar,excepted_endpoints,0
xbar,exceptions,2
xbar,hold_slack_ns,0.008132
xbar,period_ns,0.943
xbar,power_mw,14.8427
xbar,setup_slack_ns,0.097211
xbar,synth_cells,15782
xbar,timed_endpoints,32818
xbar,wire_length_um,218455
