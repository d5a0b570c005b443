# Top level sign-off of release 1.1
include = ["signoff/cmb_top.limits.toml", "signoff/cmb_top.bumps.toml"]
design = "build/eco/designs/cmb_top.json"
patience = 4

# The resynthesized 1.1 RTL is the reference for equivalence. The layout is
# release 1.0's with 124 new cells added for the wrapped clear, and no spare
# cell is used. The partition is the release 1.1 partition.
[files]
synth = "build/eco/top/synth/cmb_top.v"
def = "build/eco/top/final.def"
gds = "build/eco/top/final.gds"

# The top's change takes new cells, since the spares could not carry it with
# timing met. Every cell of 1.0 keeps its master and place. The fill is
# placed again around the new cells, so fill cells may differ.
[frozen]
start = "build/top/final.def"
keep = ["placement", "ports", "pins", "pin_order", "outline", "clock_tree"]

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 124

# Modes, macros, crossings and exceptions as in release 1.0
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
lef = "build/eco/bank/views/cmb_bank.lef"
gds = "build/eco/bank/final.gds"
lib = { slow = "build/eco/bank/views/cmb_bank_slow.lib", fast = "build/eco/bank/views/cmb_bank_fast.lib", typical = "build/eco/bank/views/cmb_bank_typical.lib" }
report = "build/signoff/cmb_bank_eco/report.json"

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
