# Bank partition sign-off configuration
include = "signoff/cmb_bank.limits.toml"
design = "designs/cmb_bank.json"

[files]
synth = "build/bank/synth/netlist.v"
def = "build/bank/final.def"
gds = "build/bank/final.gds"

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

# The partition's own bench drives its pins directly, for the rules that hold
# at the partition's edge: no request port ready in reset or during the
# sweep, and an error report that holds between events.
[[extra_bench]]
top = "cmb_bank_tb"
files = ["tb/cmb_bank_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
