# Placed layout legality

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set misses 0

# check cell and macro legality
puts "check_placed: legality of every instance"
if {[catch {check_placement -verbose} message]} {
  puts "check_placed: FAIL placement: $message"
  incr misses
} else {
  puts "check_placed: pass placement"
}

# check macros inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
puts "check_placed: [llength $macros] macros"
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    puts "check_placed: FAIL macro $name is not fixed"
    incr misses
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check_placed: FAIL macro $name lies outside the core"
    incr misses
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    puts "check_placed: FAIL macro $name is off the manufacturing grid"
    incr misses
  }
  foreach other $macros {
    if {$other ne $inst && [$other getName] > $name} {
      set second [$other getBBox]
      if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
        puts "check_placed: FAIL macros $name and [$other getName] overlap"
        incr misses
      }
    }
  }
}

# check every supply pin joined to a supply net
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$loose < 5} {
          puts "check_placed: FAIL [$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
        }
        incr loose
      }
    }
  }
}
puts "check_placed: $loose supply pins unconnected"
incr misses $loose

# check the grid of each supply net
foreach net [$block getNets] {
  if {[$net isSpecial] && ([$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND")} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      puts "check_placed: FAIL grid of [$net getName]: $message"
      incr misses
    } else {
      puts "check_placed: pass grid of [$net getName]"
    }
  }
}

if {$misses > 0} {
  puts "check_placed: FAIL, $misses misses"
  exit 1
}
puts "check_placed: PASS"
