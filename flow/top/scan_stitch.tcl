# Top scan chains by location

set block [ord::get_db_block]
set chain_limit $::env(SCAN_CHAIN_LIMIT)

# Follow a clock pin back through clock gates and buffers to its port.
proc clock_domain {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set iterm [$cell findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$cell findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Give an output port's net a new driver, and remove the tie cell left unread.
proc drive_port {port net} {
  set old [$port getNet]
  $port disconnect
  $port connect $net
  if {$old eq "NULL" || [llength [$old getBTerms]]} {
    return
  }
  set readers 0
  set ties {}
  foreach pin [$old getITerms] {
    if {[$pin isOutputSignal]} {
      lappend ties [$pin getInst]
    } else {
      incr readers
    }
  }
  if {$readers == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $old
  }
}

# Order a strip of flops as a serpentine of lanes from north to south. An even
# number of lanes brings the chain back to the side where it started.
proc serpentine {strip lanes} {
  set strip [lsort -real -decreasing -index 2 $strip]
  set order {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set first [expr {$lane * [llength $strip] / $lanes}]
    set last [expr {($lane + 1) * [llength $strip] / $lanes - 1}]
    set way [expr {$lane % 2 ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort -real $way -index 1 [lrange $strip $first $last]]
  }
  return $order
}

# Keep a synchronizer's first stage off the end of a chain, where the scan
# output would read a flop that may be metastable in functional use.
proc end_off_synchronizer {order} {
  set last [lindex $order end 0]
  if {![regexp {(sync|reset)\.first(\$|$)} [string map {\\ {}} [$last getName]]]} {
    return $order
  }
  set count [llength $order]
  for {set index [expr {$count - 2}]} {$index >= 0} {incr index -1} {
    set other [lindex $order $index 0]
    if {![regexp {(sync|reset)\.first(\$|$)} [string map {\\ {}} [$other getName]]]} {
      set entry [lindex $order $index]
      set order [lreplace $order $index $index [lindex $order end]]
      return [lreplace $order end end $entry]
    }
  }
  error "top scan: every flop of a chain is a synchronizer's first stage"
}

# Join scan_in, the flops in order and scan_out of one chain.
proc stitch {block chain order} {
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  set net [$input_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input_port connect $net
  }
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }
  drive_port $output_port $net
}

# Find the top's own chains: scan inputs that reach no partition. The last of
# them carries the APB domain, as the shift constraints have it.
set chains {}
foreach port [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> chain]} {
    continue
  }
  set net [$port getNet]
  if {$net ne "NULL" && [llength [$net getITerms]]} {
    continue
  }
  if {[$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
    error "top scan: no scan_out for scan_in\[$chain\]"
  }
  set box [$port getBBox]
  lappend chains [list $chain [expr {[$box yCenter]}]]
}
set chains [lsort -integer -index 0 $chains]
if {[llength $chains] < 2} {
  error "top scan: found [llength $chains] chains of the top's own, expected a clk chain and an APB chain"
}
set apb_chain [lindex $chains end 0]
set core_chains [lrange $chains 0 end-1]
puts "top scan: [llength $core_chains] clk chains and APB chain $apb_chain"

# collect scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_domain [$inst findITerm CLK]]
  if {$domain ni {clk apb_pclk}} {
    error "top scan: [$inst getName] is clocked from '$domain', not clk or apb_pclk"
  }
  set box [$inst getBBox]
  dict lappend domains $domain [list $inst [expr {[$box xCenter]}] [expr {[$box yCenter]}]]
}

# stitch the APB domain into its own chain
set flops [dict get $domains apb_pclk]
if {[llength $flops] > $chain_limit} {
  error "top scan: [llength $flops] APB flops over the limit of $chain_limit"
}
stitch $block $apb_chain [end_off_synchronizer [serpentine $flops 2]]
puts "top scan: chain $apb_chain has [llength $flops] apb_pclk flops"

# Cut the clk flops into strips of equal count from north to south, and give
# the northern strips to the chains whose pins lie furthest north, so that
# each chain stays near its own end of the spine.
set flops [lsort -real -decreasing -index 2 [dict get $domains clk]]
set total [llength $flops]
set count [llength $core_chains]
set length [expr {($total + $count - 1) / $count}]
if {$length > $chain_limit} {
  error "top scan: $total clk flops need chains of $length, over the limit of $chain_limit"
}
set core_chains [lsort -real -decreasing -index 1 $core_chains]
for {set index 0} {$index < $count} {incr index} {
  set chain [lindex $core_chains $index 0]
  set first [expr {$index * $total / $count}]
  set last [expr {($index + 1) * $total / $count - 1}]
  set order [end_off_synchronizer [serpentine [lrange $flops $first $last] 4]]
  stitch $block $chain $order
  puts "top scan: chain $chain has [llength $order] clk flops"
}
puts "top scan: $total clk flops in $count chains of at most $length"

# Rename the nets that still carry a scan port's name after the port moved
# away. Under that name the netlist would show them as a second driver of the
# port.
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    puts "top scan: renamed net [$net getName], which no longer reaches its port"
    $net rename "[$net getName]_tie"
  }
}
