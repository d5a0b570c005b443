# Top clock tree finish, 1.2 GHz grade

# Give every register on a fetch port path its SLVT twin, the output buffer's
# head among them. The fetch port has 333 ps of the period inside the block,
# and in grade run G10 flat timing missed by 12.7 ps from an RVT head
# register, whose clock to output is about 30 ps longer than SLVT's and its
# setup about 14 ps. Synthesis gives every flop the first threshold named,
# and repair leaves scan flops alone.
set fetch_inputs [get_ports -filter "direction == input" {fetch_*}]
set fetch_outputs [get_ports -filter "direction == output" {fetch_*}]
set boundary [dict create]
foreach cell [concat [get_fanout -from $fetch_inputs -endpoints_only -only_cells] \
                [get_fanin -to $fetch_outputs -startpoints_only -only_cells]] {
  set master [get_property $cell ref_name]
  if {[regexp {^(SDFHx\d)_ASAP7_75t_(R|L)$} $master -> base]} {
    dict set boundary [get_full_name $cell] ${base}_ASAP7_75t_SL
  }
}
if {[dict size $boundary] == 0} {
  error "top clock: no register on a fetch port path"
}
dict for {name twin} $boundary {
  replace_cell $name $twin
}
puts "top clock: [dict size $boundary] registers on fetch port paths made SLVT"

# Find the registers that capture fetch_rsp_ready: the fetch port's output
# buffer head, its pointers and its count.
set captures [get_fanout -from [get_ports fetch_rsp_ready] -endpoints_only -only_cells]
set registers {}
foreach cell $captures {
  if {[get_full_name $cell] ne ""} {
    lappend registers $cell
  }
}
if {[llength $registers] == 0} {
  error "top clock: no register captures fetch_rsp_ready"
}

# Clock them one buffer later. The ready input crosses the 100 um channel
# unbuffered and fans out to every head bit, so its paths missed by 1.7 ps in
# sign-off (run G5) and by 22.7 ps in the flow (run G9, on the pointers),
# while the head's launch to the response outputs kept 64.9 ps in sign-off
# and the port registers stood 18.0 ps from their mean, of the 41.7 ps
# allowed. The repair that follows the tree then times their own launches
# with the new clock.
set clock_pins [dict create]
foreach cell $registers {
  set pin [get_pins -of_objects $cell -filter "is_clock"]
  dict lappend clock_pins [get_full_name [get_nets -of_objects $pin]] $pin
}
set count 0
dict for {net pins} $clock_pins {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $pins \
    -buffer_name fetch_ready_skew_$count -net_name fetch_ready_clock_$count
  incr count
}
puts "top clock: [llength $registers] registers of fetch_rsp_ready on $count nets clocked one buffer later"

# finish as release 1.x does
source [file join [file dirname [info script]] .. top cts_finish.tcl]
