# Scan chain stitching by location

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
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

# Give an output port a new driver, and remove the tie cell left unread.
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

# collect scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_domain [$inst findITerm CLK]]
  if {$domain eq ""} {
    error "scan stitch: no clock port found for [$inst getName]"
  }
  set box [$inst getBBox]
  dict lappend domains $domain [list $inst [expr {[$box xCenter]}] [expr {[$box yCenter]}]]
}
if {[dict size $domains] != 1} {
  error "scan stitch: flops of [dict size $domains] clock domains, expected one: [dict keys $domains]"
}
set flops [dict get $domains [lindex [dict keys $domains] 0]]
set total [llength $flops]
set length [expr {($total + $chain_count - 1) / $chain_count}]
if {$length > $chain_limit} {
  error "scan stitch: $total flops need chains of $length, over the limit of $chain_limit"
}
puts "scan stitch: $total flops in $chain_count chains of at most $length"

# Cut the placement into strips of equal count from north to south. Each chain
# runs west along the upper half of its strip and back east along the lower
# half, so that both of its ends lie near the pins on the east edge.
set by_height [lsort -real -decreasing -index 2 $flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set strip [lrange $by_height $first $last]
  set half [expr {[llength $strip] / 2}]
  set outward [lsort -real -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set homeward [lsort -real -increasing -index 1 [lrange $strip $half end]]
  set order [concat $outward $homeward]

  # join scan_in, the flops and scan_out
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  if {$input_port eq "NULL" || $output_port eq "NULL"} {
    error "scan stitch: no scan_in or scan_out port for chain $chain"
  }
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
  puts "scan stitch: chain $chain has [llength $order] flops"
}

# Rename the nets that still carry a scan port's name after the port moved
# away. Under that name the netlist would show them as a second driver of the
# port.
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    puts "scan stitch: renamed net [$net getName], which no longer reaches its port"
    $net rename "[$net getName]_tie"
  }
}
