include = "signoff/xbar.limits.toml"
design = "designs/xbar.json"

[files]
synth = "build/xbar/synth/xbar.v"
def = "build/xbar/final.def"
gds = "build/xbar/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbar_func.sdc", "constraints/xbar.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_shift.sdc", "constraints/xbar.sdc"]

# The bench runs the whole top, slices and their macros included.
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
name = ["re*", "link*", "slice*", "cfg_*", "rst_n", "stat_idle"]
input_ns = [0.0, 0.565]
output_ns = [0.0, 0.565]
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
