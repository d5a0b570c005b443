# Scan chain order by clock leaf

# The chains were stitched by location before the tree existed, so
# neighbours on a chain often hang on different leaf buffers, and the skew
# between them fails hold on the scan input. Each chain keeps its flops, but
# the flops of one leaf now follow one another, in the order in which the
# leaf first appears along the chain.
global bank_block
set bank_block [ord::get_db_block]

# Follow a net through buffers and the inverters that repair adds to the scan
# inputs and ports that it reaches.
proc scan_loads {net} {
  set reached {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        lappend reached [list port $port $port]
      }
    }
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[$pin getMTerm] ne "NULL" && [[$pin getMTerm] getName] eq "SI"} {
        lappend reached [list flop $inst $pin]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
        lappend reached [list buffer $inst $pin]
      }
    }
  }
  return $reached
}

set port_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set chain 0
set moved 0
set removed 0
while {[set input_port [$bank_block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set output_port [$bank_block findBTerm "scan_out\[$chain\]"]

  # read the chain as stitched
  set order {}
  set net [$input_port getNet]
  set buffers {}
  set tail ""
  while 1 {
    set next ""
    foreach entry [scan_loads $net] {
      lassign $entry kind object pin
      if {$kind eq "flop" && [lsearch -exact $order $object] < 0} {
        set next $object
      } elseif {$kind eq "buffer" && [llength $order]} {
        lappend buffers $object
      } elseif {$kind eq "port" && $object eq $output_port} {
        set tail $object
      }
    }
    if {$next eq ""} {
      break
    }
    lappend order $next
    set net [[$next findITerm QN] getNet]
  }
  if {$tail eq "" || ![llength $order]} {
    error "scan order: chain $chain does not run from scan_in to scan_out"
  }

  set head_net [[[lindex $order 0] findITerm SI] getNet]

  # group the flops by leaf net, in order of first appearance
  set groups {}
  foreach flop $order {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set new_order [concat {*}[dict values $groups]]

  # stitch again
  foreach flop $order {
    [$flop findITerm SI] disconnect
  }
  set previous $head_net
  foreach flop $new_order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # Drive scan_out through a buffer of its own beside the port. The old path
  # to the port can share buffers with the last flop's function, so it is
  # left to the clean-up below rather than moved.
  $output_port disconnect
  set box [$output_port getBBox]
  set driver [odb::dbInst_create $bank_block $port_buffer "scan_out_buffer_$chain"]
  $driver setLocation [expr {[$box xMin] - 3 * [$bank_block getDbUnitsPerMicron]}] [$box yMin]
  $driver setPlacementStatus PLACED
  set port_net [odb::dbNet_create $bank_block "scan_out_drive_$chain"]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $port_net
  $output_port connect $port_net

  # remove the buffers that drive nothing now
  set buffers [lsort -unique $buffers]
  set again 1
  while {$again} {
    set again 0
    set kept {}
    foreach buffer $buffers {
      set out [[$buffer findITerm Y] getNet]
      if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]])} {
        lappend kept $buffer
        continue
      }
      odb::dbInst_destroy $buffer
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      incr removed
      set again 1
    }
    set buffers $kept
  }

  set changes 0
  foreach old $order new $new_order {
    incr changes [expr {$old ne $new}]
  }
  incr moved $changes
  puts "scan order: chain $chain has [llength $new_order] flops on [dict size $groups] leaves, $changes moved"
  incr chain
}
puts "scan order: $chain chains, $moved flops moved, $removed buffers removed"
