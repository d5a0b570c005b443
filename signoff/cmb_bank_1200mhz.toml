# Bank partition sign-off of the 1.2 GHz grade
include = "signoff/cmb_bank_1200mhz.limits.toml"
design = "build/grade/designs/cmb_bank.json"

[files]
synth = "build/bank1200/synth/netlist.v"
def = "build/bank1200/final.def"
gds = "build/bank1200/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cmb_bank_1200mhz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cmb_bank_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# Partition budgets at 833 ps: the top's registers, the spine and the
# channel wire take 450 ps before the request payload and the settings from
# the register file reach the partition edge, and 370 ps before every other
# input. The outside keeps 560 ps of every output. In shift, the top's scan
# ports take 4 ns outside the die and its wires the rest of 5 ns.
[[timing.port]]
name = ["req*_write", "req*_word*", "req*_wdata*", "req*_be*", "req*_tag*", "req*_func", "req*_private", "req*_epoch", "cfg_inject_*", "cfg_weight*", "cfg_clear_*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["req0_valid", "req1_valid", "req2_valid", "rsp_grant*", "rst_n", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.37]

[[timing.port]]
name = ["req0_ready", "req1_ready", "req2_ready", "rsp_read*", "rsp_data*", "rsp_tag*", "rsp_status*", "cfg_busy", "epoch_*", "err_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.56]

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
files = ["build/grade/tree/tb/cmb_bank_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
