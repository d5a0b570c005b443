# Top level change of release 1.1

# A clear whose first offset is above its last now starts every bank that
# the wrapped range reaches. In 1.0 such a range starts no bank, so the
# next state of each start register becomes its 1.0 term or (start taken,
# CLEAR_FIRST above CLEAR_LAST, bank reached). A bank b (1 to 6) is not
# reached when the first offset's word in the bank is past word 511 and the
# last offset's is below word 0, which is CLEAR_FIRST[11:3] all ones,
# CLEAR_LAST[11:3] zero, CLEAR_FIRST[2:0] above b and CLEAR_LAST[2:0] below
# b. Banks 0 and 7 are always reached. The registers' QN pins give the
# offsets' complements.
proc start_flop {bank} {
  return "u_region_clear.clear_start\[$bank\]\$_SDFF_PP0_"
}
proc first_n {bit} {
  return [eco_net "u_registers.clear_first_offset\[$bit\]\$_SDFFE_PP0P_" QN]
}
proc last_n {bit} {
  return [eco_net "u_registers.clear_last_offset\[$bit\]\$_SDFFE_PP0P_" QN]
}
for {set bank 0} {$bank < 8} {incr bank} {
  set started($bank) [eco_net [start_flop $bank] D]
}

# The 1.0 start terms arrive late, so the last two gates of each bank take
# the spares nearest its start register first. Their early inputs are
# declared here and built below.
set taken [eco_declare eco_clear_taken]
for {set bank 1} {$bank < 7} {incr bank} {
  set enable($bank) [eco_declare eco_clear_enable_$bank]
}
set enable(0) $taken
set enable(7) $taken
set wrapped_upper [eco_declare eco_clear_wrapped_upper]
set wrapped_lower [eco_declare eco_clear_wrapped_lower]

# each bank starts on the 1.0 rule, or on a wrap that reaches it
for {set bank 0} {$bank < 8} {incr bank} {
  set flop [start_flop $bank]
  set wrapped [expr {$bank < 4 ? $wrapped_upper : $wrapped_lower}]
  set next_n [eco_logic aoi22 eco_clear_start_n_$bank \
    [list $enable($bank) $wrapped $started($bank) $started($bank)] $flop $flop]
  set next [eco_logic inv eco_clear_start_$bank [list $next_n] $flop $flop]
  eco_move $flop D $next
}

# Load each register output with at most two gates near it, since a long
# wire on a register's QN slows the 1.0 paths that start there. Bits 2 to
# 0 feed more gates and get a buffer each.
set enable_gate [eco_net clone_1_u_region_clear_u_range_gate_u_cell ENA]
set reset_n [eco_logic inv eco_clear_reset_n [list [eco_net {u_core_reset.rst_n$_DFF_P_} QN]]]
set taken_n [eco_logic nand2 eco_clear_taken_n [list $enable_gate $reset_n]]
for {set bit 0} {$bit < 12} {incr bit} {
  if {$bit < 3} {
    set first_tap($bit) [eco_gate BUF eco_clear_first_n_$bit [list A [first_n $bit]]]
    set last_tap($bit) [eco_gate BUF eco_clear_last_n_$bit [list A [last_n $bit]]]
  } else {
    set first_tap($bit) [first_n $bit]
    set last_tap($bit) [last_n $bit]
  }
}

# per bit: first above (g) and not below (kn) the last
for {set bit 11} {$bit >= 0} {incr bit -1} {
  set last($bit) [eco_logic inv eco_clear_last_$bit [list $last_tap($bit)]]
  set above($bit) [eco_logic nor2 eco_clear_bit_above_$bit [list $first_tap($bit) $last($bit)]]
  if {$bit > 0} {
    set below_n($bit) [eco_logic nand2 eco_clear_bit_below_n_$bit [list $first_tap($bit) $last($bit)]]
  }
}
eco_logic inv $taken [list $taken_n]

# CLEAR_FIRST above CLEAR_LAST, in pairs, fours, eight and twelve bits.
# Each level inverts, so the pairs give (above_n, below), the fours
# (above, below_n) and the eight (above_n, below) again.
for {set pair 5} {$pair >= 0} {incr pair -1} {
  set high [expr {2 * $pair + 1}]
  set low [expr {2 * $pair}]
  set pair_above_n($pair) [eco_logic aoi22 eco_clear_pair_above_n_$pair \
    [list $above($high) $above($high) $below_n($high) $above($low)]]
  if {$pair > 0} {
    set pair_below($pair) [eco_logic aoi22 eco_clear_pair_below_$pair \
      [list $below_n($high) $above($high) $below_n($high) $below_n($low)]]
  }
}
for {set four 2} {$four >= 0} {incr four -1} {
  set high [expr {2 * $four + 1}]
  set low [expr {2 * $four}]
  set four_above($four) [eco_logic aoi22 eco_clear_four_above_$four \
    [list $pair_above_n($high) $pair_below($high) $pair_above_n($high) $pair_above_n($low)]]
  if {$four > 0} {
    set four_below_n($four) [eco_logic aoi22 eco_clear_four_below_n_$four \
      [list $pair_below($high) $pair_below($high) $pair_above_n($high) $pair_below($low)]]
  }
}
set eight_above_n [eco_logic aoi22 eco_clear_eight_above_n \
  [list $four_above(2) $four_above(2) $four_below_n(2) $four_above(1)]]
set eight_below [eco_logic aoi22 eco_clear_eight_below \
  [list $four_below_n(2) $four_above(2) $four_below_n(2) $four_below_n(1)]]
set low_above_n [eco_logic inv eco_clear_low_above_n [list $four_above(0)]]
foreach wrapped [list $wrapped_upper $wrapped_lower] {
  eco_logic aoi22 $wrapped [list $eight_above_n $eight_below $eight_above_n $low_above_n]
}

# CLEAR_FIRST[11:3] all ones and CLEAR_LAST[11:3] zero
set ends_n {}
foreach {low high} {3 4 5 6 7 8 9 10} {
  lappend ends_n [eco_logic nand2 eco_clear_ends_n_$low [list $above($low) $above($high)]]
}
set ends_low [eco_logic nor2 eco_clear_ends_low [lrange $ends_n 0 1]]
set ends_high [eco_logic nor2 eco_clear_ends_high [lrange $ends_n 2 3]]
set ends_ten_n [eco_logic nand2 eco_clear_ends_ten_n [list $ends_low $ends_high]]
set ends_ten [eco_logic inv eco_clear_ends_ten [list $ends_ten_n]]
set short_n [eco_logic nand2 eco_clear_short_n [list $ends_ten $above(11)]]

# CLEAR_FIRST[2:0] above b
set f0 $first_tap(0)
set f1 $first_tap(1)
set f2 $first_tap(2)
set first_above(1) [eco_logic nand2 eco_clear_first_above_1 [list $f2 $f1]]
set first_above(2) [eco_logic aoi22 eco_clear_first_above_2 [list $f2 $f1 $f2 $f0]]
set first_above(3) [eco_logic inv eco_clear_first_above_3 [list $f2]]
set first_above(4) [eco_logic aoi22 eco_clear_first_above_4 [list $f1 $f0 $f2 $f2]]
set first_above(5) [eco_logic nor2 eco_clear_first_above_5 [list $f2 $f1]]
set first_above_5_n [eco_logic inv eco_clear_first_above_5_n [list $first_above(5)]]
set first_above(6) [eco_logic nor2 eco_clear_first_above_6 [list $first_above_5_n $f0]]

# CLEAR_LAST[2:0] below b
set l0 $last_tap(0)
set l1 $last_tap(1)
set l2 $last_tap(2)
set last_below_2_n [eco_logic nand2 eco_clear_last_below_2_n [list $l2 $l1]]
set last_below(1) [eco_logic nor2 eco_clear_last_below_1 [list $last_below_2_n $last(0)]]
set last_below(2) [eco_logic inv eco_clear_last_below_2 [list $last_below_2_n]]
set last_below_3_n [eco_logic aoi22 eco_clear_last_below_3_n [list $l2 $l1 $l2 $l0]]
set last_below(3) [eco_logic inv eco_clear_last_below_3 [list $last_below_3_n]]
set last_below(4) $l2
set last_below_5_n [eco_logic aoi22 eco_clear_last_below_5_n [list $l2 $l2 $l1 $l0]]
set last_below(5) [eco_logic inv eco_clear_last_below_5 [list $last_below_5_n]]
set last_below_6_n [eco_logic nor2 eco_clear_last_below_6_n [list $l2 $l1]]
set last_below(6) [eco_logic inv eco_clear_last_below_6 [list $last_below_6_n]]

# banks 1 to 6 enabled unless a short wrap leaves them out
for {set bank 1} {$bank < 7} {incr bank} {
  set flop [start_flop $bank]
  set reached_n [eco_logic nand2 eco_clear_reached_n_$bank [list $first_above($bank) $last_below($bank)] $flop]
  set skipped [eco_logic nor2 eco_clear_skipped_$bank [list $short_n $reached_n] $flop]
  eco_logic nor2 $enable($bank) [list $taken_n $skipped] $flop
}
