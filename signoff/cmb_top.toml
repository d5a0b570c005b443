# Top level sign-off configuration
include = ["signoff/cmb_top.limits.toml", "signoff/cmb_top.bumps.toml"]
design = "designs/cmb_top.json"
patience = 4

[files]
synth = "build/top/synth/cmb_top.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cmb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cmb_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "cmb_bank"
lef = "build/bank/views/cmb_bank.lef"
gds = "build/bank/final.gds"
lib = { slow = "build/bank/views/cmb_bank_slow.lib", fast = "build/bank/views/cmb_bank_fast.lib", typical = "build/bank/views/cmb_bank_typical.lib" }

# Both resets are asynchronous at the pins and reach only their synchronizers.
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "outside pins, each synchronized on assertion and release in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "both resets are held inactive while the chains shift"

# APB transfer handshake and the core's open state
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_registers.core_ack", "u_registers.core_open", "u_apb.core_closed"]
reason = "request and acknowledge of each APB transfer, and the core's open state with the APB side's report of it"

[[crossing]]
scheme = "qualified"
from = ["u_apb.word", "u_apb.write", "u_apb.wdata"]
reason = "held by the APB side while its request is up, captured when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_registers.core_rdata"]
reason = "held by the core while its acknowledge is up, taken when the synchronized acknowledge rises"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
