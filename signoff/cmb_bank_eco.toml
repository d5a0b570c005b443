# Bank partition sign-off of release 1.1
include = "signoff/cmb_bank.limits.toml"
design = "build/eco/designs/cmb_bank.json"

# The resynthesized 1.1 RTL is the reference for equivalence, and the layout
# is release 1.0's with the spare cells rewired.
[files]
synth = "build/eco/bank/synth/netlist.v"
def = "build/eco/bank/final.def"
gds = "build/eco/bank/final.gds"

# A metal-only change: cells, fill, pins and the clock tree stay as released.
[frozen]
start = "build/bank/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Modes, macros and budgets as in release 1.0
[[mode]]
name = "func"
sdc = ["constraints/cmb_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cmb_bank_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# Partition budgets: the top's registers, the spine and the channel wire take
# 550 ps before the request payload and the settings from the register file
# reach the partition edge, and 450 ps before every other input. The outside keeps
# 600 ps of every output for the spine wire and the top's logic. In shift,
# the top's scan ports take 4 ns outside the die and its wires the rest of 5 ns.
[[timing.port]]
name = ["req*_write", "req*_word*", "req*_wdata*", "req*_be*", "req*_tag*", "req*_func", "req*_private", "req*_epoch", "cfg_inject_*", "cfg_weight*", "cfg_clear_*"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["req0_valid", "req1_valid", "req2_valid", "rsp_grant*", "rst_n", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["req0_ready", "req1_ready", "req2_ready", "rsp_read*", "rsp_data*", "rsp_tag*", "rsp_status*", "cfg_busy", "epoch_*", "err_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# the partition's own bench, from the patched copy, as in release 1.0
[[extra_bench]]
top = "cmb_bank_tb"
files = ["build/eco/tree/tb/cmb_bank_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
