# Placed views for other tools

read_db $::env(VIEW_DB)
write_def $::env(VIEW_OUT).def
puts "views: wrote $::env(VIEW_OUT).def"

# leave the taps out of the netlist, since they have no logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(VIEW_OUT).v
puts "views: wrote $::env(VIEW_OUT).v"
