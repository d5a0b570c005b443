# Top port buffers

# Buffer every input port that still reaches a cell other than a buffer. The
# flow's port buffering passes over some of them (apb_presetn), and every
# port that switches needs a buffer of its own. Keep each one, so that later
# repairs do not remove it again.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_name $source]
  }
}
set block [ord::get_db_block]
set count 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$port getName] in $clock_ports} {
    continue
  }
  set bare 0
  foreach pin [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$pin getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
    -buffer_name port_buffer -net_name port_buffer]
  set_dont_touch $buffer
  puts "top ports: buffered [$port getName]"
  incr count
}
puts "top ports: $count input ports buffered"
