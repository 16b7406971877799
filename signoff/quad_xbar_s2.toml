include = "signoff/quad_xbar.limits.toml"
design = "design.json"
name = "quad_xbar_s2"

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

[[timing.clock]]
name = ["pclk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

[files]
synth = "build/quad_xbar/synth/quad_xbar.v"
def = "build/s2/quad_xbar/final.def"
gds = "build/s2/quad_xbar/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/quad_xbar_func.sdc", "constraints/quad_xbar.sdc", "eco/stepping2.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/quad_xbar_shift.sdc", "constraints/quad_xbar.sdc", "eco/stepping2.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "order_slice"
lef = "build/s2/order_slice/views/order_slice.lef"
gds = "build/s2/order_slice/final.gds"
lib = { slow = "build/s2/order_slice/views/order_slice_slow.lib", typical = "build/s2/order_slice/views/order_slice_typical.lib", fast = "build/s2/order_slice/views/order_slice_fast.lib" }

[[macro]]
name = "xbar"
lef = "build/s2/xbar/views/xbar.lef"
gds = "build/s2/xbar/final.gds"
lib = { slow = "build/s2/xbar/views/xbar_slow.lib", typical = "build/s2/xbar/views/xbar_typical.lib", fast = "build/s2/xbar/views/xbar_fast.lib" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets from outside; each clears a two-flop reset synchronizer in u_reset_sync (u_core_sync on clk and u_apb_core_sync on pclk from rst_n, u_apb_sync on pclk from presetn), whose second flop drives only its pipeline flop (core_reset_n_q, apb_core_reset_n_q, apb_reset_n_q), and every register takes its reset from that flop; presetn also gates the APB outputs at the port, where no register samples it"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the three reset synchronizers and feeds the raw resets to their pipeline flops, so that the tester controls both resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request_q"]
reason = "four-phase request from the APB side to the core side"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.ack_q"]
reason = "four-phase acknowledge from the core side to the APB side"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.apb_core_reset_n_q"]
reason = "the APB side's core-reset flag, which the core side must see rise and fall after its own reset before it serves a request again"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.operation_q", "u_apb_regs.tile_size_q", "u_apb_regs.slice_map_q"]
reason = "held stable from before the request rises until the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.read_holding_q"]
reason = "loaded before the acknowledge rises and held until the request falls"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB byte address; every register is a 32-bit word, so the two low bits select nothing"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# PORT BUDGETS
# Partition budgets are derived from the top's in the specification, section Port budgets.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# FROZEN DESIGN
# The ECO starts from the first stepping's routed layout, which sign-off reads
# as DEF. It locks every cell of the base for the legalizer, so none moves.
[frozen]
start = "build/quad_xbar/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
reason = "the second stepping's ECO adds and resizes cells on the first stepping's routed layout"
