# Top clock tree finish, 1.2 GHz grade

# Give every register on a host or fetch port path its SLVT twin, the output
# buffers' heads among them. In grade run G10 flat timing missed the fetch
# port by 12.7 ps from an RVT head register, whose clock to output is about
# 30 ps longer than SLVT's and its setup about 14 ps, and at the host ports'
# 400 ps run G12 missed by 37.6 ps into host 1's head. Synthesis gives every
# flop the first threshold named, and repair leaves scan flops alone.
set port_pattern {fetch_* host0_* host1_*}
set port_inputs [get_ports -filter "direction == input" $port_pattern]
set port_outputs [get_ports -filter "direction == output" $port_pattern]
set boundary [dict create]
foreach cell [concat [get_fanout -from $port_inputs -endpoints_only -only_cells] \
                [get_fanin -to $port_outputs -startpoints_only -only_cells]] {
  set master [get_property $cell ref_name]
  if {[regexp {^(SDFHx\d)_ASAP7_75t_(R|L)$} $master -> base]} {
    dict set boundary [get_full_name $cell] ${base}_ASAP7_75t_SL
  }
}
if {[dict size $boundary] == 0} {
  error "top clock: no register on a port path"
}
dict for {name twin} $boundary {
  replace_cell $name $twin
}
puts "top clock: [dict size $boundary] registers on port paths made SLVT"

# Clock the registers that capture each response ready one buffer later:
# the output buffer's head, its pointers and its count. The ready input
# crosses the 100 um channel unbuffered and fans out to every head bit, so
# the fetch port's paths missed by 1.7 ps in sign-off (run G5) and by 22.7 ps
# in the flow (run G9, on the pointers), while the head's launch to the
# response outputs kept 64.9 ps in sign-off and the port registers stood
# 18.0 ps from their mean, of the 41.7 ps allowed. Host 1's kept 39.7 ps to
# its outputs in run G12 where its ready missed by 37.6 ps at 400 ps. The
# repair that follows the tree then times their own launches with the new
# clock.
foreach port {fetch host0 host1} {
  set captures [get_fanout -from [get_ports ${port}_rsp_ready] -endpoints_only -only_cells]
  set clock_pins [dict create]
  foreach cell $captures {
    set pin [get_pins -of_objects $cell -filter "is_clock"]
    dict lappend clock_pins [get_full_name [get_nets -of_objects $pin]] $pin
  }
  if {[dict size $clock_pins] == 0} {
    error "top clock: no register captures ${port}_rsp_ready"
  }
  set count 0
  dict for {net pins} $clock_pins {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $pins \
      -buffer_name ${port}_ready_skew_$count -net_name ${port}_ready_clock_$count
    incr count
  }
  puts "top clock: [llength $captures] registers of ${port}_rsp_ready on $count nets clocked one buffer later"
}

# finish as release 1.x does
source [file join [file dirname [info script]] .. top cts_finish.tcl]
