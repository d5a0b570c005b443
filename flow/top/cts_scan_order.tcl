# Top scan chain order by clock leaf

# The chains were stitched by location before the tree existed, so
# neighbours on a chain often hang on different leaf buffers, and the skew
# between them fails hold on the scan input. Each chain keeps its flops, but
# the flops of one leaf now follow one another, in the order in which the
# leaf first appears along the chain. Chains that run through a partition
# stay as they are.
global top_block
set top_block [ord::get_db_block]

# Follow a net through buffers and inverters to the scan inputs, partition
# pins and ports that it reaches.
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
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend reached [list partition $inst $pin]
      } elseif {[$pin getMTerm] ne "NULL" && [[$pin getMTerm] getName] eq "SI"} {
        lappend reached [list flop $inst $pin]
      } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
        lappend reached [list buffer $inst $pin]
      }
    }
  }
  return $reached
}

set chains 0
set removed 0
foreach input_port [$top_block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$input_port getName] -> chain]} {
    continue
  }
  set net [$input_port getNet]
  if {$net eq "NULL" || [lsearch -index 0 [scan_loads $net] partition] >= 0} {
    continue
  }
  set output_port [$top_block findBTerm "scan_out\[$chain\]"]

  # read the chain as stitched
  set order {}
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
    error "top scan order: chain $chain does not run from scan_in to scan_out"
  }

  # Find the pin on the last flop's net that leads to scan_out. That net
  # can also feed buffers and inverters of the function, which must stay.
  set tail_pin ""
  set last_net [[[lindex $order end] findITerm QN] getNet]
  if {[lsearch -exact [$last_net getBTerms] $output_port] < 0} {
    foreach pin [$last_net getITerms] {
      if {[$pin isOutputSignal] || [lsearch -exact $buffers [$pin getInst]] < 0} {
        continue
      }
      foreach entry [scan_loads [[[$pin getInst] findITerm Y] getNet]] {
        if {[lindex $entry 1] eq $output_port} {
          set tail_pin $pin
        }
      }
    }
    if {$tail_pin eq ""} {
      error "top scan order: no path from the last flop of chain $chain to its scan_out"
    }
  }
  set head_net [[[lindex $order 0] findITerm SI] getNet]

  # Group the flops by leaf net, in order of first appearance. The last
  # flop stays last, so that no chain comes to end on a synchronizer.
  set groups {}
  foreach flop [lrange $order 0 end-1] {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set new_order [concat {*}[dict values $groups] [list [lindex $order end]]]

  # stitch again
  foreach flop $order {
    [$flop findITerm SI] disconnect
  }
  set previous $head_net
  foreach flop $new_order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  if {$tail_pin ne ""} {
    $tail_pin disconnect
    $tail_pin connect $previous
  } else {
    $output_port disconnect
    $output_port connect $previous
  }

  # remove the buffers that drive nothing now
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
  incr chains
  puts "top scan order: chain $chain has [llength $new_order] flops on [dict size $groups] leaves or more"
}
if {$chains == 0} {
  error "top scan order: no chain of the top's own found"
}
puts "top scan order: reordered $chains chains, removed $removed idle buffers"
