# Scan flop swap

# Swap every flop for its scan twin of the same size and threshold, with the
# scan enable joined now and the scan input left for stitching.
set block [ord::get_db_block]
set db [ord::get_db]

# find the scan enable
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "scan swap: no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# swap each flop
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size threshold]} {
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_${threshold}]
  if {$twin eq "NULL"} {
    error "scan swap: no scan twin for $master"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  incr swapped
}

# check that no plain flop is left
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [$master isSequential] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    error "scan swap: [$inst getName] ([$master getName]) has no scan twin"
  }
}
puts "scan swap: $swapped flops swapped for scan flops"
