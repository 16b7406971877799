include = "signoff/order_slice.limits.toml"
design = "designs/order_slice.json"
name = "order_slice_s2"

# SECOND STEPPING
# The hold uncertainty is tightened here. The transition limit of 80 ps, on
# every net, comes from eco/stepping2.sdc, since the locked limits set
# max_slew_ns.

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

[files]
synth = "build/order_slice/synth/order_slice.v"
def = "build/s2/order_slice/final.def"
gds = "build/s2/order_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/order_slice_func.sdc", "constraints/order_slice.sdc", "eco/stepping2.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/order_slice_shift.sdc", "constraints/order_slice.sdc", "eco/stepping2.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# PORT BUDGETS
# Partition budgets are derived from the top's in the specification, section Port budgets.
[[timing.port]]
name = ["src*", "rst_n", "stat_*"]
input_ns = [0.0, 0.565]
output_ns = [0.0, 0.565]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
[[timing.port]]
name = ["out_*"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.565]
output_ns = [0.0, 0.565]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# FROZEN DESIGN
# The ECO starts from the first stepping's routed layout, which sign-off reads
# as DEF.
[frozen]
start = "build/order_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
reason = "the second stepping's ECO adds and resizes cells on the first stepping's routed layout"
