# Top level sign-off of the 1.2 GHz grade
include = ["signoff/cmb_top_1200mhz.limits.toml", "signoff/cmb_top.bumps.toml"]
design = "build/grade/designs/cmb_top.json"
patience = 4

[files]
synth = "build/top1200/synth/cmb_top.v"
def = "build/top1200/final.def"
gds = "build/top1200/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cmb_top_1200mhz_func.sdc"]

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
lef = "build/bank1200/views/cmb_bank.lef"
gds = "build/bank1200/final.gds"
lib = { slow = "build/bank1200/views/cmb_bank_slow.lib", fast = "build/bank1200/views/cmb_bank_fast.lib", typical = "build/bank1200/views/cmb_bank_typical.lib" }
report = "build/signoff/cmb_bank_1200mhz/report.json"

# Both resets are asynchronous at the pins and reach only their synchronizers.
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "outside pins, each synchronized on assertion and release in its own domain"

# Scan data reaches the partitions' chains only in shift mode, where scan_en
# selects it; in functional mode no register takes it.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_bank*.scan_in"]
modes = ["func"]
reason = "scan data of the partitions' chains, taken by their flops only while scan_en is high in shift mode"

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

# The byte within a 16-byte word is not used by the fetch port: every access
# is a whole word with byte enables.
[[allow]]
what = "unread_input"
names = ["fetch_req_addr[0]", "fetch_req_addr[1]", "fetch_req_addr[2]", "fetch_req_addr[3]"]
reason = "bits 3:0 of a fetch offset select a byte within the word, and the fetch port works in whole words with byte enables"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
