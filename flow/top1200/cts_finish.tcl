# Top clock tree finish, 1.2 GHz grade

# Find the fetch port's output buffer head: the registers that capture from
# fetch_rsp_ready and launch the response outputs.
set captures {}
foreach cell [get_fanout -from [get_ports fetch_rsp_ready] -endpoints_only -only_cells] {
  lappend captures [get_full_name $cell]
}
set heads {}
foreach cell [get_fanin -to [get_ports {fetch_rsp_rdata* fetch_rsp_tag* fetch_rsp_status*}] -startpoints_only -only_cells] {
  if {[get_full_name $cell] ne "" && [lsearch -exact $captures [get_full_name $cell]] >= 0} {
    lappend heads $cell
  }
}
if {[llength $heads] == 0} {
  error "top clock: no register both captures fetch_rsp_ready and drives the fetch response"
}

# Clock the head one buffer later. In run G5 its capture from
# fetch_rsp_ready missed by 1.7 ps in sign-off, while its launch to the
# response outputs kept 64.9 ps and the port registers stood 18.0 ps from
# their mean, of the 41.7 ps allowed.
set clock_pins [dict create]
foreach cell $heads {
  set pin [get_pins -of_objects $cell -filter "is_clock"]
  dict lappend clock_pins [get_full_name [get_nets -of_objects $pin]] $pin
}
set count 0
dict for {net pins} $clock_pins {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $pins \
    -buffer_name fetch_head_skew_$count -net_name fetch_head_clock_$count
  incr count
}
puts "top clock: [llength $heads] fetch head registers on $count nets clocked one buffer later"

# finish as release 1.x does
source [file join [file dirname [info script]] .. top cts_finish.tcl]
