name,figure,value
order_slice,bench_slice_quads_per_cycle,1
order_slice,cell_area_um2,2791.78
order_slice,core_area_um2,9541.33
order_slice,die_area_um2,9783.24
order_slice,excepted_endpoints,0
order_slice,exceptions,2
order_slice,hold_slack_ns,0.010141
order_slice,period_ns,0.943
order_slice,power_mw,30.1714
order_slice,setup_slack_ns,0.042666
order_slice,synth_cells,12058
order_slice,timed_endpoints,18340
order_slice,wire_length_um,181588
order_slice_s2,bench_slice_quads_per_cycle,1
order_slice_s2,cell_area_um2,2813.24
order_slice_s2,core_area_um2,9541.33
order_slice_s2,die_area_um2,9783.24
order_slice_s2,excepted_endpoints,0
order_slice_s2,exceptions,2
order_slice_s2,hold_slack_ns,0.005208
order_slice_s2,period_ns,0.943
order_slice_s2,power_mw,30.2058
order_slice_s2,setup_slack_ns,0.003846
order_slice_s2,synth_cells,12058
order_slice_s2,timed_endpoints,18340
order_slice_s2,wire_length_um,181067
quad_xbar,bench_slice_quads_per_cycle,1
quad_xbar,cell_area_um2,1685
quad_xbar,core_area_um2,57159.2
quad_xbar,die_area_um2,59256.9
quad_xbar,excepted_endpoints,584
quad_xbar,exceptions,10
quad_xbar,hold_slack_ns,0.013005
quad_xbar,max_delays_ns,10.943
quad_xbar,period_ns,0.943
quad_xbar,power_mw,148.653
quad_xbar,setup_slack_ns,0.156561
quad_xbar,synth_cells,4099
quad_xbar,timed_endpoints,15237
quad_xbar,wire_length_um,230390
quad_xbar_s2,bench_slice_quads_per_cycle,1
quad_xbar_s2,cell_area_um2,1685.1
quad_xbar_s2,core_area_um2,57159.2
quad_xbar_s2,die_area_um2,59256.9
quad_xbar_s2,excepted_endpoints,584
quad_xbar_s2,exceptions,10
quad_xbar_s2,hold_slack_ns,0.008005
quad_xbar_s2,max_delays_ns,10.943
quad_xbar_s2,period_ns,0.943
quad_xbar_s2,power_mw,148.793
quad_xbar_s2,setup_slack_ns,0.156561
quad_xbar_s2,synth_cells,4099
quad_xbar_s2,timed_endpoints,15237
quad_xbar_s2,wire_length_um,230391
xbar,bench_slice_quads_per_cycle,1
xbar,cell_area_um2,4612.46
xbar,core_area_um2,9314.52
xbar,die_area_um2,9627.93
xbar,excepted_endpoints,0
xbar,exceptions,2
xbar,hold_slack_ns,0.008121
xbar,period_ns,0.943
xbar,power_mw,14.9884
xbar,setup_slack_ns,0.046171
xbar,synth_cells,16513
xbar,timed_endpoints,33266
xbar,wire_length_um,230768
xbar_s2,bench_slice_quads_per_cycle,1
xbar_s2,cell_area_um2,4613.46
xbar_s2,core_area_um2,9314.52
xbar_s2,die_area_um2,9627.93
xbar_s2,excepted_endpoints,0
xbar_s2,exceptions,2
xbar_s2,hold_slack_ns,0.002723
xbar_s2,period_ns,0.943
xbar_s2,power_mw,14.9909
xbar_s2,setup_slack_ns,0.046171
xbar_s2,synth_cells,16513
xbar_s2,timed_endpoints,33266
xbar_s2,wire_length_um,230846
